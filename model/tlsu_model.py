from dataclasses import dataclass

# SIZES
TILE = 32
SLOTS = 2
PLANES = 4
BEAT_BYTES = 32
MEMORY_BYTES = 1 << 20
HEADER_OFFSET = 4096
COMPRESSED_BYTES = HEADER_OFFSET + 64
BUFFER_WORDS = SLOTS * PLANES * (TILE // 2) * (TILE // 2)

# CODES
OP_LOAD = 0
OP_STORE = 1

FORMAT_RGBA8 = 0
FORMAT_RGB10A2 = 1
FORMAT_RGB565 = 2
FORMAT_RGBA16F = 3
FORMAT_NAMES = {0: "rgba8", 1: "rgb10a2", 2: "rgb565", 3: "rgba16f"}
PIXEL_BITS = {0: 32, 1: 32, 2: 16, 3: 64}

BLOCK_CONSTANT = 0
BLOCK_DELTA = 1
BLOCK_RAW = 2
BLOCK_RESERVED = 3

STATUS_OKAY = 0
STATUS_ILLEGAL = 1
STATUS_BUS = 2
STATUS_SKIPPED = 3


# PIXEL CONVERSIONS

def scale_to_bits(value, maximum):
    # round(value * maximum / 255) in integers, exact for 8-bit values
    t = value * maximum + 127
    return (t + 1 + (t >> 8)) >> 8


def rgb565_unpack(value):
    red = (value >> 11) & 0x1F
    green = (value >> 5) & 0x3F
    blue = value & 0x1F
    red8 = (red << 3) | (red >> 2)
    green8 = (green << 2) | (green >> 4)
    blue8 = (blue << 3) | (blue >> 2)
    return red8 | (green8 << 8) | (blue8 << 16) | (0xFF << 24)


def rgb565_pack(pixel):
    red = scale_to_bits(pixel & 0xFF, 31)
    green = scale_to_bits((pixel >> 8) & 0xFF, 63)
    blue = scale_to_bits((pixel >> 16) & 0xFF, 31)
    return (red << 11) | (green << 5) | blue


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def delta_of(beat, pixel, lane):
    return sign_extend(beat >> (32 + 3 * (4 * pixel + lane)), 3)


# ADDRESSING

def morton_index(x, y, bits=5):
    index = 0
    for bit in range(bits):
        index |= ((x >> bit) & 1) << (2 * bit)
        index |= ((y >> bit) & 1) << (2 * bit + 1)
    return index


def morton_coordinates(index, bits=5):
    x = 0
    y = 0
    for bit in range(bits):
        x |= ((index >> (2 * bit)) & 1) << bit
        y |= ((index >> (2 * bit + 1)) & 1) << bit
    return x, y


def buffer_word_index(slot, plane, qx, qy):
    return (slot << 10) | (plane << 8) | (qy << 4) | qx


def buffer_word_fields(index):
    return (index >> 10) & 1, (index >> 8) & 3, index & 15, (index >> 4) & 15


# COMPRESSED BLOCKS

def decode_block(mode, beats):
    """Return the 16 pixels of a 4x4 block in raster order."""
    first = beats[0]
    if mode == BLOCK_CONSTANT:
        return [first & 0xFFFFFFFF] * 16
    if mode == BLOCK_DELTA:
        base = first & 0xFFFFFFFF
        pixels = []
        for pixel in range(16):
            value = 0
            for lane in range(4):
                byte = ((base >> (8 * lane)) + delta_of(first, pixel, lane)) & 0xFF
                value |= byte << (8 * lane)
            pixels.append(value)
        return pixels
    if mode == BLOCK_RAW:
        both = first | (beats[1] << 256)
        return [(both >> (32 * pixel)) & 0xFFFFFFFF for pixel in range(16)]
    raise ValueError("reserved block mode has no pixels")


def block_beats(mode):
    return 2 if mode == BLOCK_RAW else 1


# COMMANDS

@dataclass
class Command:
    op: int
    slot: int = 0
    plane: int = 0
    format: int = FORMAT_RGBA8
    morton: int = 0
    compressed: int = 0
    addr: int = 0
    pitch: int = 0
    tile_id: int = 0

    @property
    def pixel_bytes(self):
        return PIXEL_BITS[self.format] // 8

    @property
    def row_bytes(self):
        return TILE * self.pixel_bytes

    def planes(self):
        if self.format == FORMAT_RGBA16F:
            return [self.plane, self.plane + 1]
        return [self.plane]

    def slot_planes(self):
        return {(self.slot, plane) for plane in self.planes()}

    def alignment(self):
        if self.compressed:
            return 64
        if self.morton:
            return 16 * self.pixel_bytes
        return self.row_bytes

    def illegal(self):
        if self.format == FORMAT_RGBA16F and self.plane == 3:
            return True
        if self.compressed:
            if self.op == OP_STORE or PIXEL_BITS[self.format] != 32:
                return True
        if self.addr % self.alignment():
            return True
        if not self.morton and not self.compressed and self.pitch % self.row_bytes:
            return True
        return False

    def memory_range(self):
        """Byte range [first, last) that the ordering rules compare."""
        if self.compressed:
            return self.addr, self.addr + COMPRESSED_BYTES
        if self.morton:
            return self.addr, self.addr + TILE * TILE * self.pixel_bytes
        return self.addr, self.addr + (TILE - 1) * self.pitch + self.row_bytes

    def pixel_address(self, x, y):
        if self.morton:
            return self.addr + morton_index(x, y) * self.pixel_bytes
        return self.addr + y * self.pitch + x * self.pixel_bytes

    def encode(self, idle=0, status=STATUS_OKAY):
        word = self.op & 1
        word |= (self.slot & 1) << 1
        word |= (self.plane & 3) << 2
        word |= (self.format & 3) << 4
        word |= (self.morton & 1) << 6
        word |= (self.compressed & 1) << 7
        word |= (self.addr & ((1 << 40) - 1)) << 8
        word |= (self.pitch & 0xFFFF) << 48
        word |= (self.tile_id & 0xFFFF) << 64
        word |= (idle & 0xFFFF) << 80
        word |= (status & 3) << 96
        return word


def decode_command(word):
    command = Command(
        op=word & 1,
        slot=(word >> 1) & 1,
        plane=(word >> 2) & 3,
        format=(word >> 4) & 3,
        morton=(word >> 6) & 1,
        compressed=(word >> 7) & 1,
        addr=(word >> 8) & ((1 << 40) - 1),
        pitch=(word >> 48) & 0xFFFF,
        tile_id=(word >> 64) & 0xFFFF,
    )
    return command, (word >> 80) & 0xFFFF, (word >> 96) & 3


def ordering_rule(earlier, later):
    """Return the rule (1 to 4) that holds the later command behind the earlier one, or 0."""
    if earlier.illegal() or later.illegal():
        return 0
    share_plane = bool(earlier.slot_planes() & later.slot_planes())
    first_a, last_a = earlier.memory_range()
    first_b, last_b = later.memory_range()
    share_memory = first_a < last_b and first_b < last_a
    if earlier.op == OP_STORE and later.op == OP_LOAD:
        if share_plane:
            return 1
        if share_memory:
            return 3
    if earlier.op == OP_LOAD and later.op == OP_STORE:
        if share_plane:
            return 2
        if share_memory:
            return 4
    return 0


def footprint_beats(command):
    """Beat indices below the memory size that the command would access."""
    if command.compressed:
        first, last = command.memory_range()
        return {beat for beat in range(first // BEAT_BYTES, last // BEAT_BYTES) if beat * BEAT_BYTES < MEMORY_BYTES}
    beats = set()
    for y in range(TILE):
        for x in range(TILE):
            address = command.pixel_address(x, y)
            if address < MEMORY_BYTES:
                beats.add(address // BEAT_BYTES)
    return beats


# UNIT

class TileUnit:
    """Copies tiles between a 1 MiB memory and the tile buffer, one command at a time.

    Undefined buffer pixels are None. Undefined memory beats are kept in
    memory_undefined by beat index.
    """

    def __init__(self):
        self.memory = bytearray(MEMORY_BYTES)
        self.memory_undefined = set()
        self.buffer = [0] * (SLOTS * PLANES * TILE * TILE)
        self.loaded_words = set()
        self.stored_beats = set()

    # BUFFER

    @staticmethod
    def pixel_slot(slot, plane, x, y):
        return ((slot * PLANES + plane) * TILE + y) * TILE + x

    def read_pixel(self, slot, plane, x, y):
        return self.buffer[self.pixel_slot(slot, plane, x, y)]

    def write_pixel(self, slot, plane, x, y, value):
        self.buffer[self.pixel_slot(slot, plane, x, y)] = value
        self.loaded_words.add(buffer_word_index(slot, plane, x >> 1, y >> 1))

    def blend_write(self, index, word):
        slot, plane, qx, qy = buffer_word_fields(index)
        for position, (dx, dy) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
            value = (word >> (32 * position)) & 0xFFFFFFFF
            self.buffer[self.pixel_slot(slot, plane, 2 * qx + dx, 2 * qy + dy)] = value

    def blend_read(self, index):
        """Return the 128-bit word, or None when any of its pixels is undefined."""
        slot, plane, qx, qy = buffer_word_fields(index)
        word = 0
        for position, (dx, dy) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
            value = self.read_pixel(slot, plane, 2 * qx + dx, 2 * qy + dy)
            if value is None:
                return None
            word |= value << (32 * position)
        return word

    # MEMORY

    def read_bytes(self, address, count):
        """Return (value, error) with value None when undefined or out of range."""
        beat = address // BEAT_BYTES
        if address + count > MEMORY_BYTES:
            return None, True
        if beat in self.memory_undefined:
            return None, False
        return int.from_bytes(self.memory[address:address + count], "little"), False

    def write_bytes(self, address, count, value):
        if address + count > MEMORY_BYTES:
            return
        beat = address // BEAT_BYTES
        self.stored_beats.add(beat)
        if value is None:
            self.memory_undefined.add(beat)
            return
        self.memory[address:address + count] = value.to_bytes(count, "little")

    def read_beat(self, index):
        return self.read_bytes(index * BEAT_BYTES, BEAT_BYTES)

    # COMMANDS

    def run(self, command):
        """Apply one command and return its completion status."""
        if command.illegal():
            return STATUS_ILLEGAL
        if command.op == OP_STORE:
            return self.store(command)
        if command.compressed:
            return self.load_compressed(command)
        return self.load(command)

    def undefine_target(self, command):
        for plane in command.planes():
            for y in range(TILE):
                for x in range(TILE):
                    self.write_pixel(command.slot, plane, x, y, None)

    def load(self, command):
        error = False
        pixels = {}
        for y in range(TILE):
            for x in range(TILE):
                value, failed = self.read_bytes(command.pixel_address(x, y), command.pixel_bytes)
                error |= failed
                pixels[x, y] = value
        if error:
            self.undefine_target(command)
            return STATUS_BUS
        for (x, y), value in pixels.items():
            if command.format == FORMAT_RGBA16F:
                low = None if value is None else value & 0xFFFFFFFF
                high = None if value is None else value >> 32
                self.write_pixel(command.slot, command.plane, x, y, low)
                self.write_pixel(command.slot, command.plane + 1, x, y, high)
            elif command.format == FORMAT_RGB565:
                unpacked = None if value is None else rgb565_unpack(value)
                self.write_pixel(command.slot, command.plane, x, y, unpacked)
            else:
                self.write_pixel(command.slot, command.plane, x, y, value)
        return STATUS_OKAY

    def store(self, command):
        error = False
        beats = {}
        for y in range(TILE):
            for x in range(TILE):
                address = command.pixel_address(x, y)
                if address + command.pixel_bytes > MEMORY_BYTES:
                    error = True
                    continue
                if command.format == FORMAT_RGBA16F:
                    low = self.read_pixel(command.slot, command.plane, x, y)
                    high = self.read_pixel(command.slot, command.plane + 1, x, y)
                    value = None if low is None or high is None else low | (high << 32)
                else:
                    value = self.read_pixel(command.slot, command.plane, x, y)
                    if value is not None and command.format == FORMAT_RGB565:
                        value = rgb565_pack(value)
                beats[address] = value
        for address, value in beats.items():
            # Memory that a failing store writes is undefined.
            self.write_bytes(address, command.pixel_bytes, None if error else value)
        return STATUS_BUS if error else STATUS_OKAY

    def load_compressed(self, command):
        header, error = self.read_bytes(command.addr + HEADER_OFFSET, BEAT_BYTES)
        if error:
            self.undefine_target(command)
            return STATUS_BUS
        if header is None:
            raise ValueError("compressed header lies in undefined memory")
        modes = [(header >> (2 * block)) & 3 for block in range(64)]
        if BLOCK_RESERVED in modes:
            return STATUS_ILLEGAL
        decoded = []
        for block, mode in enumerate(modes):
            beats = []
            for part in range(block_beats(mode)):
                value, failed = self.read_bytes(command.addr + 64 * block + BEAT_BYTES * part, BEAT_BYTES)
                error |= failed
                beats.append(value)
            decoded.append((mode, beats))
        if error:
            self.undefine_target(command)
            return STATUS_BUS
        for block, (mode, beats) in enumerate(decoded):
            pixels = [None] * 16 if None in beats else decode_block(mode, beats)
            block_x = 4 * (block % 8)
            block_y = 4 * (block // 8)
            for pixel, value in enumerate(pixels):
                self.write_pixel(command.slot, command.plane, block_x + pixel % 4, block_y + pixel // 4, value)
        return STATUS_OKAY
