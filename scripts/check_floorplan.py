#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets of both levels."""

import argparse
import csv
import fnmatch
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SLICE_MASTER = "tlsu_slice"
SRAM_MASTER = "fakeram7_128x64"
SLICES = 8
SRAMS_PER_SLICE = 4

# Limits of the specification
STARTING_UTILIZATION_PCT = (50.0, 52.0)   # base netlist as synthesized, 51% planned
MAX_PLACED_UTILIZATION_PCT = 70.0        # after scan, taps and repair, so detailed routing keeps room
MAX_SLVT_PCT = 32.0
MAX_CHANNEL_UM = 12.0
DROP_ROOM = 0.08                         # the late drop's share of logic
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.01
MAX_CHAIN_FLOPS = 300
MIN_ROW_CLEARANCE_UM = 0.5   # rows cut back around a macro count as its keep-out
TOP_LAYER = {"tlsu_slice": "M5", "tlsu_top": "M7"}

USAGE = """
Inputs, all of which must exist:
  DEF files of both levels, as written after placement or later.
  ASAP7 LEF files, for the sizes and classes of the cells and the SRAM.
  flow/tlsu_top/pin_order.csv, the pin order from west to east.
  flow/tlsu_slice/config.mk and flow/tlsu_top/config.mk, for the routing layers.
  build/tlsu_slice/scan_chains.txt and build/tlsu_top/scan_chains.txt.

Scan chain file format, written by the flow after stitching:
  One line for each chain, with words separated by spaces. The first word is
  the level's input port that feeds the chain (scan_in[k] in the slice,
  m_axi_rdata[k] at the top). The others are the chain's flop instance names as
  they appear in that level's DEF, from the flop fed by that port to the flop
  that drives the chain's output. Empty lines and lines that start with # are
  skipped.

Every item prints PASS or FAIL with its figure. The exit status is 1 when an
item fails and 2 when an input is missing or cannot be parsed.
"""


class InputError(Exception):
    pass


# LEF

def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"missing LEF {path}")
        kind = None
        name = None
        properties = False
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and kind is None:
                kind = words[0]
                name = words[1]
                entry = {"class": "", "size": None}
                continue
            if kind and words[0] == "END" and len(words) >= 2 and words[1] == name:
                if entry["size"] is None:
                    raise InputError(f"{path}:{number}: {kind.lower()} {name} has no SIZE")
                (masters if kind == "MACRO" else sites)[name] = entry
                kind = None
                continue
            if kind and words[0] == "CLASS":
                entry["class"] = " ".join(word for word in words[1:] if word != ";")
            elif kind and words[0] == "SIZE":
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
                entry["size"] = (float(match[1]), float(match[2]))
    return masters, sites


# DEF

