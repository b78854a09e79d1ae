#!/usr/bin/env python3
"""Power of a sign-off power run by unit, by class and by clock gate, as reStructuredText."""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["registers", "clock tree", "other logic", "memories"]
TOP_UNIT = "(top level)"
SHARED_UNIT = "(clock trunk, shared)"


class TableError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise TableError(f"{path}: no such file")
    return path


# configuration, with its includes
def read_config(path, seen=None):
    seen = seen or set()
    if path in seen:
        raise TableError(f"{path}: included twice")
    seen.add(path)
    with open(need(path), "rb") as handle:
        config = tomllib.load(handle)
    merged = {"macro_mw": {}, "macros": set()}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        inner = read_config(include, seen)
        merged["macro_mw"].update(inner["macro_mw"])
        merged["macros"] |= inner["macros"]
    merged["macro_mw"].update(config.get("power", {}).get("macro_mw", {}))
    merged["macros"] |= {macro["name"] for macro in config.get("macro", [])}
    return merged


# Liberty: pin directions, clock pins, registers and clock gates
def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    for path in paths:
        cell = pin = None
        with open(need(path)) as lines:
            for line in lines:
                match = cell_pattern.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": set(), "clocks": set(),
                                                             "register": False, "gate": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                text = line.strip()
                if re.match(r'(ff|latch)\s*\(', text):
                    cell["register"] = True
                elif text.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
                elif pin and re.match(r'direction\s*:\s*"?input', text):
                    cell["inputs"].add(pin)
                elif pin and re.match(r'direction\s*:\s*"?output', text):
                    cell["outputs"].add(pin)
                elif pin and re.match(r'clock\s*:\s*"?true', text):
                    cell["clocks"].add(pin)
    for cell in cells.values():
        if cell["gate"]:
            cell["register"] = False
    return cells


# DEF: components, port nets and connections
def read_def(path):
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    with open(need(path)) as lines:
        for line in lines:
            text = line.strip()
            if not section:
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if text.startswith(name + " "):
                        section = name
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if text.startswith("- "):
                statement = [text]
            elif statement:
                statement.append(text)
            if not statement or not text.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            name = words[1].replace("\\", "")
            if section == "COMPONENTS":
                components[name] = words[2]
            elif section == "PINS":
                if "+" in words and words[words.index("+") + 1] == "NET":
                    ports[name] = words[words.index("+") + 2].replace("\\", "")
            else:
                pins = []
                position = 2
                while position + 3 < len(words) and words[position] == "(":
                    if words[position + 3] != ")":
                        raise TableError(f"{path}: net {name}: unparsed connection {' '.join(words[position:position + 4])}")
                    pins.append((words[position + 1].replace("\\", ""), words[position + 2]))
                    position += 4
                nets[name] = pins
    if not components or not nets:
        raise TableError(f"{path}: no components or nets read")
    return components, ports, nets


