#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CLOCKS = {"func": ("clk", "clk_reg"), "shift": ("clk",)}
TRIP_STAGES = 7           # pins, top input, slice input, SRAM, slice output, gather, top output, pins
NO_PATH_SLACK = 1e20      # the timer's slack where nothing is constrained


def package_value(name):
    text = (ROOT / "rtl" / "tlsu_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)" % name, text)
    if not match:
        raise SystemExit(f"flat timing: {name} is not in rtl/tlsu_pkg.sv")
    return int(match.group(1))


def read_summary(path):
    """Lines of 'kind key=value ...' as a list of (kind, fields)."""
    records = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        fields = {}
        for word in words[1:]:
            key, _, value = word.partition("=")
            fields[key] = value
        records.append((words[0], fields))
    return records


def number(fields, key):
    try:
        return float(fields[key])
    except (KeyError, ValueError):
        return None


class Check:
    def __init__(self):
        self.failed = 0

    def item(self, passed, name, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failed += 1

    def slack(self, name, value, text=""):
        if value is None:
            self.item(False, name, "no slack in the summary")
        elif value >= NO_PATH_SLACK:
            self.item(False, name, "no constrained path")
        else:
            self.item(value >= 0, name, f"{value:.2f} ps{text}")


def check_session(check, folder, mode, corner, slices):
    session = f"{mode}/{corner}"
    summary = folder / f"{mode}_{corner}" / "summary.txt"
    if not summary.is_file():
        check.item(False, session, f"{summary} is missing")
        return
    records = read_summary(summary)
    kinds = [kind for kind, _ in records]
    first = dict(records[0][1]) if records else {}
    if kinds[:1] != ["session"] or first.get("mode") != mode or first.get("corner") != corner:
        check.item(False, session, f"{summary} is not the summary of this session")
        return
    if kinds[-1:] != ["end"]:
        check.item(False, session, f"the session stopped early; see {summary.parent}/session.log")

    def single(kind):
        found = [fields for name, fields in records if name == kind]
        if len(found) != 1:
            check.item(False, f"{session} {kind}", f"{len(found)} '{kind}' lines in the summary")
            return None
        return found[0]

    design = single("design")
    if design is not None:
        count = number(design, "slices")
        check.item(count == slices, f"{session} design", f"{design.get('slices')} slice instances linked, {slices} expected")

    constraints = single("constraints")
    if constraints is not None:
        mapped = number(constraints, "slice_mapped")
        check.item(mapped is not None, f"{session} constraints",
                   f"{constraints.get('slice_mapped')} slice constraints mapped onto every instance, "
                   f"{constraints.get('slice_skipped')} port and clock constraints left to the top")

    constrained = single("constrained")
    if constrained is not None:
        warnings = number(constrained, "warnings")
        check.item(warnings == 0, f"{session} constrained",
                   f"{constrained.get('warnings')} warnings of check_setup (see inputs.rpt)")

    parasitics = single("parasitics")
    if parasitics is not None:
        missing = number(parasitics, "unannotated_loaded")
        check.item(missing == 0, f"{session} parasitics",
                   f"{parasitics.get('unannotated_loaded')} drivers with loads and without parasitics")

    for kind in ("setup", "hold"):
        fields = single(kind)
        if fields is not None:
            check.slack(f"{session} {kind}", number(fields, "worst"),
                        f", tns {fields.get('tns')} ps, {fields.get('violators')} violating endpoints,"
                        f" worst at {fields.get('endpoint')}")

    latency = {(fields.get("clock"), fields.get("group")): fields for kind, fields in records if kind == "latency"}
    for clock in CLOCKS[mode]:
        groups = ["all", "top/register"] + (["slices/register", "slices/sram"] if clock == "clk" else [])
        for group in groups:
            fields = latency.get((clock, group))
            name = f"{session} latency {clock} {group}"
            values = [number(fields, key) for key in ("pins", "early", "late", "mean", "skew")] if fields else [None]
            if None in values or values[0] == 0:
                check.item(False, name, "missing from the summary or no clock pins")
                continue
            pins, early, late, mean, skew = values
            check.item(True, name, f"{pins:.0f} pins, {early:.1f} to {late:.1f} ps, mean {mean:.1f}, skew {skew:.1f}")

    trips = {(fields.get("slice"), fields.get("stage")): fields for kind, fields in records if kind == "trip"}
    if mode != "func":
        check.item(not trips, f"{session} blend read", "not timed in this mode")
        return
    if not trips:
        check.item(False, f"{session} blend read", "no stage in the summary")
        return
    for index in range(slices):
        slice_name = f"u_slice_{index}"
        for stage in range(1, TRIP_STAGES + 1):
            fields = trips.get((slice_name, str(stage)))
            name = f"{session} blend read {slice_name} stage {stage}"
            if fields is None:
                check.item(False, name, "missing from the summary")
                continue
            name += f" {fields.get('name')}"
            for side in ("setup", "hold"):
                check.slack(f"{name} {side}", number(fields, side))


def main():
    parser = argparse.ArgumentParser(description="Judges the summaries of the flat timing sessions.")
    parser.add_argument("folder", type=Path, help="folder with one MODE_CORNER folder for each session")
    arguments = parser.parse_args()

    check = Check()
    slices = package_value("SLICES")
    for mode in MODES:
        for corner in CORNERS:
            check_session(check, arguments.folder, mode, corner, slices)

    print(f"FLAT TIMING {'FAIL' if check.failed else 'PASS'}" + (f" ({check.failed} items)" if check.failed else ""))
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
