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

# CLOCK PLAN LIMITS
# Every register and SRAM clock pin of both clocks lies within the
# port-register window of the core clock's mean arrival at the top's flops,
# which the port budgets follow. Shift keeps the functional limits: the tree is
# the same, and hold does not follow the period.
PORT_WINDOW = 47.0                             # ps, 5% of 943 ps
GLOBAL_SKEW = 2 * PORT_WINDOW                  # registers and SRAMs of one clock
PATH_SKEW = PORT_WINDOW                        # capture later than launch, any checked path
SINK_GROUPS = {"clk": ("top_flops", "slice_flops", "srams", "gates", "dividers"), "clk_reg": ("top_flops",)}
WINDOW_GROUPS = ("top_flops", "slice_flops", "srams")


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


def check_clocks(check, records, session, mode, corner):
    """Judges insertion and skew of every clock, and returns the rows of the table."""
    rows = []
    sinks = [fields for kind, fields in records if kind == "sinks"]
    if len(sinks) != 1:
        check.item(False, f"{session} clock sinks", f"{len(sinks)} 'sinks' lines in the summary")
    else:
        clockless = number(sinks[0], "clockless")
        check.item(clockless == 0, f"{session} clock sinks",
                   f"{sinks[0].get('pins')} sinks, {sinks[0].get('clockless')} without exactly one clock"
                   + (f", first {sinks[0].get('first')}" if clockless else ""))

    insertion = {(fields.get("clock"), fields.get("group")): fields for kind, fields in records if kind == "insertion"}
    path_skew = {(fields.get("clock"), fields.get("group")): fields for kind, fields in records if kind == "path_skew"}
    reference = number(insertion[("clk", "top_flops")], "mean") if ("clk", "top_flops") in insertion else None
    if reference is None:
        check.item(False, f"{session} clk top_flops mean", "missing from the summary")
        return rows
    low = reference - PORT_WINDOW
    high = reference + PORT_WINDOW
    for clock in CLOCKS[mode]:
        for group in ("all", "registers") + SINK_GROUPS[clock]:
            name = f"{session} {clock} {group}"
            fields = insertion.get((clock, group))
            values = [number(fields, key) for key in ("sinks", "min", "mean", "max", "skew")] if fields else [None]
            if None in values or values[0] == 0:
                check.item(False, f"{name} insertion", "missing from the summary or no sinks")
                continue
            count, least, mean, most, skew = values
            text = f"{count:.0f} sinks, {least:.2f} to {most:.2f} ps, mean {mean:.2f}, skew {skew:.2f}"
            limits = []
            if group in WINDOW_GROUPS:
                limits.append(f"{low:.0f}..{high:.0f}")
                check.item(least >= low and most <= high, f"{name} insertion", f"{text}; limit {low:.0f} to {high:.0f} ps")
            elif group == "registers":
                limits.append(f"skew {GLOBAL_SKEW:.0f}")
                check.item(skew <= GLOBAL_SKEW, f"{name} skew", f"{text}; limit {GLOBAL_SKEW:.0f} ps")
            else:
                check.item(True, f"{name} insertion", f"{text}; not limited")

            paths = path_skew.get((clock, group))
            hold = number(paths, "hold") if paths else None
            if group == "all":
                limits.append(f"path {PATH_SKEW:.0f}")
                if hold is None or not number(paths, "paths"):
                    check.item(False, f"{name} path skew", "no checked path in the summary")
                else:
                    check.item(hold <= PATH_SKEW, f"{name} path skew",
                               f"{hold:.2f} ps over {paths.get('paths')} paths, {paths.get('hold_launch')} to "
                               f"{paths.get('hold_capture')}; limit {PATH_SKEW:.0f} ps")
            rows.append((clock, mode, corner, group, count, least, mean, most, skew, hold, ", ".join(limits)))
    return rows


def write_table(path, rows):
    header = ("clock", "mode", "corner", "group", "sinks", "min", "mean", "max", "skew", "path skew", "limits")
    lines = ["clock insertion and skew (ps): insertion from the clk port at every sink, skew max less min,",
             "path skew the capture sink less the launch sink on the worst checked path",
             f"limits: registers and SRAMs within {PORT_WINDOW:.0f} ps of the mean arrival of clk at the top's flops "
             f"in the same session, global skew {GLOBAL_SKEW:.0f}, path skew {PATH_SKEW:.0f}", ""]
    lines.append("%-8s %-6s %-6s %-12s %6s %8s %8s %8s %8s %10s  %s" % header)
    for clock, mode, corner, group, count, least, mean, most, skew, hold, limits in rows:
        hold_text = "" if hold is None else f"{hold:.2f}"
        lines.append(f"{clock:<8} {mode:<6} {corner:<6} {group:<12} {count:6.0f} {least:8.2f} {mean:8.2f} "
                     f"{most:8.2f} {skew:8.2f} {hold_text:>10}  {limits}")
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def check_session(check, folder, mode, corner, slices, clock_rows):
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

    clock_rows.extend(check_clocks(check, records, session, mode, corner))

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
    clock_rows = []
    for mode in MODES:
        for corner in CORNERS:
            check_session(check, arguments.folder, mode, corner, slices, clock_rows)
    write_table(arguments.folder / "clock_skew.rpt", clock_rows)

    print(f"FLAT TIMING {'FAIL' if check.failed else 'PASS'}" + (f" ({check.failed} items)" if check.failed else ""))
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