def statements(lines, start, path):
    """Statements of a DEF section, as token lists, up to its END line."""
    tokens = []
    for number in range(start, len(lines)):
        words = lines[number].split()
        if words[:1] == ["END"]:
            if tokens:
                raise InputError(f"{path}:{number + 1}: statement not closed before END")
            return number
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            elif word.endswith(";") and not word.startswith("\\"):
                tokens.append(word[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise InputError(f"{path}: section starting at line {start} has no END")


def point(tokens, at, path):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise InputError(f"{path}: cannot parse point in '{' '.join(tokens[:12])}'")
    return float(tokens[at + 1]), float(tokens[at + 2])


def transform(box, origin, orient):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turns = {
        "N": lambda x, y: (x, y),
        "W": lambda x, y: (-y, x),
        "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }
    if orient not in turns:
        raise InputError(f"unknown orientation {orient}")
    moved = [turns[orient](x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in moved]
    ys = [y + origin[1] for _, y in moved]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    if not path.is_file():
        raise InputError(f"missing DEF {path}")
    lines = path.read_text(errors="replace").splitlines()
    design = {"path": path, "units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "wire_layers": set()}
    number = 0
    while number < len(lines):
        words = lines[number].split()
        if not words:
            number += 1
            continue
        head = words[0]
        if head == "UNITS":
            match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", lines[number].strip())
            if not match:
                raise InputError(f"{path}:{number + 1}: cannot parse '{lines[number].strip()}'")
            design["units"] = float(match[1])
        elif head == "DIEAREA":
            values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", lines[number])]
            if len(values) < 4 or len(values) % 2:
                raise InputError(f"{path}:{number + 1}: cannot parse '{lines[number].strip()}'")
            xs, ys = values[0::2], values[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif head == "ROW":
            match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?\s*;", lines[number].strip())
            if not match:
                raise InputError(f"{path}:{number + 1}: cannot parse '{lines[number].strip()}'")
            site, x, y, _, across, up, step_x, step_y = match.groups()
            design["rows"].append((site, float(x), float(y), int(across), int(up),
                                   float(step_x or 0), float(step_y or 0)))
        elif head == "COMPONENTS":
            number = read_components(lines, number + 1, path, design)
        elif head == "PINS":
            number = read_pins(lines, number + 1, path, design)
        elif head == "BLOCKAGES":
            number = read_blockages(lines, number + 1, path, design)
        elif head in ("NETS", "SPECIALNETS"):
            number = read_wires(lines, number + 1, path, design, special=head == "SPECIALNETS")
        number += 1
    for key in ("units", "die"):
        if design[key] is None:
            raise InputError(f"{path}: no {key.upper() if key == 'units' else 'DIEAREA'} statement")
    if not design["rows"]:
        raise InputError(f"{path}: no ROW statements")
    return design


def read_components(lines, start, path, design):
    generator = statements(lines, start, path)
    while True:
        try:
            tokens = next(generator)
        except StopIteration as stop:
            return stop.value
        if len(tokens) < 3 or tokens[0] != "-":
            raise InputError(f"{path}: cannot parse component '{' '.join(tokens[:8])}'")
        name = tokens[1].replace("\\", "")
        component = {"master": tokens[2], "origin": None, "orient": None, "halo": None}
        for at, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                component["origin"] = point(tokens, at + 1, path)
                component["orient"] = tokens[at + 5]
            elif token == "HALO":
                values = tokens[at + 1:at + 6]
                if values and values[0] == "-SOFT":
                    values = values[1:]
                try:
                    component["halo"] = [float(value) for value in values[:4]]
                except ValueError:
                    raise InputError(f"{path}: cannot parse the halo of {name}")
        design["components"][name] = component


def read_pins(lines, start, path, design):
    generator = statements(lines, start, path)
    while True:
        try:
            tokens = next(generator)
        except StopIteration as stop:
            return stop.value
        if len(tokens) < 2 or tokens[0] != "-":
            raise InputError(f"{path}: cannot parse pin '{' '.join(tokens[:8])}'")
        name = tokens[1].replace("\\", "")
        pin = {"use": "SIGNAL", "special": False, "ports": []}
        layer = None
        box = None
        for at, token in enumerate(tokens):
            if token == "USE":
                pin["use"] = tokens[at + 1]
            elif token == "SPECIAL":
                pin["special"] = True
            elif token == "LAYER":
                layer = tokens[at + 1]
                first = tokens.index("(", at)
                box = point(tokens, first, path) + point(tokens, first + 4, path)
            elif token in ("PLACED", "FIXED", "COVER"):
                if box is None:
                    raise InputError(f"{path}: pin {name} is placed before its shape is given")
                origin = point(tokens, at + 1, path)
                pin["ports"].append((layer, transform(box, origin, tokens[at + 5])))
        design["pins"][name] = pin


def read_blockages(lines, start, path, design):
    generator = statements(lines, start, path)
    while True:
        try:
            tokens = next(generator)
        except StopIteration as stop:
            return stop.value
        if len(tokens) < 2 or tokens[0] != "-":
            raise InputError(f"{path}: cannot parse blockage '{' '.join(tokens[:8])}'")
        if tokens[1] != "PLACEMENT":
            continue
        for at, token in enumerate(tokens):
            if token == "RECT":
                design["blockages"].append(point(tokens, at + 1, path) + point(tokens, at + 5, path))


def read_wires(lines, start, path, design, special):
    # Only the layers of routed signal wires are kept.
    generator = statements(lines, start, path)
    while True:
        try:
            tokens = next(generator)
        except StopIteration as stop:
            return stop.value
        if special:
            continue
        for at, token in enumerate(tokens):
            if token in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(tokens) and tokens[at + 1] != "(":
                design["wire_layers"].add(tokens[at + 1])


# MEASURES

def microns(design, value):
    return value / design["units"]


def row_boxes(design, sites):
    boxes = []
    for site, x, y, across, up, step_x, step_y in design["rows"]:
        if site not in sites:
            raise InputError(f"{design['path']}: row site {site} is not in the LEF files")
        width, height = sites[site]["size"]
        span_x = step_x * (across - 1) + width * design["units"] if across > 1 else width * design["units"]
        span_y = step_y * (up - 1) + height * design["units"] if up > 1 else height * design["units"]
        boxes.append((x, y, x + span_x, y + span_y))
    return boxes


def core_box(design, sites):
    boxes = row_boxes(design, sites)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def area_um2(box, design):
    return microns(design, box[2] - box[0]) * microns(design, box[3] - box[1])


def read_count(path):
    """Standard cell area of a synthesized level, from the count that synthesis leaves beside its netlist."""
    if not path.is_file():
        raise InputError(f"missing cell count {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "area_um2":
            try:
                return float(words[1])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read {line!r}")
    raise InputError(f"{path}: no area_um2 line")


def cell_census(design, masters, skip=()):
    """Standard cell area, logic cell count and SLVT count; taps count in the area, fill and decap nowhere."""
    area = 0.0
    logic = 0
    slvt = 0
    for name, component in design["components"].items():
        master = component["master"]
        if master in skip:
            continue
        if master not in masters:
            raise InputError(f"{design['path']}: master {master} of {name} is not in the LEF files")
        kind = masters[master]["class"]
        if not kind.startswith("CORE") or "SPACER" in kind:
            continue
        width, height = masters[master]["size"]
        area += width * height
        if "WELLTAP" in kind:
            continue
        logic += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
    return area, logic, slvt


def footprint(component, size, design):
    if component["origin"] is None:
        return None
    width, height = (value * design["units"] for value in size)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return x, y, x + width, y + height


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 0


def channels(boxes):
    """Gaps in um between facing neighbours, with negative gaps for overlaps."""
    gaps = []
    for axis in (0, 1):
        other = 1 - axis
        for one in boxes:
            facing = [two for two in boxes if two is not one
                      and overlap(one[other], one[other + 2], two[other], two[other + 2])
                      and two[axis] >= one[axis]]
            if facing:
                nearest = min(facing, key=lambda two: two[axis])
                gaps.append(nearest[axis] - one[axis + 2])
    return gaps


def on_south(box, die, tolerance):
    return box[1] <= die[1] + tolerance and box[3] > die[1]


def on_north(box, die, tolerance):
    return box[3] >= die[3] - tolerance and box[1] < die[3]


def routing_layer(config, variable):
    if not config.is_file():
        raise InputError(f"missing flow settings {config}")
    found = None
    pattern = re.compile(rf"^\s*(?:export\s+)?{variable}\s*[:?]?=\s*(\S+)")
    for line in config.read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if match:
            found = match[1]
    return found


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match[1]) if match else None


def read_chains(path):
    if not path.is_file():
        raise InputError(f"missing scan chain list {path}")
    chains = []
    for line in path.read_text(errors="replace").splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = [name.replace("\\", "") for name in line.split()]
        if len(words) < 2:
            raise InputError(f"{path}: cannot parse '{line.strip()}'")
        chains.append((words[0], words[1:]))
    if not chains:
        raise InputError(f"{path}: no chains")
    return chains


def package_value(name):
    path = ROOT / "rtl" / "tlsu_pkg.sv"
    if not path.is_file():
        raise InputError(f"missing {path}")
    match = re.search(rf"\blocalparam\s+int\s+{name}\s*=\s*(\d+)\s*;", path.read_text())
    if not match:
        raise InputError(f"{path}: no localparam {name}")
    return int(match[1])


def read_pin_order(path):
    if not path.is_file():
        raise InputError(f"missing pin order {path}")
    rows = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    order = []
    for number, row in enumerate(csv.DictReader(rows), 2):
        if not row.get("port") or row.get("bit") is None:
            raise InputError(f"{path}: cannot parse row {number}")
        order.append(row["port"] + (f"[{row['bit']}]" if row["bit"] != "" else ""))
    if not order:
        raise InputError(f"{path}: no pins")
    return order


# CHECKS

class Results:
    def __init__(self):
        self.failed = 0

    def item(self, passed, name, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
        if not passed:
            self.failed += 1


def check(arguments):
    results = Results()
    lef_paths = sorted(Path(os.path.expandvars(arguments.lef_dir)).glob("*.lef"))
    if not lef_paths:
        raise InputError(f"no LEF files in {arguments.lef_dir}")
    masters, sites = read_lef(lef_paths)
    if SRAM_MASTER not in masters:
        raise InputError(f"no LEF of {SRAM_MASTER} in {arguments.lef_dir}")
    top = read_def(Path(arguments.top_def))
    slice_ = read_def(Path(arguments.slice_def))
    slice_die = slice_["die"]
    slice_size = (microns(slice_, slice_die[2] - slice_die[0]), microns(slice_, slice_die[3] - slice_die[1]))

    # OUTLINE
    die = top["die"]
    width = microns(top, die[2] - die[0])
    height = microns(top, die[3] - die[1])
    ratio = width / height
    results.item(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO and width > height, "outline",
                 f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1 with the {'south' if width > height else 'west'} edge long"
                 f" (target {ASPECT_RATIO}:1, long edge south)")

    # UTILIZATION
    slices = {name: component for name, component in top["components"].items() if component["master"] == SLICE_MASTER}
    srams = {name: component for name, component in slice_["components"].items() if component["master"] == SRAM_MASTER}
    results.item(len(slices) == SLICES, "slice count", f"{len(slices)} placements of {SLICE_MASTER} (planned {SLICES})")
    results.item(len(srams) == SRAMS_PER_SLICE, "SRAM count", f"{len(srams)} per slice (planned {SRAMS_PER_SLICE})")
    top_area, top_logic, top_slvt = cell_census(top, masters, skip=(SLICE_MASTER,))
    slice_area, slice_logic, slice_slvt = cell_census(slice_, masters)
    sram_width, sram_height = masters[SRAM_MASTER]["size"]
    memory_area = len(slices) * len(srams) * sram_width * sram_height
    core = area_um2(core_box(top, sites), top)
    flat = 100.0 * (top_area + len(slices) * slice_area + memory_area) / core
    results.item(flat <= MAX_PLACED_UTILIZATION_PCT, "placed utilization",
                 f"{flat:.1f}% of {core:.0f} um2 (top cells {top_area:.0f}, {len(slices)} x slice cells {slice_area:.0f},"
                 f" {len(slices) * len(srams)} SRAMs {memory_area:.0f} um2; at most {MAX_PLACED_UTILIZATION_PCT:g}%)")

    # The outline is sized so that the base netlist, as synthesized, fills 51% of the core.
    top_synth = read_count(Path(arguments.top_count))
    slice_synth = read_count(Path(arguments.slice_count))
    starting = 100.0 * (top_synth + len(slices) * slice_synth + memory_area) / core
    low, high = arguments.starting_range
    results.item(low <= starting <= high, "starting utilization",
                 f"{starting:.1f}% of {core:.0f} um2 from the synthesized cells (top {top_synth:.0f},"
                 f" {len(slices)} x slice {slice_synth:.0f} um2) and the SRAMs (planned {low:g} to {high:g}%)")

    # THRESHOLD VOLTAGE MIX
    shares = [("tlsu_slice", slice_slvt, slice_logic), ("tlsu_top", top_slvt, top_logic),
              ("whole", top_slvt + len(slices) * slice_slvt, top_logic + len(slices) * slice_logic)]
    for level, slvt, logic in shares:
        share = 100.0 * slvt / logic if logic else 0.0
        results.item(logic > 0 and share <= MAX_SLVT_PCT, f"SLVT share {level}",
                     f"{share:.1f}% ({slvt} of {logic} cells, at most {MAX_SLVT_PCT:g}%)")

    # SLICE CHANNELS
    boxes = [box for box in (footprint(component, slice_size, top) for component in slices.values()) if box]
    results.item(len(boxes) == len(slices), "slices placed", f"{len(boxes)} of {len(slices)}")
    gaps = [microns(top, gap) for gap in channels(boxes)]
    widest = max(gaps, default=0.0)
    narrowest = min(gaps, default=0.0)
    results.item(bool(gaps) and narrowest >= 0 and widest <= MAX_CHANNEL_UM, "slice channels",
                 f"{len(gaps)} channels from {narrowest:.2f} to {widest:.2f} um (0 to {MAX_CHANNEL_UM:g} um)")

    # ROOM FOR THE LATE DROP
    # The drop adds about 8% of logic inside this outline, so each level keeps
    # free row area for 8% more of its placed cells. The strip below the near
    # row is reported on its own, since the top's pins crowd it.
    def row_use(design, skip, rows):
        row_area = sum(area_um2(box, design) for box in rows)
        cell_area = 0.0
        for component in design["components"].values():
            master = component["master"]
            if master in skip or master not in masters or master.startswith(("FILLER", "DECAP")):
                continue
            kind = masters[master]["class"]
            if not kind.startswith("CORE") or "SPACER" in kind:
                continue
            box = footprint(component, masters[master]["size"], design)
            if box is None:
                continue
            center_y = (box[1] + box[3]) / 2
            if any(row[1] <= center_y <= row[3] and row[0] <= box[0] < row[2] for row in rows):
                cell_area += area_um2(box, design)
        return row_area, cell_area

    near_row = min((box[1] for box in boxes), default=0)
    top_rows = row_boxes(top, sites)
    strip_rows = [box for box in top_rows if box[3] <= near_row]
    top_row_area, top_cells = row_use(top, (SLICE_MASTER,), top_rows)
    strip_area, strip_cells = row_use(top, (SLICE_MASTER,), strip_rows)
    slice_row_area, slice_cells = row_use(slice_, (SRAM_MASTER,), row_boxes(slice_, sites))
    for level, row_area, cells in (("tlsu_slice", slice_row_area, slice_cells), ("tlsu_top", top_row_area, top_cells)):
        free = row_area - cells
        results.item(cells > 0 and free >= DROP_ROOM * cells, f"room for the late drop {level}",
                     f"{free:.0f} um2 free of {row_area:.0f} um2 of rows ({100.0 * cells / row_area:.1f}% used),"
                     f" {100.0 * free / cells:.0f}% of its cells (at least {100 * DROP_ROOM:.0f}%)"
                     + (f"; the strip is {100.0 * strip_cells / strip_area:.1f}% used" if level == "tlsu_top" and strip_area else ""))

    # TOP PINS
    order = read_pin_order(Path(arguments.pin_order))
    tolerance = 0.01 * top["units"]
    signals = {name: pin for name, pin in top["pins"].items()
               if pin["use"] not in ("POWER", "GROUND") and not pin["special"]}
    unplaced = sorted(name for name, pin in signals.items() if not pin["ports"])
    off_south = sorted(name for name, pin in signals.items()
                       if pin["ports"] and not all(on_south(box, die, tolerance) for _, box in pin["ports"]))
    results.item(not unplaced and not off_south, "top pins on the south edge",
                 f"{len(signals) - len(unplaced) - len(off_south)} of {len(signals)} signal pins"
                 + (f"; off the edge: {', '.join(off_south[:5])}" if off_south else "")
                 + (f"; unplaced: {', '.join(unplaced[:5])}" if unplaced else ""))
    placed = sorted((min(box[0] for _, box in pin["ports"]), name) for name, pin in signals.items() if pin["ports"])
    west_to_east = [name for _, name in placed]
    missing = [name for name in order if name not in signals]
    extra = [name for name in signals if name not in set(order)]
    mismatch = next((index for index, (found, wanted) in enumerate(zip(west_to_east, order)) if found != wanted), None)
    ties = len(placed) - len({x for x, _ in placed})
    in_order = not missing and not extra and mismatch is None and ties == 0
    detail = f"{len(order)} pins in the order of {arguments.pin_order}"
    if missing:
        detail += f"; not in the DEF: {', '.join(missing[:5])}"
    if extra:
        detail += f"; not in the order: {', '.join(extra[:5])}"
    if mismatch is not None:
        detail += f"; position {mismatch} holds {west_to_east[mismatch]}, expected {order[mismatch]}"
    if ties:
        detail += f"; {ties} pins share a position"
    results.item(in_order, "top pin order", detail)

    # SLICE PINS
    # The late drop's CRC group may stand on the north edge (--slice-north-pins).
    slice_signals = {name: pin for name, pin in slice_["pins"].items()
                     if pin["use"] not in ("POWER", "GROUND") and not pin["special"]}
    north_names = {name for name in slice_signals
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.slice_north_pins)}
    slice_off = sorted(name for name, pin in slice_signals.items() if name not in north_names and
                       (not pin["ports"] or not all(on_south(box, slice_die, tolerance) for _, box in pin["ports"])))
    results.item(bool(slice_signals) and not slice_off, "slice pins on the south edge",
                 f"{len(slice_signals) - len(north_names) - len(slice_off)} of {len(slice_signals) - len(north_names)}"
                 " signal pins, in the slice's own frame"
                 + (f"; off the edge: {', '.join(slice_off[:5])}" if slice_off else ""))
    if arguments.slice_north_pins:
        north_off = sorted(name for name in north_names if not slice_signals[name]["ports"] or
                           not all(on_north(box, slice_die, tolerance) for _, box in slice_signals[name]["ports"]))
        results.item(bool(north_names) and not north_off, "slice pins on the north edge",
                     f"{len(north_names) - len(north_off)} of {len(north_names)} pins matching"
                     f" {' '.join(arguments.slice_north_pins)}"
                     + (f"; off the edge: {', '.join(north_off[:5])}" if north_off else ""))

    # The near row is mirrored about the x axis (FS) and the far row is not (N),
    # so that the pin edges of both rows border the channel between the rows.
    row_bottoms = sorted({box[1] for box in boxes})
    facing = []
    if len(row_bottoms) == 2:
        near_top = max(box[3] for box in boxes if box[1] == row_bottoms[0])
        far_bottom = row_bottoms[1]
        for name, component in sorted(slices.items()):
            box = footprint(component, slice_size, top)
            if box is None:
                continue
            pin_edge = {"N": box[1], "FS": box[3]}.get(component["orient"])
            wanted = near_top if box[1] == row_bottoms[0] else far_bottom
            if pin_edge is None or abs(pin_edge - wanted) > tolerance:
                facing.append(f"{name} {component['orient']}")
    results.item(len(row_bottoms) == 2 and len(boxes) == len(slices) and not facing,
                 "slice pins facing the row channel",
                 f"{len(slices) - len(facing)} of {len(slices)} slices in {len(row_bottoms)} rows"
                 " (near row FS with pins north, far row N with pins south)"
                 + (f"; wrong: {', '.join(facing)}" if facing else ""))

    # SRAM PLACEMENT
    # The macro's pins lie on its west edge in orientation N, and stay there in FS.
    # This holds in the slice's own frame, so a slice mirrored about the x axis
    # at the top keeps its SRAM pins facing its logic.
    wrong = sorted(f"{name} {component['orient']}" for name, component in srams.items()
                   if component["orient"] not in ("N", "FS"))
    results.item(bool(srams) and not wrong, "SRAM orientation",
                 f"{len(srams) - len(wrong)} of {len(srams)} with pins facing west"
                 + (f"; wrong: {', '.join(wrong)}" if wrong else ""))
    sram_boxes = [footprint(component, (sram_width, sram_height), slice_) for component in srams.values()]
    if srams and all(sram_boxes):
        column = max(box[0] for box in sram_boxes) - min(box[0] for box in sram_boxes)
        east_gap = microns(slice_, slice_die[2] - max(box[2] for box in sram_boxes))
        west_gap = microns(slice_, min(box[0] for box in sram_boxes) - slice_die[0])
        results.item(column < tolerance and east_gap < sram_width and east_gap < west_gap, "SRAM column",
                     f"x spread {microns(slice_, column):.2f} um, {east_gap:.2f} um from the east edge"
                     f" (one column, within {sram_width:g} um of the east edge)")
    else:
        results.item(False, "SRAM column", "not every SRAM is placed")

    # KEEP-OUTS
    # A halo, a placement blockage beside the macro, or rows cut back around it all keep cells away.
    def kept_out(component, size, design):
        if component["halo"] and all(value > 0 for value in component["halo"]):
            return True
        box = footprint(component, size, design)
        if box is None:
            return False
        ring = (box[0] - tolerance, box[1] - tolerance, box[2] + tolerance, box[3] + tolerance)
        if any(overlap(ring[0], ring[2], block[0], block[2]) and overlap(ring[1], ring[3], block[1], block[3])
               and not (block[0] >= box[0] and block[2] <= box[2] and block[1] >= box[1] and block[3] <= box[3])
               for block in design["blockages"]):
            return True
        clear = MIN_ROW_CLEARANCE_UM * design["units"]
        grown = (box[0] - clear, box[1] - clear, box[2] + clear, box[3] + clear)
        return not any(overlap(grown[0], grown[2], row[0], row[2]) and overlap(grown[1], grown[3], row[1], row[3])
                       for row in row_boxes(design, sites))

    bare = sorted(name for name, component in srams.items() if not kept_out(component, (sram_width, sram_height), slice_))
    results.item(bool(srams) and not bare, "SRAM keep-outs",
                 f"{len(srams) - len(bare)} of {len(srams)} with a halo, a blockage or rows cut back"
                 + (f"; without: {', '.join(bare)}" if bare else ""))
    bare = sorted(name for name, component in slices.items() if not kept_out(component, slice_size, top))
    results.item(bool(slices) and not bare, "slice keep-outs",
                 f"{len(slices) - len(bare)} of {len(slices)} with a halo, a blockage or rows cut back"
                 + (f"; without: {', '.join(bare)}" if bare else ""))

    # ROUTING LAYERS
    for level, config, design in (("tlsu_slice", arguments.slice_config, slice_), ("tlsu_top", arguments.top_config, top)):
        wanted = TOP_LAYER[level]
        platform = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/config.mk"))
        lowest = routing_layer(Path(config), "MIN_ROUTING_LAYER") or routing_layer(platform, "MIN_ROUTING_LAYER")
        highest = routing_layer(Path(config), "MAX_ROUTING_LAYER")
        results.item(highest == wanted and layer_number(lowest) is not None and layer_number(lowest) >= 1,
                     f"routing layers {level}", f"{lowest} to {highest} in {config} (M1 to {wanted})")
        used = sorted(layer for layer in design["wire_layers"] if layer_number(layer) is not None)
        pin_layers = sorted({layer for pin in design["pins"].values() for layer, _ in pin["ports"]
                             if layer_number(layer) is not None and pin["use"] not in ("POWER", "GROUND")
                             and not pin["special"]})
        above = [layer for layer in used + pin_layers if layer_number(layer) > layer_number(wanted)]
        results.item(not above, f"wires and pins {level}",
                     f"signal wires on {', '.join(used) or 'no layer yet'}, pins on {', '.join(pin_layers) or 'no layer'}"
                     f" (at most {wanted})")

    # SCAN CHAINS
    for level, path, design, limit_name in (("tlsu_slice", arguments.slice_chains, slice_, "SLICE_CHAINS"),
                                            ("tlsu_top", arguments.top_chains, top, "TOP_CHAINS")):
        chains = read_chains(Path(path))
        longest = max(len(chain) for _, chain in chains)
        pins = package_value(limit_name)
        inputs = [port for port, _ in chains]
        strays = sorted(port for port in set(inputs) if port not in design["pins"])
        shared = len(inputs) - len(set(inputs))
        results.item(longest <= MAX_CHAIN_FLOPS and len(chains) <= pins and not strays and not shared,
                     f"scan chains {level}",
                     f"{len(chains)} chains (at most {pins}), the longest {longest} flops (at most {MAX_CHAIN_FLOPS})"
                     + (f"; inputs that are not ports: {', '.join(strays[:5])}" if strays else "")
                     + (f"; {shared} inputs feed two chains" if shared else ""))
        flops = {name for name, component in design["components"].items()
                 if re.match(r"(SDF|DFF)", component["master"])}
        plain = sorted(name for name in flops if not design["components"][name]["master"].startswith("SDF"))
        listed = [name for _, chain in chains for name in chain]
        outside = sorted(set(listed) - flops)
        twice = len(listed) - len(set(listed))
        unchained = sorted(flops - set(listed))
        results.item(not outside and not twice and not unchained and not plain, f"scan flops {level}",
                     f"{len(set(listed))} of {len(flops)} flops on chains"
                     + (f"; not flops of this level: {', '.join(outside[:5])}" if outside else "")
                     + (f"; {twice} listed twice" if twice else "")
                     + (f"; not on a chain: {', '.join(unchained[:5])}" if unchained else "")
                     + (f"; {len(plain)} not scan flops, such as {plain[0]}" if plain else ""))

    return results.failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-def", default="build/tlsu_top/final.def")
    parser.add_argument("--slice-def", default="build/tlsu_slice/final.def")
    parser.add_argument("--lef-dir", default="$FLOW_HOME/platforms/asap7/lef")
    parser.add_argument("--pin-order", default="flow/tlsu_top/pin_order.csv")
    parser.add_argument("--top-config", default="flow/tlsu_top/config.mk")
    parser.add_argument("--slice-config", default="flow/tlsu_slice/config.mk")
    parser.add_argument("--top-chains", default="build/tlsu_top/scan_chains.txt")
    parser.add_argument("--top-count", default="build/tlsu_top/synth_count.txt")
    parser.add_argument("--slice-count", default="build/tlsu_slice/synth_count.txt")
    parser.add_argument("--slice-chains", default="build/tlsu_slice/scan_chains.txt")
    parser.add_argument("--starting-range", nargs=2, type=float, default=STARTING_UTILIZATION_PCT,
                        metavar=("LOW", "HIGH"), help="starting utilization in percent")
    parser.add_argument("--slice-north-pins", nargs="*", default=[], metavar="PATTERN",
                        help="slice pins that stand on the north edge instead of the south")
    arguments = parser.parse_args()
    try:
        failed = check(arguments)
    except InputError as error:
        print(f"FAIL  input: {error}")
        return 2
    print(f"{'FLOORPLAN FAIL' if failed else 'FLOORPLAN PASS'}: {failed} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
