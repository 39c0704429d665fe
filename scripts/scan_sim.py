#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

# Output pins of the kit's cells.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    """One flat module of a netlist written by the layout tool."""

    def __init__(self, path):
        self.cells = {}       # instance -> cell
        self.pins = {}        # instance -> {pin: net}
        self.driver = {}      # net -> (instance, pin), or (None, source net) for an assign
        self.inputs = set()
        self.widths = {}
        text = Path(path).read_text()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("wire"):
                continue
            declared = DECLARATION.match(statement)
            if declared:
                direction, high, low, name = declared.groups()
                width = int(high) - int(low) + 1 if high else 1
                self.widths[name] = width
                if direction == "input":
                    if high:
                        self.inputs.update(f"{name}[{bit}]" for bit in range(width))
                    else:
                        self.inputs.add(name)
                continue
            assigned = ASSIGN.match(statement)
            if assigned:
                self.driver[net_name(assigned.group(1))] = (None, net_name(assigned.group(2)))
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                continue
            cell, name, connections = instance.groups()
            name = net_name(name)
            self.cells[name] = cell
            pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)

    def trace_back(self, net):
        """Follows a net back through buffers, inverters and the scan output merge.

        Returns (kind, name, inversions), where kind is flop, port or logic.
        """
        inversions = 0
        while True:
            if net in self.inputs:
                return "port", net, inversions
            if net not in self.driver:
                return "logic", net, inversions
            instance, pin = self.driver[net]
            if instance is None:
                net = pin
                continue
            cell = self.cells[instance]
            if cell.startswith(("BUF", "HB")) and pin == "Y":
                net = self.pins[instance]["A"]
            elif cell.startswith("INV") and pin == "Y":
                inversions += 1
                net = self.pins[instance]["A"]
            elif cell.startswith("AO21") and pin == "Y" and instance.startswith("scan_out_merge"):
                net = self.pins[instance]["A1"]
            elif cell.startswith("SDFH") and pin == "QN":
                return "flop", instance, inversions
            else:
                return "logic", instance, inversions


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words:
            chains.append((words[0], words[1:]))
    return chains


def bit_index(port_bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port_bit)
    if not match:
        raise SystemExit(f"SCAN FAIL: chain input {port_bit} is not a bit of a bus")
    return match.group(1), int(match.group(2))


def describe_chains(netlist, chains, output_port):
    """Length, polarity and netlist faults of each chain of one level.

    Every scan flop drives the next scan input from QN, so a chain inverts once
    per flop, and once more for each inverter on the way.
    """
    described = []
    for input_bit, flops in chains:
        port, index = bit_index(input_bit)
        faults = []
        inversions = 0
        previous = ("port", input_bit)
        for flop in flops:
            if flop not in netlist.pins:
                faults.append(f"{flop} is not in the netlist")
                previous = ("flop", flop)
                continue
            if not netlist.cells[flop].startswith("SDFH"):
                faults.append(f"{flop} is a {netlist.cells[flop]}, not a scan flop")
            kind, name, inverted = netlist.trace_back(netlist.pins[flop].get("SI", ""))
            inversions += inverted
            if (kind, name) != previous:
                faults.append(f"scan input of {flop} comes from {kind} {name}, not {previous[1]}")
            previous = ("flop", flop)
        output_bit = f"{output_port}[{index}]"
        kind, name, inverted = netlist.trace_back(output_bit)
        inversions += inverted
        if (kind, name) != previous:
            faults.append(f"{output_bit} comes from {kind} {name}, not {previous[1]}")
        described.append({
            "input": input_bit,
            "index": index,
            "output": output_bit,
            "length": len(flops),
            "inverted": (len(flops) + inversions) % 2 == 1,
            "faults": faults,
        })
    return described


