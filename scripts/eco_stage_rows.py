#!/usr/bin/env python3
"""The staging depth ECO on the top's synthesized netlist."""

import argparse
import re
import sys

SLICES = 8
CREDIT_REGISTER = r"\u_load_engine.g_credit[{}].credit_q[0]$_DFF_P_"
RESET_REGISTER = r"load_rst_n$_DFF_P_"
GATE_CELL = re.compile(r"OR2x2_ASAP7_75t_[LRS]+$")
AND_CELL = "AND2x2_ASAP7_75t_R"
INVERTER_CELL = "INVx4_ASAP7_75t_R"
INVERTER = "eco_stage_rows_inverter"
RESET_NET = "eco_stage_rows_reset"

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


class EcoError(Exception):
    pass


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_module(text, name):
    start = re.search(r"^module\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not start:
        raise EcoError(f"module {name} not found")
    end = text.find("\nendmodule", start.end())
    if end < 0:
        raise EcoError(f"module {name} has no endmodule")
    return start.start(), end


def parse_instances(body, offset):
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name = match.group(2), bare(match.group(3))
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(4))}
        instances[name] = {"cell": cell, "pins": pins, "span": (offset + match.start(), offset + match.end()),
                           "text": match.group(0)}
    return instances


def drivers(instances):
    result = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if pin in ("Y", "QN", "Q", "CON", "SN"):
                result[net] = (name, pin)
    return result


def buffer_source(net, instances, driven_by):
    """The driving cell and pin behind any chain of plain buffers, or None at a port."""
    while True:
        if net not in driven_by:
            return None
        name, pin = driven_by[net]
        if not instances[name]["cell"].startswith("BUF"):
            return name, pin
        net = instances[name]["pins"]["A"]


def apply(text):
    start, end = read_module(text, "tlsu_top")
    body = text[start:end]
    instances = parse_instances(body, start)
    driven_by = drivers(instances)

    # FIND THE EIGHT RESET GATES
    if RESET_REGISTER not in instances:
        raise EcoError(f"register {RESET_REGISTER} not found")
    gates = []
    reset_source = None
    for slice_index in range(SLICES):
        register = CREDIT_REGISTER.format(slice_index)[1:]
        if register not in instances:
            raise EcoError(f"credit register of slice {slice_index} not found")
        data_net = instances[register]["pins"].get("D")
        gate, _ = driven_by.get(data_net, (None, None))
        if gate is None or not GATE_CELL.match(instances[gate]["cell"]):
            raise EcoError(f"the D input of {register} is not driven by an OR2x2")
        reset_pins = [pin for pin in ("A", "B")
                      if buffer_source(instances[gate]["pins"][pin], instances, driven_by) == (RESET_REGISTER, "QN")]
        if len(reset_pins) != 1:
            raise EcoError(f"{gate}: expected one input from {RESET_REGISTER}/QN, found {len(reset_pins)}")
        reset_source = instances[gate]["pins"][reset_pins[0]]
        gates.append((gate, reset_pins[0]))
        print(f"ECO: slice {slice_index} credit bit 0 gate {gate}, reset on pin {reset_pins[0]}")

    # EDIT
    edits = []
    for gate, pin in gates:
        instance = instances[gate]
        new_text = instance["text"].replace(instance["cell"], AND_CELL, 1)
        new_text, count = re.subn(r"\." + pin + r"\(" + re.escape(instance["pins"][pin]) + r"\)",
                                  f".{pin}({RESET_NET})", new_text)
        if count != 1:
            raise EcoError(f"{gate}: pin {pin} not rewritten")
        edits.append((instance["span"], new_text))
    for (first, last), new_text in sorted(edits, reverse=True):
        text = text[:first] + new_text + text[last:]

    # The new net is declared ahead of every instance that uses it.
    start, end = read_module(text, "tlsu_top")
    header_end = text.index(");", start) + 2
    instance = f"\n  {INVERTER_CELL} {INVERTER} (\n    .Y({RESET_NET}),\n    .A({reset_source})\n  );"
    text = text[:end] + instance + text[end:]
    return text[:header_end] + f"\n  wire {RESET_NET};" + text[header_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    try:
        text = apply(text)
    except EcoError as error:
        print(f"ECO: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
