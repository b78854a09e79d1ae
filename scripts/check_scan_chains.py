#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# cells passed on the way between two chain registers: input pin, output pin, inverting
PASS = [
    (re.compile(r"__(clk)?buf_\d|__bufbuf_\d|__dlygate|__clkdlybuf|__dlymetal"), "A", "X", False),
    (re.compile(r"__(clk)?inv_\d|__bufinv_\d"), "A", "Y", True),
    (re.compile(r"__dlxtn_"), "D", "Q", False),
]


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, top):
    text = open(path).read()
    body = re.search(rf"module {top}\b.*?endmodule", text, re.S).group(0)
    loads = defaultdict(list)
    cells = {}
    for source, target in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body):
        loads[name(target)].append(("assign", "A", name(source)))
    for master, inst, pins in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
        inst = name(inst)
        connections = {pin: name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins) if net.strip()}
        cells[inst] = (master, connections)
        for pin, net in connections.items():
            loads[net].append((inst, pin, None))
    return cells, loads


def next_element(net, cells, loads):
    """Chain registers, lockups and ports reached from a net across buffers."""
    found, inverted, frontier, seen = [], {net: False}, [net], {net}
    while frontier:
        current = frontier.pop()
        for inst, pin, target in loads[current]:
            if inst == "assign":
                reached = [(target, False)]
            else:
                master, connections = cells[inst]
                if pin == "SCD":
                    found.append((inst, inverted[current]))
                    continue
                reached = [(connections.get(output), flip) for pattern, input_pin, output, flip in PASS
                           if pattern.search(master) and pin == input_pin]
                if "dlxtn" in master and pin == "D":
                    found.append((inst, inverted[current]))
                    continue
            for target_net, flip in reached:
                if target_net and target_net not in seen:
                    seen.add(target_net)
                    inverted[target_net] = inverted[current] ^ flip
                    frontier.append(target_net)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append((current, inverted[current]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--order", required=True, help="register order from the stitching stage")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=float, default=0.05)
    arguments = parser.parse_args()

    cells, loads = read_netlist(arguments.netlist, arguments.top)
    expected = defaultdict(list)
    for line in open(arguments.order):
        chain, element = line.split(None, 1)
        expected[int(chain)].append(re.sub(r"\\([\[\]])", r"\1", element.strip()))

    faults, lengths = [], []
    for chain in range(arguments.chains):
        net, traced, inversions = f"scan_in[{chain}]", [], 0
        while True:
            found = next_element(net, cells, loads)
            if len(found) != 1:
                faults.append(f"chain {chain}: {len(found)} successors after {traced[-1] if traced else net}")
                break
            element, inverted = found[0]
            inversions += inverted
            if element.startswith("scan_out"):
                if element != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {element}")
                break
            traced.append(element)
            master, connections = cells[element]
            net = connections.get("Q") or connections.get("Q_N")
            if len(traced) > 100000 or net is None:
                faults.append(f"chain {chain}: no way on from {element}")
                break
        if traced != expected[chain]:
            faults.append(f"chain {chain}: traced order differs from the stitched order")
        registers = [element for element in traced if "dlxtn" not in cells[element][0]]
        lengths.append(len(registers))
        print(f"chain {chain}: {len(registers)} registers, {len(traced) - len(registers)} lockups, "
              f"{inversions} inversions, {registers[0] if registers else '-'} to {registers[-1] if registers else '-'}")

    scan_registers = {inst for inst, (master, connections) in cells.items() if "SCD" in connections}
    on_chains = {element for chain in expected.values() for element in chain}
    if scan_registers - on_chains:
        faults.append(f"{len(scan_registers - on_chains)} scan registers on no chain")
    if lengths and max(lengths) > min(lengths) * (1 + arguments.balance):
        faults.append(f"chains unbalanced: {min(lengths)} to {max(lengths)} registers")
    for fault in faults:
        print(fault)
    print(f"{sum(lengths)} registers on {len(lengths)} chains, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