def prepare(arguments):
    netlist = Netlist(arguments.netlist)
    chains = describe_chains(netlist, read_chains(arguments.chains), arguments.output_port)
    input_port = bit_index(chains[0]["input"])[0] if chains else arguments.output_port
    width = netlist.widths.get(input_port, 0)

    # A hardened block's chains are judged inside the block, and reach the
    # level's ports through wiring of the level's own. Block copy N, chain c is
    # the level's chain N * (chains per block) + c.
    if arguments.block_netlist:
        block = Netlist(arguments.block_netlist)
        block_chains = describe_chains(block, read_chains(arguments.block_chains), arguments.block_output_port)
        copies = sorted(int(match.group(1)) for name in netlist.cells
                        if netlist.cells[name] == arguments.block_module
                        for match in [re.fullmatch(r"\D*(\d+)", name)] if match)
        if not copies:
            raise SystemExit(f"SCAN FAIL: no {arguments.block_module} in {arguments.netlist}")
        for copy in copies:
            for chain in block_chains:
                index = copy * len(block_chains) + chain["index"]
                chains.append({
                    "input": f"{input_port}[{index}]",
                    "index": index,
                    "output": f"{arguments.output_port}[{index}]",
                    "length": chain["length"],
                    "inverted": chain["inverted"],
                    "faults": [f"in the block: {fault}" for fault in chain["faults"]],
                    "block": f"copy {copy} chain {chain['index']}",
                })
    if not chains:
        raise SystemExit("SCAN FAIL: no chains")
    if width == 0 or max(chain["index"] for chain in chains) >= width:
        raise SystemExit(f"SCAN FAIL: input port {input_port} is missing or too narrow")

    # Each chain shifts its own random sequence of its length plus 16, then
    # zeros, and the run lasts until the longest chain has shifted all of it out.
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 16
    for chain in chains:
        generator = random.Random(f"{arguments.seed}-{chain['index']}")
        sequence = [generator.randint(0, 1) for _ in range(chain["length"] + 16)]
        chain["sequence"] = "".join(map(str, sequence)) + "0" * (cycles - len(sequence))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    for cycle in range(cycles):
        bits = ["0"] * width
        for chain in chains:
            bits[width - 1 - chain["index"]] = chain["sequence"][cycle]
        lines.append("".join(bits))
    (out / "patterns.txt").write_text("\n".join(lines) + "\n")
    (out / "cycles").write_text(f"{cycles}\n")
    (out / "chains.json").write_text(json.dumps({"cycles": cycles, "chains": chains}, indent=1))
    print(f"{len(chains)} chains of {min(c['length'] for c in chains)} to {longest} flops, {cycles} shift cycles")


def observed_shift(sequence, outputs, cycles):
    """The delay and polarity that explain an output stream, if any does."""
    for delay in range(cycles - 16):
        for inverted in (False, True):
            if all(outputs[cycle] == str(int(sequence[cycle - delay]) ^ inverted)
                   for cycle in range(delay, cycles)):
                return delay, inverted
    return None


def check(arguments):
    described = json.loads(Path(arguments.chains).read_text())
    cycles = described["cycles"]
    streams = {}
    finished = False
    for line in Path(arguments.log).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "SCAN":
            streams[int(words[1])] = words[2]
        elif line.strip() == "SCAN END":
            finished = True
    if not finished or len(streams) != cycles:
        print(f"SCAN FAIL: the simulation gave {len(streams)} of {cycles} cycles")
        return 1

    failures = 0
    rows = []
    for chain in sorted(described["chains"], key=lambda item: item["index"]):
        length = chain["length"]
        outputs = [streams[cycle][-1 - chain["index"]] for cycle in range(cycles)]
        sequence = chain["sequence"]
        expected = [str(int(sequence[cycle - length]) ^ chain["inverted"]) for cycle in range(length, cycles)]
        polarity = "inverted" if chain["inverted"] else "true"
        problems = list(chain["faults"])
        if outputs[length:] != expected:
            seen = observed_shift(sequence, outputs, cycles)
            if seen:
                problems.append(f"output is the pattern delayed by {seen[0]}, "
                                f"{'inverted' if seen[1] else 'true'}")
            else:
                unknown = sum(1 for bit in outputs[length:] if bit not in "01")
                problems.append(f"output does not follow the pattern ({unknown} unknown bits)")
        result = "FAIL" if problems else "pass"
        failures += bool(problems)
        where = f" ({chain['block']})" if "block" in chain else ""
        rows.append(f"{chain['input']:<18} {chain['output']:<18} {length:>4} {polarity:<9} {result}{where}")
        for problem in problems:
            rows.append(f"    {problem}")
            print(f"SCAN FAIL: chain {chain['input']}: {problem}")

    report = Path(arguments.report)
    report.write_text("input              output             flops polarity result\n" + "\n".join(rows) + "\n")
    lengths = [chain["length"] for chain in described["chains"]]
    inverted = sum(chain["inverted"] for chain in described["chains"])
    print(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{inverted} inverted and {len(lengths) - inverted} true, {cycles} shift cycles; table in {report}")
    if failures:
        print(f"SCAN FAIL: {failures} of {len(lengths)} chains")
        return 1
    print(f"SCAN PASS: {len(lengths)} chains")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="chain lengths, polarity and patterns")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True, help="one chain a line: input bit, then the flops in shift order")
    setup.add_argument("--output-port", required=True, help="the bus whose bit k ends the chain that enters on bit k")
    setup.add_argument("--block-module", help="a hardened block instantiated in the netlist")
    setup.add_argument("--block-netlist")
    setup.add_argument("--block-chains")
    setup.add_argument("--block-output-port")
    setup.add_argument("--seed", default="1")
    setup.add_argument("--out", required=True)

    judge = commands.add_parser("check", help="judge the simulation's output")
    judge.add_argument("--chains", required=True, help="chains.json from prepare")
    judge.add_argument("--log", required=True)
    judge.add_argument("--report", required=True)

    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