def read_instances(path):
    power = {}
    with open(need(path)) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise TableError(f"{path}: line 1: header {header}, expected {HEADER}")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not line.endswith("\n"):
                raise TableError(f"{path}: line {number}: unparsed: {line.rstrip()[:120]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise TableError(f"{path}: line {number}: unparsed number: {line.rstrip()[:120]}")
            if fields[0] in power:
                raise TableError(f"{path}: line {number}: {fields[0]} listed twice")
            power[fields[0]] = (fields[1], values[3] * 1e3)
    if not power:
        raise TableError(f"{path}: no instance")
    return power


def unit_of(instance):
    return instance.split("/")[0] if "/" in instance else TOP_UNIT


def gate_name(instance):
    if "/" in instance:
        return instance.rsplit("/", 1)[0]
    return re.sub(r"_copy\d+$", "", instance)


# Clock network: from each clock port forward through every cell to register,
# gate and memory clock pins. A register whose clock pin is still unreached,
# such as a divider's, is driven by another register, which becomes a root.
def trace_clocks(components, ports, nets, liberty, memories, clock_ports):
    sinks_of = defaultdict(list)
    driver_of = {}
    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            cell = liberty.get(components.get(instance))
            pins_of[instance][pin] = net
            if cell and pin in cell["outputs"]:
                driver_of[net] = (instance, pin)
            else:
                sinks_of[net].append((instance, pin))

    leaf = {}
    reached = {}

    def mark(instance, root, gate):
        entry = leaf.setdefault(instance, {"roots": set(), "gates": set()})
        entry["roots"].add(root)
        entry["gates"].add(gate)

    def walk(start_net, root):
        stack = [(start_net, None)]
        seen = set()
        while stack:
            net, gate = stack.pop()
            if (net, gate) in seen:
                continue
            seen.add((net, gate))
            for instance, pin in sinks_of.get(net, []):
                name = components.get(instance)
                if name in memories:
                    mark(instance, root, gate)
                    continue
                cell = liberty.get(name)
                if cell is None:
                    raise TableError(f"{instance}: cell {name} has no Liberty view")
                if cell["register"]:
                    if pin in cell["clocks"]:
                        mark(instance, root, gate)
                    continue
                if cell["gate"] and pin not in cell["clocks"]:
                    continue
                entry = reached.setdefault(instance, {"roots": set(), "gates": set()})
                entry["roots"].add(root)
                entry["gates"].add(gate)
                inner = gate_name(instance) if cell["gate"] else gate
                for output in cell["outputs"]:
                    if output in pins_of[instance]:
                        stack.append((pins_of[instance][output], inner))

    for port in clock_ports:
        if port not in ports:
            raise TableError(f"clock port {port} is not a pin of the layout")
        walk(ports[port], port)

    roots = set()
    while True:
        missing = [instance for instance, name in components.items()
                   if name in liberty and liberty[name]["register"] and instance not in leaf
                   and any(pin in liberty[name]["clocks"] for pin in pins_of[instance])]
        found = set()
        for instance in missing:
            for pin in liberty[components[instance]]["clocks"]:
                net = pins_of[instance].get(pin)
                for _ in range(64):
                    source = driver_of.get(net)
                    if source is None:
                        break
                    cell = liberty[components[source[0]]]
                    if cell["register"]:
                        found.add(source)
                        break
                    inputs = [p for p in cell["inputs"] if p in pins_of[source[0]]]
                    if len(inputs) != 1:
                        break
                    net = pins_of[source[0]][inputs[0]]
        found -= roots
        if not found:
            break
        for instance, pin in sorted(found):
            roots.add((instance, pin))
            walk(pins_of[instance][pin], instance)
    unreached = [instance for instance, name in components.items()
                 if name in liberty and liberty[name]["register"] and instance not in leaf
                 and any(pin in liberty[name]["clocks"] for pin in pins_of[instance])]
    if unreached:
        raise TableError(f"{len(unreached)} registers reached by no clock, e.g. {', '.join(sorted(unreached)[:5])}")

    # keep the cells that lead to a clock pin, each with the units and gates behind it
    below = {}

    def downstream(instance):
        if instance in below:
            return below[instance]
        below[instance] = set()
        units = set()
        cell = liberty[components[instance]]
        for output in cell["outputs"]:
            for sink, pin in sinks_of.get(pins_of[instance].get(output), []):
                name = components[sink]
                if name in memories:
                    units.add(sink.split("/")[0])
                elif sink in leaf and pin in liberty[name]["clocks"]:
                    units.add(unit_of(sink))
                elif sink in reached and (not liberty[name]["gate"] or pin in liberty[name]["clocks"]):
                    units |= downstream(sink)
        below[instance] = units
        return units

    tree = {}
    for instance, entry in reached.items():
        units = downstream(instance)
        if not units:
            continue
        gates = entry["gates"]
        cell = liberty[components[instance]]
        owner = gate_name(instance) if cell["gate"] else (next(iter(gates)) if len(gates) == 1 else "(several gates)")
        tree[instance] = {"roots": entry["roots"], "owner": owner, "units": units, "gate": cell["gate"]}
    return tree, leaf


def power_figures(report_path):
    with open(need(report_path)) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("power")
    if not check or "power_mw" not in check.get("figures", {}):
        raise TableError(f"{report_path}: no power check with power_mw")
    figures = {name: figure["value"] for name, figure in check["figures"].items()}
    total = [item["text"] for item in check.get("items", []) if item.get("name") == "total"]
    return figures, total[0] if total else "", check.get("status")


def rst_table(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in text[1:]]
    lines.append(rule)
    return "\n".join(lines)


def behind(units):
    ranked = sorted(units.items(), key=lambda item: (-item[1], item[0]))
    text = ", ".join(f"{name} {count}" for name, count in ranked[:3])
    return text + (f", {len(ranked) - 3} more" if len(ranked) > 3 else "")


def mw(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off output folder of the power run (its --out)")
    parser.add_argument("--config", required=True, help="the run's sign-off configuration, for the memories' added power")
    parser.add_argument("--design", default="design.json", help="for the clock ports")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", help="default: RUN/layout/final.def")
    parser.add_argument("--title", default="")
    parser.add_argument("--tolerance-mw", type=float, default=0.005)
    parser.add_argument("--fold-mw", type=float, default=0.05, help="units below this are one row")
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        figures, verdict, status = power_figures(os.path.join(args.run, "report.json"))
        power = read_instances(os.path.join(args.run, "power", "instances.tsv"))
        with open(need(args.design)) as handle:
            clock_ports = [clock["port"] for clock in json.load(handle)["clocks"]]
        liberty = read_liberty(args.liberty)
        memories = config["macros"] | set(config["macro_mw"])

        # the table against the check's own total
        added = sum(config["macro_mw"].get(cell, 0.0) for cell, _ in power.values())
        listed = sum(value for _, value in power.values())
        if abs(listed + added - figures["power_mw"]) > args.tolerance_mw:
            raise TableError(f"instances add up to {listed:.4f} mW and memories add {added:.4f} mW, "
                             f"{listed + added:.4f} mW in all, but the check gives power_mw {figures['power_mw']:.4f}")

        components, ports, nets = read_def(args.def_path or os.path.join(args.run, "layout", "final.def"))
        if set(components) != set(power):
            only_def = sorted(set(components) - set(power))
            only_table = sorted(set(power) - set(components))
            raise TableError(f"{len(only_def)} instances of the layout are not in the table ({', '.join(only_def[:3])}), "
                             f"{len(only_table)} in the table are not in the layout ({', '.join(only_table[:3])})")
        for instance, (cell, _) in power.items():
            if components[instance] != cell:
                raise TableError(f"{instance}: {cell} in the table, {components[instance]} in the layout")
            # fill and other layout-only cells have no Liberty view and no power
            if cell not in liberty and cell not in memories and power[instance][1] != 0.0:
                raise TableError(f"{instance}: cell {cell} has no Liberty view but {power[instance][1]} mW")
        tree, leaf = trace_clocks(components, ports, nets, liberty, memories, clock_ports)
    except (TableError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1

    # class and unit of each instance
    by_unit = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(int))
    by_class = defaultdict(float)
    class_counts = defaultdict(int)
    tree_kinds = defaultdict(lambda: [0, 0.0])
    for instance, (cell, value) in power.items():
        if cell in memories:
            kind = "memories"
            value += config["macro_mw"].get(cell, 0.0)
            unit = instance.split("/")[0]
        elif cell in liberty and liberty[cell]["register"]:
            kind = "registers"
            unit = unit_of(instance)
        elif instance in tree:
            kind = "clock tree"
            units = tree[instance]["units"]
            unit = next(iter(units)) if len(units) == 1 else SHARED_UNIT
            if tree[instance]["gate"]:
                sub = "clock gates"
            elif len(liberty[cell]["inputs"]) == 1:
                sub = "buffers and inverters"
            else:
                sub = "clock muxes and other cells"
            tree_kinds[sub][0] += 1
            tree_kinds[sub][1] += value
        else:
            kind = "other logic"
            unit = unit_of(instance)
        by_unit[unit][kind] += value
        counts[unit][kind] += 1
        by_class[kind] += value
        class_counts[kind] += 1
    total = sum(by_class.values())

    out = []
    if args.title:
        out += [args.title, "=" * len(args.title), ""]
    out.append(f"{verdict} (check {status}); workload {figures.get('workload_ns', 0):,.1f} ns, "
               f"power_mw {figures['power_mw']:.3f}. The memories carry {added:.2f} mW added by the "
               f"configuration beside their Liberty power.")
    out.append("")

    rows = []
    for kind in CLASSES:
        rows.append([kind, f"{class_counts[kind]:,}", mw(by_class[kind]), f"{100 * by_class[kind] / total:.1f}"])
        if kind == "clock tree":
            for sub in ("buffers and inverters", "clock gates", "clock muxes and other cells"):
                rows.append([f"  {sub}", f"{tree_kinds[sub][0]:,}", mw(tree_kinds[sub][1]), ""])
    logic = total - by_class["memories"]
    rows.append(["logic", f"{sum(class_counts[k] for k in CLASSES[:3]):,}", mw(logic), f"{100 * logic / total:.1f}"])
    rows.append(["total", f"{len(power):,}", mw(total), "100.0"])
    out += [rst_table(["Class", "Cells", "mW", "%"], rows), ""]

    rows = []
    small = defaultdict(float)
    small_units = small_registers = 0
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        values = by_unit[unit]
        if sum(values.values()) < args.fold_mw:
            small_units += 1
            small_registers += counts[unit]["registers"]
            for kind in CLASSES:
                small[kind] += values[kind]
            continue
        rows.append([unit, f"{counts[unit]['registers']:,}", mw(values["registers"]), mw(values["clock tree"]),
                     mw(values["other logic"]), mw(values["memories"]), mw(sum(values.values()))])
    if small_units:
        rows.append([f"{small_units} units under {args.fold_mw} mW each", f"{small_registers:,}"]
                    + [mw(small[kind]) for kind in CLASSES] + [mw(sum(small.values()))])
    rows.append(["total", f"{class_counts['registers']:,}"] + [mw(by_class[kind]) for kind in CLASSES] + [mw(total)])
    out += [rst_table(["Unit", "Registers", "Registers mW", "Tree mW", "Other mW", "Memories mW", "Total mW"], rows), ""]

    # clock gates and the roots' own branches
    branches = defaultdict(lambda: {"registers": 0, "register_mw": 0.0, "memories": 0, "gate_cells": 0,
                                    "gate_mw": 0.0, "tree_cells": 0, "tree_mw": 0.0, "roots": set(),
                                    "units": defaultdict(int)})
    for instance, entry in leaf.items():
        gate = next(iter(entry["gates"])) if len(entry["gates"]) == 1 else "(several gates)"
        branch = branches[gate or f"({'+'.join(sorted(entry['roots']))})"]
        branch["roots"] |= entry["roots"]
        cell, value = power[instance]
        if cell in memories:
            branch["memories"] += 1
            branch["units"][instance.split("/")[0]] += 1
        else:
            branch["registers"] += 1
            branch["register_mw"] += value
            branch["units"][unit_of(instance)] += 1
    for instance, entry in tree.items():
        value = power[instance][1]
        if entry["gate"]:
            branch = branches[entry["owner"]]
            branch["gate_cells"] += 1
            branch["gate_mw"] += value
        else:
            owner = entry["owner"]
            branch = branches[owner if owner else f"({'+'.join(sorted(entry['roots']))})"]
            branch["tree_cells"] += 1
            branch["tree_mw"] += value
        branch["roots"] |= entry["roots"]
    rows = []
    sums = [0, 0.0, 0, 0.0, 0.0]
    for name in sorted(branches, key=lambda key: -(branches[key]["register_mw"] + branches[key]["tree_mw"]
                                                   + branches[key]["gate_mw"])):
        branch = branches[name]
        roots = "+".join(sorted(branch["roots"]))
        rows.append([name, roots, f"{branch['registers']:,}", mw(branch["register_mw"]), f"{branch['gate_cells']}",
                     mw(branch["gate_mw"]), f"{branch['tree_cells']:,}", mw(branch["tree_mw"]),
                     str(branch["memories"]) if branch["memories"] else "",
                     mw(branch["register_mw"] + branch["gate_mw"] + branch["tree_mw"]), behind(branch["units"])])
        sums[0] += branch["registers"]
        sums[1] += branch["register_mw"]
        sums[2] += branch["tree_cells"] + branch["gate_cells"]
        sums[3] += branch["gate_mw"] + branch["tree_mw"]
        sums[4] += branch["register_mw"] + branch["gate_mw"] + branch["tree_mw"]
    rows.append(["total", "", f"{sums[0]:,}", mw(sums[1]), "", "", f"{sums[2]:,}", mw(sums[3]), "", mw(sums[4]), ""])
    out += [rst_table(["Gate or root", "Clock", "Registers", "Registers mW", "Gates", "Gates mW", "Tree cells",
                       "Tree mW", "Memories", "Branch mW", "Units behind"], rows)]

    text = "\n".join(out) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
