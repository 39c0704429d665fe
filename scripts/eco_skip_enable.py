#!/usr/bin/env python3
"""The skip enable ECO on the top's synthesized netlist and scan chain lists."""

import argparse
import re
import sys

from eco_stage_rows import EcoError, drivers, parse_instances, read_module

EARLY_REGISTER = r"u_sequencer.skip_early$_DFF_P_"
SKIP_REGISTER = r"u_sequencer.skip_q$_DFF_P_"
INVERTER_CELL = re.compile(r"INVx\w+_ASAP7_75t_[LRS]+$")


def loads(instances, net):
    return [(name, pin) for name, instance in instances.items()
            for pin, pin_net in instance["pins"].items()
            if pin_net == net and pin not in ("Y", "QN", "Q", "CON", "SN")]


def apply(text):
    start, end = read_module(text, "tlsu_top")
    instances = parse_instances(text[start:end], start)
    driven_by = drivers(instances)

    # FIND THE TWO REGISTERS AND THE INVERTER BETWEEN THEM
    for register in (EARLY_REGISTER, SKIP_REGISTER):
        if register not in instances:
            raise EcoError(f"register {register} not found")
    early = instances[EARLY_REGISTER]
    enable_net = early["pins"].get("D")
    early_net = early["pins"].get("QN")
    skip_net = instances[SKIP_REGISTER]["pins"].get("D")
    inverter, pin = driven_by.get(skip_net, (None, None))
    if inverter is None or not INVERTER_CELL.match(instances[inverter]["cell"]) or pin != "Y":
        raise EcoError(f"the D input of {SKIP_REGISTER} is not driven by an inverter")
    if instances[inverter]["pins"].get("A") != early_net:
        raise EcoError(f"{inverter} is not driven by {EARLY_REGISTER}/QN")
    if loads(instances, early_net) != [(inverter, "A")]:
        raise EcoError(f"{EARLY_REGISTER}/QN drives more than {inverter}")
    if loads(instances, skip_net) != [(SKIP_REGISTER, "D")]:
        raise EcoError(f"{inverter} drives more than {SKIP_REGISTER}")
    print(f"ECO: {SKIP_REGISTER} takes {enable_net}; {EARLY_REGISTER} and {inverter} go")

    # EDIT
    skip = instances[SKIP_REGISTER]
    new_text, count = re.subn(r"\.D\(" + re.escape(skip_net) + r"\)", f".D({enable_net})", skip["text"])
    if count != 1:
        raise EcoError(f"{SKIP_REGISTER}: pin D not rewritten")
    edits = [(skip["span"], new_text), (early["span"], ""), (instances[inverter]["span"], "")]
    for (first, last), new_text in sorted(edits, reverse=True):
        text = text[:first] + new_text + text[last:]
    return text


def apply_chains(text):
    """Takes the removed register out of its scan chain."""
    lines = text.splitlines()
    found = 0
    for index, line in enumerate(lines):
        names = line.split()
        if EARLY_REGISTER in names:
            found += names.count(EARLY_REGISTER)
            lines[index] = " ".join(name for name in names if name != EARLY_REGISTER)
    if found != 1:
        raise EcoError(f"{EARLY_REGISTER} stands {found} times in the chain list, not once")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", action="store_true", help="edit a scan chain list, not a netlist")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.input) as source:
        text = source.read()
    try:
        text = apply_chains(text) if arguments.chains else apply(text)
    except EcoError as error:
        print(f"ECO: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
