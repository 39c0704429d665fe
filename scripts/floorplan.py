#!/usr/bin/env python3
"""Cell counts of a synthesized level, and the outlines of both levels."""

import argparse
import math
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_128x64.lef"]

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
SRAM = "fakeram7_128x64"
SLICES = 8
SRAMS_PER_SLICE = 4

# FLOORPLAN FIGURES
TARGET_UTILIZATION = 0.51     # flat, all cells of both levels and the SRAMs over the die
ASPECT = 1.5                  # die width over height, long edge south
STRIP_HEIGHT = 16.2           # top logic along the south edge
SLICE_CHANNEL = 5.4           # between slices of one row
ROW_CHANNEL = 10.8            # between the rows, which both face with their pins; holds the column logic
EDGE_MARGIN = 2.7             # west, east and north of the slices
SLICE_CORE_MARGIN = 0.54
SRAM_HEIGHT = 21.6
SRAM_SOUTH_BAND = 4.32        # port registers south of the SRAM column, where it fits
SRAM_GAP = 0.288              # six M4 tracks between stacked SRAMs, for the pins at their edges
PLACE_DENSITY_MARGIN = 0.12   # over the slice's own utilization, for scan, taps, tree and repair
TOP_PLACE_DENSITY = 0.60      # the strip's cells, which the pins and slice pins pull south


def cell_sizes():
    sizes = {}
    for name in CELL_LEFS:
        macro = None
        with open(os.path.join(LEF_DIR, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def count(netlist, top):
    """Counts the cells of the top module of a netlist. Logic cells leave out
    buffers and ties, as the sign-off command counts them."""
    sizes = cell_sizes()
    instance = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(\s*$")
    cells = logic_cells = 0
    area = macro_area = 0.0
    blocks = 0
    in_top = False
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            master = match.group(1)
            if master == SRAM:
                macro_area += sizes[master]
                continue
            if master not in sizes:
                blocks += 1
                continue
            cells += 1
            area += sizes[master]
            if not (master.startswith("BUF") or master.startswith("TIE")):
                logic_cells += 1
    return {"cells": cells, "logic_cells": logic_cells, "area_um2": round(area, 1),
            "macro_area_um2": round(macro_area, 1), "blocks": blocks}


def read_counts(path):
    figures = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    return figures


def snap(value, step):
    return round(math.floor(value / step + 1e-6) * step, 4)


def size(slice_counts, top_counts):
    sram_area = slice_counts["macro_area_um2"]
    slice_area = slice_counts["area_um2"] + sram_area
    flat_area = SLICES * slice_area + top_counts["area_um2"]
    die_area = flat_area / TARGET_UTILIZATION
    width = math.sqrt(die_area * ASPECT)
    height = width / ASPECT

    slice_width = snap((width - 2 * EDGE_MARGIN - 3 * SLICE_CHANNEL) / 4, SITE_WIDTH)
    slice_height = snap((height - STRIP_HEIGHT - ROW_CHANNEL - EDGE_MARGIN) / 2, ROW_HEIGHT)
    die_width = snap(2 * EDGE_MARGIN + 4 * slice_width + 3 * SLICE_CHANNEL + SITE_WIDTH / 2, SITE_WIDTH)
    die_height = snap(STRIP_HEIGHT + 2 * slice_height + ROW_CHANNEL + EDGE_MARGIN + ROW_HEIGHT / 2, ROW_HEIGHT)

    column_height = SRAMS_PER_SLICE * SRAM_HEIGHT + (SRAMS_PER_SLICE - 1) * SRAM_GAP
    south_band = snap(min(SRAM_SOUTH_BAND, slice_height - 2 * SLICE_CORE_MARGIN - column_height), ROW_HEIGHT)
    if south_band < 0:
        raise SystemExit("the slice is %.2f um tall, too short for its SRAM column" % slice_height)

    slice_utilization = slice_area / (slice_width * slice_height)
    flat_utilization = flat_area / (die_width * die_height)
    return {
        "SLICE_WIDTH": slice_width,
        "SLICE_HEIGHT": slice_height,
        "SLICE_CORE_MARGIN_X": SLICE_CORE_MARGIN,
        "SLICE_CORE_MARGIN_Y": SLICE_CORE_MARGIN,
        "SLICE_SRAM_SOUTH_BAND": south_band,
        "SLICE_SRAM_GAP": SRAM_GAP,
        "SLICE_PLACE_DENSITY": round(min(0.9, slice_utilization + PLACE_DENSITY_MARGIN), 2),
        "TOP_WIDTH": die_width,
        "TOP_HEIGHT": die_height,
        "TOP_STRIP_HEIGHT": STRIP_HEIGHT,
        "TOP_EDGE_MARGIN": EDGE_MARGIN,
        "TOP_SLICE_CHANNEL": SLICE_CHANNEL,
        "TOP_ROW_CHANNEL": ROW_CHANNEL,
        "TOP_PLACE_DENSITY": TOP_PLACE_DENSITY,
    }, slice_utilization, flat_utilization


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", metavar="NETLIST")
    parser.add_argument("--top")
    parser.add_argument("--size", nargs=2, metavar=("SLICE_COUNTS", "TOP_COUNTS"))
    parser.add_argument("--output", default="flow/floorplan.mk")
    arguments = parser.parse_args()

    if arguments.count:
        for name, value in count(arguments.count, arguments.top).items():
            print(name, value)
        return 0

    if arguments.size:
        slice_counts = read_counts(arguments.size[0])
        top_counts = read_counts(arguments.size[1])
        figures, slice_utilization, flat_utilization = size(slice_counts, top_counts)
        lines = ["# Outline sizes, written by scripts/floorplan.py from the first synthesis.\n",
                 "# Slice %d logic cells and %.0f um2, top %d logic cells and %.0f um2.\n"
                 % (slice_counts["logic_cells"], slice_counts["area_um2"],
                    top_counts["logic_cells"], top_counts["area_um2"]),
                 "# Slice utilization %.1f%%, flat utilization %.1f%%.\n"
                 % (100 * slice_utilization, 100 * flat_utilization)]
        lines += ["%-21s = %s\n" % (name, value) for name, value in figures.items()]
        # The layout restarts from the floorplan when this file is newer, so an
        # unchanged outline leaves it untouched.
        old_sizes = []
        if os.path.exists(arguments.output):
            with open(arguments.output) as previous:
                old_sizes = [line for line in previous if not line.startswith("#")]
        if old_sizes != lines[3:]:
            with open(arguments.output, "w") as output:
                output.writelines(lines)
        print("slice %.3f x %.3f um at %.1f%%, die %.3f x %.3f um at %.1f%% flat"
              % (figures["SLICE_WIDTH"], figures["SLICE_HEIGHT"], 100 * slice_utilization,
                 figures["TOP_WIDTH"], figures["TOP_HEIGHT"], 100 * flat_utilization))
        return 0

    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
