#!/usr/bin/env python3
"""Registers whose next state differs between two synthesized netlists."""
import argparse
import re
import sys


def read_registers(path):
    registers = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        source, fate, instance, pin, polarity = line.rstrip("\n").split("\t")[:5]
        registers[source] = (fate, instance, pin, polarity)
    return registers


def changed(arguments):
    base = read_registers(arguments.base_registers)
    patched = read_registers(arguments.patched_registers)
    problems = []

    for source in sorted(set(base) | set(patched)):
        if source not in patched:
            problems.append(f"register {source} removed")
        elif source not in base:
            problems.append(f"register {source} added")
        elif base[source] != patched[source]:
            problems.append(f"register {source}: {' '.join(base[source])} against {' '.join(patched[source])}")

    # the comparison writes hierarchy with dots, which instance names also hold
    instances = {}
    for fate, instance, pin, polarity in patched.values():
        if fate == "kept":
            instances[instance.replace("/", ".")] = instance

    registers = set()
    for line in open(arguments.differences):
        golden, candidate = line.rstrip("\n").split("\t")
        if golden != candidate:
            problems.append(f"{golden} paired with {candidate}")
            continue
        name, _, kind = golden.rpartition(":")
        name = name.replace("/", ".")
        if name in instances and kind == "data":
            registers.add(instances[name])
        else:
            problems.append(f"{golden} differs and is no register's data")

    if not registers and not problems:
        problems.append("no register's next state changed")
    for problem in problems:
        print(problem)
    if problems:
        return 1

    with open(arguments.output, "w") as output:
        for register in sorted(registers):
            output.write(register + "\n")
    print(f"{len(registers)} registers changed their next state, written to {arguments.output}")
    return 0


def invert(arguments):
    text = open(arguments.netlist).read()
    found = []
    # a flat netlist names the register by its path, a hierarchical one by its leaf
    for name in (arguments.register, arguments.register.split("/")[-1]):
        escaped = "\\" + name if re.search(r"[^A-Za-z0-9_]", name) else name
        pattern = re.compile(r"^ +(sky130_fd_sc_hd__\w+) " + re.escape(escaped) + r" +\((.*?)\);", re.M | re.S)
        found = list(pattern.finditer(text))
        if found:
            break
    if len(found) != 1:
        sys.exit(f"{len(found)} instances named {arguments.register}, not one")
    instance = found[0]
    data = re.search(r"\.D\((.*?)\)", instance.group(2))
    inverter = (f"  wire eco_inverted_data;\n  sky130_fd_sc_hd__inv_1 eco_inverter (\n"
                f"    .A({data.group(1)}),\n    .Y(eco_inverted_data)\n  );\n")
    body = instance.group(0).replace(data.group(0), ".D(eco_inverted_data)")
    open(arguments.output, "w").write(text[:instance.start()] + inverter + body + text[instance.end():])
    print(f"{arguments.register}: data {data.group(1)} inverted")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    parser_changed = commands.add_parser("changed")
    parser_changed.add_argument("--differences", required=True)
    parser_changed.add_argument("--base-registers", required=True)
    parser_changed.add_argument("--patched-registers", required=True)
    parser_changed.add_argument("--output", required=True)
    parser_invert = commands.add_parser("invert")
    parser_invert.add_argument("--netlist", required=True)
    parser_invert.add_argument("--register", required=True)
    parser_invert.add_argument("--output", required=True)
    arguments = parser.parse_args()
    return changed(arguments) if arguments.command == "changed" else invert(arguments)


if __name__ == "__main__":
    sys.exit(main())
