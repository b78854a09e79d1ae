#!/usr/bin/env python3
"""Fan-in cones of the changed registers, from the flat patched netlist.

Each cone runs back from a register's next-state pins to other registers,
clock gates, memories, top-level inputs and constants. Those leaves are
named as the base database names them, and the cone's cells and inner nets
get fresh names. The plan is read by eco/cones.tcl, one tab-separated record
a line:

  leaf KEY pin INSTANCE PIN MASTER   the net on an instance's output
  leaf KEY port NAME                 the net of a top-level input
  net KEY NAME                       a new net
  cell NAME MASTER SOURCE PIN=KEY... a new cell, copied from SOURCE
  root REGISTER PIN KEY MASTER       the register's pin moves to KEY
"""
import argparse
import json
import re
import sys

CELL_PREFIX = "eco_cone_"
NET_PREFIX = "eco_cone_net_"
TIE_CELL = "sky130_fd_sc_hd__conb_1"


def read_liberty(paths):
    """Masters that hold state, each with the pins of its next state."""
    state = {}
    known = set()
    for path in paths:
        text = open(path).read()
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            known.add(name)
            if re.search(r'^\s*(ff|latch|ff_bank|latch_bank)\s*\(', body, re.M):
                pins = set()
                for expression in re.findall(r'(?:next_state|data_in)\s*:\s*"([^"]*)"', body):
                    pins |= set(re.findall(r"[A-Za-z_]\w*", expression)) - {"IQ", "IQ_N", "IQN"}
                state[name] = sorted(pins)
            elif re.search(r'clock_gating_integrated_cell|^\s*statetable\s*\(', body, re.M):
                state[name] = sorted(set(re.findall(r'^\s*pin\s*\(\s*"?(GATE|SCE|GATE_N)"?\s*\)', body, re.M)))
    return state, known


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat netlist as JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell-liberty", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--registers", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--state-masters", required=True, help="masters that hold state, for the sweep")
    arguments = parser.parse_args()

    state, standard = read_liberty([arguments.cell_liberty])
    _, macros = read_liberty(arguments.macro_liberty)
    with open(arguments.state_masters, "w") as output:
        for master in sorted(state):
            output.write(master + "\n")

    module = json.load(open(arguments.netlist))["modules"][arguments.top]
    cells = module["cells"]

    # drivers of every bit
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index + port.get('offset', 0)}]"
                drivers[bit] = ("port", label)
    for name, cell in cells.items():
        for pin, direction in cell["port_directions"].items():
            if direction != "input":
                for bit in cell["connections"][pin]:
                    if bit in drivers and drivers[bit] != ("cell", name, pin):
                        sys.exit(f"bit {bit} has two drivers: {drivers[bit]} and {name}/{pin}")
                    drivers[bit] = ("cell", name, pin)

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or net["hide_name"] == 0 and names[bit].startswith("$")):
                names[bit] = name

    registers = [line.strip() for line in open(arguments.registers) if line.strip()]
    plan = []
    keys = {}
    copied = {}
    problems = []

    def key_of(bit):
        if bit in keys:
            return keys[bit]
        if bit in ("0", "1"):
            key = f"constant_{bit}"
            keys[bit] = key
            return key
        if bit not in drivers:
            problems.append(f"net {names.get(bit, bit)} has no driver")
            keys[bit] = f"undriven_{bit}"
            return keys[bit]
        driver = drivers[bit]
        key = f"bit_{bit}"
        keys[bit] = key
        if driver[0] == "port":
            plan.append(("leaf", key, "port", driver[1]))
            return key
        _, name, pin = driver
        master = cells[name]["type"]
        if master in state or master in macros or master not in standard:
            plan.append(("leaf", key, "pin", name, pin, master))
            return key
        copy_cell(name)
        return key

    def copy_cell(name):
        if name in copied:
            return
        cell = cells[name]
        new_name = f"{CELL_PREFIX}{len(copied) + 1}"
        copied[name] = new_name
        pins = []
        for pin, direction in sorted(cell["port_directions"].items()):
            bits = cell["connections"][pin]
            if len(bits) != 1:
                problems.append(f"{name}/{pin} has {len(bits)} bits")
                continue
            bit = bits[0]
            if direction == "input":
                pins.append(f"{pin}={key_of(bit)}")
            else:
                key = f"bit_{bit}"
                keys[bit] = key
                plan.append(("net", key, f"{NET_PREFIX}{len([r for r in plan if r[0] == 'net']) + 1}"))
                pins.append(f"{pin}={key}")
        plan.append(("cell", new_name, cell["type"], name, *pins))

    for register in registers:
        if register not in cells:
            problems.append(f"register {register} is not in the patched netlist")
            continue
        cell = cells[register]
        master = cell["type"]
        if master not in state:
            problems.append(f"{register} ({master}) holds no state")
            continue
        for pin in state[master]:
            bit = cell["connections"][pin][0]
            plan.append(("root", register, pin, key_of(bit), master))

    # one tie cell for every constant of the cones
    constants = sorted(bit for bit in keys if bit in ("0", "1"))
    if constants:
        tie = f"{CELL_PREFIX}tie"
        pins = []
        for bit in constants:
            net = f"{NET_PREFIX}constant_{bit}"
            plan.insert(0, ("net", f"constant_{bit}", net))
            pins.append(("HI" if bit == "1" else "LO") + f"=constant_{bit}")
        plan.append(("cell", tie, TIE_CELL, "constant", *pins))

    for problem in problems:
        print(problem)
    if problems:
        return 1

    # outputs of copied cells that no cone reads stay open
    read = {record[3] for record in plan if record[0] == "root"}
    for record in plan:
        if record[0] == "cell":
            master = cells[record[3]]["type"] if record[3] in cells else TIE_CELL
            for connection in record[4:]:
                pin, key = connection.split("=")
                if master == TIE_CELL or cells[record[3]]["port_directions"][pin] == "input":
                    read.add(key)
    plan = [record for record in plan if record[0] != "net" or record[1] in read]
    plan = [record if record[0] != "cell" else
            record[:4] + tuple(connection for connection in record[4:] if connection.split("=")[1] in read)
            for record in plan]

    # records in dependency order: leaves and nets before the cells that use them
    order = {"leaf": 0, "net": 1, "cell": 2, "root": 3}
    plan.sort(key=lambda record: order[record[0]])
    with open(arguments.plan, "w") as output:
        for record in plan:
            output.write("\t".join(record) + "\n")

    leaves = [record for record in plan if record[0] == "leaf"]
    print(f"{len(registers)} registers, {len(copied) + (1 if constants else 0)} cells to copy, "
          f"{sum(1 for r in plan if r[0] == 'net')} new nets, {len(leaves)} leaves "
          f"({sum(1 for r in leaves if r[2] == 'pin')} instance pins, {sum(1 for r in leaves if r[2] == 'port')} ports)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
