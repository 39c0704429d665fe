import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tlsu_model as model  # noqa: E402


def exact_round(value, maximum):
    scaled = Fraction(value * maximum, 255)
    return int(scaled + Fraction(1, 2))


class PixelConversions(unittest.TestCase):

    def test_scale_matches_exact_rounding(self):
        for maximum in (31, 63):
            for value in range(256):
                self.assertEqual(model.scale_to_bits(value, maximum), exact_round(value, maximum), (value, maximum))

    def test_rgb565_unpack_values(self):
        self.assertEqual(model.rgb565_unpack(0x0000), 0xFF000000)
        self.assertEqual(model.rgb565_unpack(0xFFFF), 0xFFFFFFFF)
        self.assertEqual(model.rgb565_unpack(0xF800), 0xFF0000FF)
        self.assertEqual(model.rgb565_unpack(0x07E0), 0xFF00FF00)
        self.assertEqual(model.rgb565_unpack(0x001F), 0xFFFF0000)
        self.assertEqual(model.rgb565_unpack(0x8410), 0xFF848284)

    def test_rgb565_round_trip(self):
        for value in range(1 << 16):
            self.assertEqual(model.rgb565_pack(model.rgb565_unpack(value)), value)

    def test_rgb565_pack_channels(self):
        for value in range(256):
            pixel = value | ((255 - value) << 8) | (((value * 7) & 0xFF) << 16) | (0x5A << 24)
            packed = model.rgb565_pack(pixel)
            self.assertEqual(packed >> 11, exact_round(value, 31))
            self.assertEqual((packed >> 5) & 0x3F, exact_round(255 - value, 63))
            self.assertEqual(packed & 0x1F, exact_round((value * 7) & 0xFF, 31))

    def test_rgba16f_split(self):
        unit = model.TileUnit()
        unit.memory[0:8] = (0x0123456789ABCDEF).to_bytes(8, "little")
        command = model.Command(model.OP_LOAD, slot=1, plane=2, format=model.FORMAT_RGBA16F, addr=0, pitch=256)
        self.assertEqual(unit.run(command), model.STATUS_OKAY)
        self.assertEqual(unit.read_pixel(1, 2, 0, 0), 0x89ABCDEF)
        self.assertEqual(unit.read_pixel(1, 3, 0, 0), 0x01234567)
        store = model.Command(model.OP_STORE, slot=1, plane=2, format=model.FORMAT_RGBA16F, addr=0x8000, pitch=512)
        self.assertEqual(unit.run(store), model.STATUS_OKAY)
        self.assertEqual(unit.memory[0x8000:0x8008], unit.memory[0:8])


class CompressedBlocks(unittest.TestCase):

    def test_delta_sign_extension(self):
        fields = [0, 1, 2, 3, 4, 5, 6, 7]
        beat = 0x10FF8000
        for position in range(64):
            beat |= fields[position % 8] << (32 + 3 * position)
        self.assertEqual([model.delta_of(beat, 0, lane) for lane in range(4)], [0, 1, 2, 3])
        self.assertEqual([model.delta_of(beat, 1, lane) for lane in range(4)], [-4, -3, -2, -1])
        pixels = model.decode_block(model.BLOCK_DELTA, [beat])
        self.assertEqual(pixels[0], 0x13018100)
        self.assertEqual(pixels[1], 0x0FFD7DFC)

    def test_delta_ignores_top_bits(self):
        beat = 0x01020304 | (0xFFFFFFFF << 224)
        self.assertEqual(model.decode_block(model.BLOCK_DELTA, [beat]), [0x01020304] * 16)

    def test_constant_and_raw(self):
        beat = (0xDEADBEEF << 224) | 0x11223344
        self.assertEqual(model.decode_block(model.BLOCK_CONSTANT, [beat]), [0x11223344] * 16)
        first = sum(pixel << (32 * pixel) for pixel in range(8))
        second = sum((pixel + 8) << (32 * pixel) for pixel in range(8))
        self.assertEqual(model.decode_block(model.BLOCK_RAW, [first, second]), list(range(16)))

    def test_reserved_mode_changes_nothing(self):
        unit = model.TileUnit()
        header = 3 << 20
        unit.memory[4096:4128] = header.to_bytes(32, "little")
        unit.buffer[0] = 0x1234
        command = model.Command(model.OP_LOAD, compressed=1, addr=0)
        self.assertEqual(unit.run(command), model.STATUS_ILLEGAL)
        self.assertEqual(unit.buffer[0], 0x1234)
        self.assertEqual(unit.loaded_words, set())


class Addressing(unittest.TestCase):

    def test_morton_index(self):
        self.assertEqual(model.morton_index(1, 0), 1)
        self.assertEqual(model.morton_index(0, 1), 2)
        self.assertEqual(model.morton_index(2, 0), 4)
        self.assertEqual(model.morton_index(5, 3), 0b011011)
        self.assertEqual(model.morton_index(31, 31), 1023)
        self.assertEqual(model.morton_index(4, 4), 48)
        indices = {model.morton_index(x, y) for x in range(32) for y in range(32)}
        self.assertEqual(indices, set(range(1024)))
        for index in range(1024):
            self.assertEqual(model.morton_index(*model.morton_coordinates(index)), index)

    def test_morton_block_start(self):
        for by in range(8):
            for bx in range(8):
                block = model.morton_index(bx, by, bits=3)
                self.assertEqual(model.morton_index(4 * bx, 4 * by), 16 * block)

    def test_buffer_word_index(self):
        self.assertEqual(model.buffer_word_index(1, 2, 3, 4), 0b1_10_0100_0011)
        self.assertEqual(model.buffer_word_fields(0b1_10_0100_0011), (1, 2, 3, 4))

    def test_command_encoding(self):
        command = model.Command(1, 1, 2, 3, 1, 0, 0x12_3456_7880, 0xBEEF, 0xCAFE)
        word = command.encode(idle=0x0102, status=2)
        self.assertEqual(word & 0xFF, 0b0111_1011)
        self.assertEqual(model.decode_command(word), (command, 0x0102, 2))

    def test_illegal_commands(self):
        legal = model.Command(model.OP_LOAD, format=model.FORMAT_RGBA8, addr=0x1000, pitch=256)
        self.assertFalse(legal.illegal())
        cases = [
            model.Command(model.OP_STORE, compressed=1, addr=0x1000),
            model.Command(model.OP_LOAD, compressed=1, format=model.FORMAT_RGB565, addr=0x1000),
            model.Command(model.OP_LOAD, compressed=1, format=model.FORMAT_RGBA16F, addr=0x1000),
            model.Command(model.OP_LOAD, plane=3, format=model.FORMAT_RGBA16F, addr=0x1000, pitch=256),
            model.Command(model.OP_LOAD, addr=0x1040, pitch=256),
            model.Command(model.OP_LOAD, addr=0x1000, pitch=192),
            model.Command(model.OP_LOAD, morton=1, addr=0x1020),
            model.Command(model.OP_LOAD, compressed=1, addr=0x1020),
        ]
        for command in cases:
            self.assertTrue(command.illegal(), command)

    def test_bus_error_load(self):
        unit = model.TileUnit()
        command = model.Command(model.OP_LOAD, addr=model.MEMORY_BYTES - 2048, morton=1)
        self.assertEqual(unit.run(command), model.STATUS_BUS)
        self.assertIsNone(unit.blend_read(0))


if __name__ == "__main__":
    unittest.main()
