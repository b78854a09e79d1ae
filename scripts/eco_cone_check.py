#!/usr/bin/env python3
"""Next state of each changed register in the layout's netlist against the
patched synthesized netlist, by truth table over the cone's leaves.

Both cones are traced back to registers, clock gates, memories and ports,
which are matched by name, and evaluated for every value of their leaves.
"""
import argparse
import json
import re
import sys

LEAF_LIMIT = 24


def read_liberty(paths):
    """Pin directions and output functions of every cell, and the masters that hold state."""
    cells = {}
    state = set()
    for path in paths:
        text = open(path).read()
        starts = list(re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            if re.search(r'^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell', body, re.M):
                state.add(match.group(1))
            pins = {}
            for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body, re.M):
                block = body[pin.end():pin.end() + 3000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', block)
                function = re.search(r'^\s*function\s*:\s*"([^"]*)"', block.split("timing (")[0], re.M)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells, state


def read_flat_netlist(path):
    """Instances of a flat netlist as {name: (master, {pin: net})}."""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^ +(\w+) +(\\\S+|\w+) +\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("wire", "input", "output", "inout", "assign", "module"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    ports = set()
    for high, low, name in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if high:
            ports |= {f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)}
        else:
            ports.add(name)
    return instances, ports


def read_json_netlist(path, top):
    """The flat patched netlist in the same form, bits standing for nets."""
    module = json.load(open(path))["modules"][top]
    instances = {name: (cell["type"], {pin: str(bits[0]) for pin, bits in cell["connections"].items() if len(bits) == 1})
                 for name, cell in module["cells"].items()}
    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                ports[str(bit)] = name if len(port["bits"]) == 1 else f"{name}[{index + port.get('offset', 0)}]"
    return instances, ports


class Cone:
    def __init__(self, instances, liberty, state, port_of):
        self.instances = instances
        self.liberty = liberty
        self.state = state
        self.port_of = port_of
        self.drivers = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if liberty.get(master, {}).get(pin, ("input",))[0] == "output":
                    self.drivers[net] = (name, pin)

    def expression(self, net, seen=()):
        """The net as a tree: ("leaf", name), ("const", value) or ("cell", master, pin, {input: tree})."""
        if net in ("0", "1", "1'b0", "1'b1"):
            return ("const", int(net[-1]))
        if net not in self.drivers:
            port = self.port_of(net)
            if port is None:
                raise ValueError(f"net {net} has no driver")
            return ("leaf", f"port {port}")
        name, pin = self.drivers[net]
        master, pins = self.instances[name]
        if master in self.state or master not in self.liberty or self.liberty[master][pin][1] is None:
            return ("leaf", f"{name}/{pin}")
        if name in seen:
            raise ValueError(f"loop through {name}")
        inputs = {input_pin: self.expression(pins[input_pin], seen + (name,))
                  for input_pin, (direction, _) in self.liberty[master].items()
                  if direction == "input" and input_pin in pins}
        return ("cell", master, pin, inputs)


def leaves(tree):
    if tree[0] == "leaf":
        return {tree[1]}
    if tree[0] == "cell":
        return set().union(*[leaves(child) for child in tree[3].values()]) if tree[3] else set()
    return set()


def evaluate(tree, values, mask, liberty):
    if tree[0] == "leaf":
        return values[tree[1]]
    if tree[0] == "const":
        return mask if tree[1] else 0
    _, master, pin, inputs = tree
    function = liberty[master][pin][1]
    operands = {name: evaluate(child, values, mask, liberty) for name, child in inputs.items()}
    # Liberty's operators as bitwise ones on whole truth tables
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"operands[{match.group(1)!r}]", function)
    python = python.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b1\b", "mask", re.sub(r"\b0\b", "0", python))
    return eval(python, {"operands": operands, "mask": mask}) & mask


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat netlist of the layout")
    parser.add_argument("--patched", required=True, help="flat patched netlist as JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--registers", required=True)
    arguments = parser.parse_args()

    liberty, state = read_liberty(arguments.liberty)
    layout_instances, layout_ports = read_flat_netlist(arguments.netlist)
    patched_instances, patched_ports = read_json_netlist(arguments.patched, arguments.top)
    layout = Cone(layout_instances, liberty, state, lambda net: net if net in layout_ports else None)
    patched = Cone(patched_instances, liberty, state, patched_ports.get)

    failures = 0
    registers = [line.strip() for line in open(arguments.registers) if line.strip()]
    for register in registers:
        try:
            master, pins = patched_instances[register]
            trees = {}
            for pin in sorted(pin for pin, (direction, _) in liberty[master].items()
                              if direction == "input" and pin not in ("CLK", "RESET_B", "SET_B", "GATE")):
                if register not in layout_instances:
                    raise ValueError("not in the layout's netlist")
                trees[pin] = (patched.expression(pins[pin]), layout.expression(layout_instances[register][1][pin]))
        except (KeyError, ValueError) as problem:
            print(f"FAIL {register}: {problem}")
            failures += 1
            continue
        for pin, (expected, found) in trees.items():
            names = sorted(leaves(expected) | leaves(found))
            if len(names) > LEAF_LIMIT:
                print(f"FAIL {register}/{pin}: {len(names)} leaves, more than {LEAF_LIMIT}")
                failures += 1
                continue
            size = 1 << len(names)
            mask = (1 << size) - 1
            values = {}
            for index, name in enumerate(names):
                block = 1 << index
                pattern = ((1 << block) - 1) << block
                period = block * 2
                table = 0
                for start in range(0, size, period):
                    table |= pattern << start
                values[name] = table & mask
            same = evaluate(expected, values, mask, liberty) == evaluate(found, values, mask, liberty)
            verdict = "pass" if same else "FAIL"
            print(f"{verdict} {register}/{pin}: {len(names)} leaves ({', '.join(names)})")
            failures += not same
    print(f"{len(registers) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
