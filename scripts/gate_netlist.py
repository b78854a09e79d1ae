#!/usr/bin/env python3
"""Routed netlist for gate-level runs, without fill and tap cells, and the clock points that the benches probe."""

import argparse
import re
import sys
from collections import defaultdict

STATEMENT_START = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
EMPTY = re.compile(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\w+)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}

# probe points by the instance names that the source keeps: each mux, and the
# free-running gate behind it
MUXES = {
    "CORE": ("u_core_mux", "u_gate_core/"),
    "SAMPLE": ("u_smp_mux", "u_gate_smp/"),
}
BUFFER = re.compile(r"__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|bufbuf)_\d+$")
INVERTER = re.compile(r"__(clkinv|inv|bufinv)_\d+$")
GATE = re.compile(r"__sdlclkp_\d+$")
REGISTER = re.compile(r"__(sdf|sedf|dfx|dfr|dfs|dfb|edf)\w*_\d+$")


class Netlist:
    def __init__(self, lines):
        # statements: text of each, and the instance it holds
        self.texts = []
        self.cells = {}
        self.ports = {}
        pending = []
        for line in lines:
            if not pending:
                port = PORT.match(line)
                if port:
                    self.ports[port.group(3)] = port.group(1)
                if EMPTY.match(line) or not STATEMENT_START.match(line):
                    if not EMPTY.match(line):
                        self.texts.append(line)
                    continue
            pending.append(line)
            if line.rstrip().endswith(";"):
                self.add("".join(pending))
                pending = []
        if pending:
            self.texts.append("".join(pending))

    def add(self, text):
        found = STATEMENT_START.match(text)
        index = len(self.texts)
        self.texts.append(text)
        if found.group(1) in KEYWORDS:
            return
        name = found.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(text)}
        self.cells[name] = [found.group(1), pins, index]

    def connect(self, instance, pin, net):
        cell, pins, index = self.cells[instance]
        text = self.texts[index]
        spelled = escaped(net).rstrip()
        self.texts[index] = re.sub(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin,
                                   lambda match: f".{pin}({spelled} )", text, count=1)
        pins[pin] = net

    def find(self, prefix):
        return sorted(name for name in self.cells if name.startswith(prefix))

    def loads(self):
        table = defaultdict(list)
        for name, (cell, pins, index) in self.cells.items():
            for pin, net in pins.items():
                table[net].append((name, cell, pin))
        return table


def escaped(name):
    """Verilog spelling of a flat name."""
    name = name.strip().lstrip("\\")
    if re.fullmatch(r"[A-Za-z_][\w$]*", name) or re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", name):
        return name
    return "\\" + name + " "


def reference(name, ports):
    """Hierarchical reference from the bench, a bit of a vector port included."""
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if bit and bit.group(1) in ports:
        return f"dut.{name}"
    return f"dut.{escaped(name)}"


def register_behind(netlist, gate_prefix):
    """The register clock pin at the end of the longest chain of buffers and
    inverter pairs from the gate and its copies."""
    loads = netlist.loads()
    start = [pins["GCLK"] for name, (cell, pins, index) in netlist.cells.items()
             if name.startswith(gate_prefix) and GATE.search(cell) and "GCLK" in pins]
    best = None
    frontier = [(net, 0, False) for net in start]
    seen = set()
    while frontier:
        net, depth, inverted = frontier.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for name, cell, pin in loads[net]:
            if BUFFER.search(cell) and pin == "A":
                frontier.append((netlist.cells[name][1].get("X"), depth + 1, inverted))
            elif INVERTER.search(cell) and pin == "A":
                frontier.append((netlist.cells[name][1].get("Y"), depth + 1, not inverted))
            elif REGISTER.search(cell) and pin == "CLK" and not inverted:
                if best is None or depth > best[0] or (depth == best[0] and name < best[1]):
                    best = (depth, name)
    return best


def unsynchronize(netlist, mux):
    """The mux output gates take each side's enable term ahead of its synchronizer."""
    output = f"{mux}/u_out"
    for pin, stage in (("A2", f"{mux}/sync0_q"), ("B2", f"{mux}/sync1_q")):
        registers = netlist.find(stage)
        if output not in netlist.cells or len(registers) != 1:
            sys.exit(f"no {output} or no single {stage} register to bypass")
        term = netlist.cells[registers[0]][1]["D"]
        netlist.connect(output, pin, term)
        print(f"{output}/{pin} now takes {term}, the input of {registers[0]}")


def swap_scan_pair(netlist):
    """Two neighbouring scan registers exchange their scan inputs, so the first
    loops on itself and the chain loses a register."""
    drivers = {pins.get("Q"): name for name, (cell, pins, index) in netlist.cells.items() if "SCD" in pins}
    for name, (cell, pins, index) in sorted(netlist.cells.items(), key=lambda item: item[1][2]):
        earlier = drivers.get(pins.get("SCD"))
        if earlier is None:
            continue
        first_input = netlist.cells[earlier][1]["SCD"]
        netlist.connect(earlier, "SCD", pins["SCD"])
        netlist.connect(name, "SCD", first_input)
        print(f"scan inputs of {earlier} and {name} swapped")
        return
    sys.exit("no scan register fed straight from another")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_netlist")
    parser.add_argument("out_points")
    parser.add_argument("--unsynchronized-mux", metavar="INSTANCE")
    parser.add_argument("--swap-scan-pair", action="store_true")
    args = parser.parse_args()

    with open(args.netlist) as source:
        netlist = Netlist(source.readlines())
    if not netlist.cells:
        sys.exit(f"no cells in {args.netlist}")

    if args.unsynchronized_mux:
        unsynchronize(netlist, args.unsynchronized_mux)
    if args.swap_scan_pair:
        swap_scan_pair(netlist)

    defines = []
    failures = 0
    for side, (mux, gate) in MUXES.items():
        output = f"{mux}/u_out"
        if "X" not in netlist.cells.get(output, [None, {}])[1]:
            print(f"no mux output {output} in the netlist", file=sys.stderr)
            failures += 1
            continue
        defines.append(f"`define {side}_MUX_OUT {reference(output, netlist.ports)}.X")
        defines.append(f'`define {side}_MUX_NAME "{output}/X"')
        found = register_behind(netlist, gate)
        if found is None:
            print(f"no register clock pin behind {gate}*", file=sys.stderr)
            failures += 1
            continue
        depth, register = found
        defines.append(f"`define {side}_REGISTER_CLOCK {reference(register, netlist.ports)}.CLK")
        defines.append(f'`define {side}_REGISTER_NAME "{register}/CLK"')
        print(f"{side.lower()}: {output}/X, then {register}/CLK {depth} stages behind {gate}*")

    with open(args.out_netlist, "w") as out:
        out.writelines(netlist.texts)
    with open(args.out_points, "w") as out:
        out.write("\n".join(defines) + "\n")
    print(f"{len(netlist.cells)} cells with connections kept")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
