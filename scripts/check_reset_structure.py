#!/usr/bin/env python3
"""Registers that reach a macro's port pins must not mix an access as a reset asserts.

An asynchronous clear or set changes such a register between edges, so the select,
write enable, mask, address and data of one access can settle at different times
while the macro samples them. The one exception is a chip-select register that the
reset sets, which can only cancel the access.

The same hazard holds for every register, clock-gate enable and macro input that
samples a register cleared between edges: the reset that clears the source must
clear the sink too, between edges or at an edge of the sink's own clock. A sink
with no clear counts as cleared by the reset of its own clock, and a pair across
the core and converter clocks is left to the crossing check.
"""

import argparse
import itertools
import os
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LIBERTY = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
MACRO_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO_INSTANCE = re.compile(r"^(u_feq\d|u_echo|u_txref\d)$")
MACRO_PINS = ("csb0", "web0", "wmask0", "addr0", "din0", "csb1", "addr1")
WRITE_PINS = ("csb0", "web0", "wmask0", "addr0", "din0")
RESET_PORTS = ("core_rst_n", "afe_rst_n", "aresetn")
BUS_SLAVE = "u_axi_lite_slave"
FUNCTIONAL_CASE = {"test_mode": 0, "scan_en": 0}
MACRO_CLOCKS = ("clk0", "clk1")
SYNCHRONIZER = re.compile(r"^reset_sync(\$\d+|__\w+)?$")
CLOCK_GROUPS = {"clk_v": "core", "clk_a": "core", "aclk": "core", "afe_clk": "converter"}
DOMAIN_RESETS = {"clk_v": "core_rst_n", "clk_a": "core_rst_n", "afe_clk": "afe_rst_n", "aclk": "aresetn"}


class Cell:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.gating = False
        self.asynchronous = set()
        self.presets = set()
        self.clocks = set()
        self.next_state = None


def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^",)]*)[^)]*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as handle:
        for text in handle:
            found = group.match(text)
            if found:
                kind, name = found.groups()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell())
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    pin = name
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell.sequential = True
            elif "{" in text:
                stack.append("")
            else:
                found = attribute.match(text)
                if found and cell is not None:
                    key, value = found.groups()
                    if key == "direction" and pin is not None and len(stack) == 3:
                        cell.directions[pin] = value
                    elif key == "function" and pin is not None and len(stack) == 3:
                        cell.functions[pin] = value
                    elif key == "clock" and value == "true" and pin is not None and len(stack) == 3:
                        cell.clocks.add(pin)
                    elif key == "next_state" and stack and stack[-1] == "ff":
                        cell.next_state = value
                    elif key in ("clear", "preset") and stack and stack[-1] in ("ff", "latch"):
                        names = re.findall(r"[A-Za-z_]\w*", value)
                        cell.asynchronous.update(names)
                        if key == "preset":
                            cell.presets.update(names)
                    elif key == "clock_gating_integrated_cell":
                        cell.sequential = True
                        cell.gating = True
            for _ in range(text.count("}")):
                if stack:
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind == "pin":
                        pin = None
    return cells


# structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def constant_bits(literal):
    width, value = literal.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if base == 2:
        bits = digits
    elif base == 16:
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else "xxxx" for d in digits)
    else:
        bits = format(int(digits, base), "b")
    width = int(width)
    return [f"'{b}" for b in bits.rjust(width, "0")[-width:]]


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index]

    def take(self, expected=None):
        item = self.items[self.index]
        if expected is not None and item != expected:
            raise ValueError(f"expected {expected!r}, found {item!r} at token {self.index}")
        self.index += 1
        return item

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """bits, most significant first"""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        item = self.take()
        if "'" in item:
            return constant_bits(item)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{item}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{item}[{high}]"]
        if item in module.ranges:
            high, low = module.ranges[item]
            step = -1 if high >= low else 1
            return [f"{item}[{i}]" for i in range(high, low + step, step)]
        return [item]

    def modules(self):
        found = {}
        while self.index < len(self.items):
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                item = self.take()
                if item != ",":
                    module.ports.append(item)
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        item = self.take()
        if item in ("input", "output", "inout", "wire"):
            span = self.range() if self.peek() == "[" else None
            while True:
                name = self.take()
                if span is not None:
                    module.ranges[name] = span
                if item != "wire":
                    module.directions[name] = item
                if self.take() == ";":
                    return
        if item == "assign":
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            self.take(";")
            module.assigns.append((target, source))
            return
        kind = item
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((kind, name, connections))


class Netlist:
    """flat view: nets are integers, cells keep their hierarchical path"""

    def __init__(self, modules, top, library):
        self.modules = modules
        self.library = library
        self.cells = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_nets = {}
        self.constant_nets = {}
        self.hierarchy = {}
        self.count = 0
        bindings = {}
        top_module = modules[top]
        for port in top_module.ports:
            for bit in self.port_bits(top_module, port):
                net = self.new_net()
                bindings[bit] = net
                self.port_nets[bit] = net
                if top_module.directions.get(port) == "input":
                    self.driver[net] = ("port", bit)
        self.elaborate(top_module, "", bindings)

    def new_net(self):
        self.count += 1
        return self.count

    def constant(self, bit):
        if bit not in self.constant_nets:
            net = self.new_net()
            self.constant_nets[bit] = net
            self.driver[net] = ("constant", bit[1])
        return self.constant_nets[bit]

    @staticmethod
    def port_bits(module, port):
        if port in module.ranges:
            high, low = module.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{i}]" for i in range(high, low + step, step)]
        return [port]

    def elaborate(self, module, path, bindings):
        def net_of(bit):
            if bit.startswith("'"):
                return self.constant(bit)
            if bit not in bindings:
                bindings[bit] = self.new_net()
            return bindings[bit]

        for target, source in module.assigns:
            for target_bit, source_bit in zip(target, source):
                self.add_cell(path + "assign", "$buffer", {"A": net_of(source_bit)}, {"X": net_of(target_bit)})
        for kind, name, connections in module.instances:
            full = path + name
            if kind in self.modules:
                self.hierarchy[full] = kind
                child = self.modules[kind]
                child_bindings = {}
                for pin, bits in connections.items():
                    for port_bit, bit in zip(self.port_bits(child, pin), bits):
                        child_bindings[port_bit] = net_of(bit)
                self.elaborate(child, full + "/", child_bindings)
                continue
            inputs = {}
            outputs = {}
            cell = self.library.get(kind)
            for pin, bits in connections.items():
                bare = pin.lstrip("\\")
                if cell is not None:
                    output = cell.directions.get(bare) == "output"
                else:
                    output = bare.startswith("dout")
                for index, bit in enumerate(bits):
                    key = bare if len(bits) == 1 else f"{bare}[{len(bits) - 1 - index}]"
                    (outputs if output else inputs)[key] = net_of(bit)
            self.add_cell(full, kind, inputs, outputs)

    def add_cell(self, name, kind, inputs, outputs):
        index = len(self.cells)
        self.cells.append((name, kind, inputs, outputs))
        for pin, net in outputs.items():
            self.driver[net] = ("cell", index, pin)
        for pin, net in inputs.items():
            self.loads[net].append((index, pin))

    def sequential(self, index):
        name, kind, _, _ = self.cells[index]
        cell = self.library.get(kind)
        return kind == MACRO_CELL or (cell is not None and cell.sequential)

    def gating(self, index):
        cell = self.library.get(self.cells[index][1])
        return cell is not None and cell.gating

    def asynchronous_pins(self, index):
        _, kind, inputs, _ = self.cells[index]
        cell = self.library.get(kind)
        if cell is None:
            return {}
        return {pin: net for pin, net in inputs.items() if pin in cell.asynchronous}

    def preset_only(self, index):
        _, kind, _, _ = self.cells[index]
        cell = self.library.get(kind)
        return cell is not None and bool(cell.asynchronous) and cell.asynchronous <= cell.presets

    def evaluate(self, index, pin, values):
        _, kind, inputs, _ = self.cells[index]
        if kind == "$buffer":
            return values.get("A")
        text = self.library[kind].functions.get(pin)
        if text is None:
            return None
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        free = [n for n in names if values.get(n) is None]
        results = set()
        for choice in itertools.product((0, 1), repeat=len(free)):
            scope = {n: values[n] for n in names if values.get(n) is not None}
            scope.update(zip(free, choice))
            results.add(eval(expression, {}, scope) & 1)
        return results.pop() if len(results) == 1 else None

    def case_values(self, case):
        """constant propagation from the case ports through combinational cells"""
        value = {}
        for bit, constant in case.items():
            if bit in self.port_nets:
                value[self.port_nets[bit]] = constant
        for bit, net in self.constant_nets.items():
            if bit[1] in "01":
                value[net] = int(bit[1])
        for index, (_, kind, _, outputs) in enumerate(self.cells):
            cell = self.library.get(kind)
            if cell is not None and not cell.sequential and not any(
                    pin for pin in cell.directions if cell.directions[pin] == "input"):
                for pin, net in outputs.items():
                    constant = self.evaluate(index, pin, {})
                    if constant is not None:
                        value[net] = constant
        work = deque(value)
        while work:
            net = work.popleft()
            for index, _ in self.loads[net]:
                if self.sequential(index):
                    continue
                _, kind, inputs, outputs = self.cells[index]
                if kind != "$buffer" and kind not in self.library:
                    continue
                known = {pin: value.get(n) for pin, n in inputs.items()}
                for pin, out in outputs.items():
                    if out in value:
                        continue
                    result = self.evaluate(index, pin, known)
                    if result is not None:
                        value[out] = result
                        work.append(out)
        return value

    def sensitive_inputs(self, index, value):
        """input pins through which a change can reach an output under the case values"""
        _, kind, inputs, outputs = self.cells[index]
        if kind == "$buffer" or value is None:
            return list(inputs.items())
        known = {pin: value.get(n) for pin, n in inputs.items()}
        found = []
        for pin, net in inputs.items():
            if known[pin] is not None:
                continue
            others = [p for p in inputs if p != pin and known[p] is None]
            sensitive = False
            for choice in itertools.product((0, 1), repeat=len(others)):
                scope = dict(known, **dict(zip(others, choice)))
                for out in outputs:
                    low = self.evaluate(index, out, dict(scope, **{pin: 0}))
                    high = self.evaluate(index, out, dict(scope, **{pin: 1}))
                    if low is None or high is None or low != high:
                        sensitive = True
                        break
                if sensitive:
                    break
            if sensitive:
                found.append((pin, net))
        return found

    def fan_in(self, nets, value=None):
        """registers, ports and constants that reach the nets through logic alone"""
        seen = set()
        registers = set()
        ports = set()
        work = deque(nets)
        while work:
            net = work.popleft()
            if net in seen or (value is not None and net in value):
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                continue
            if source[0] == "port":
                ports.add(source[1])
            elif source[0] == "cell":
                index = source[1]
                if self.sequential(index):
                    registers.add(index)
                else:
                    work.extend(net for _, net in self.sensitive_inputs(index, value))
        return registers, ports

    def fan_out(self, nets):
        """(cell, pin) of every register input that the nets reach through logic alone"""
        seen = set()
        reached = []
        work = deque(nets)
        while work:
            net = work.popleft()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads[net]:
                if self.sequential(index):
                    reached.append((index, pin))
                else:
                    work.extend(self.cells[index][3].values())
        return reached


def port_names(ports):
    return ", ".join(sorted({re.sub(r"\[\d+\]$", "", port) for port in ports})) or "none"


def describe_source(netlist, net):
    registers, ports = netlist.fan_in([net])
    names = sorted(ports) + sorted(netlist.cells[i][0] for i in registers)
    return ", ".join(names) if names else "constant"


def register_group(netlist, index):
    return re.sub(r"(\[\d+\])?\$.*$", "", netlist.cells[index][0].replace("\\", ""))


def select_registers(netlist, inputs, pin_name):
    """registers that drive a macro pin through buffers alone"""
    found = set()
    for pin, net in inputs.items():
        if pin.split("[")[0] != pin_name:
            continue
        registers, _ = netlist.fan_in([net])
        found |= registers
    return found


def check_macros(netlist, value):
    macros = [i for i, (name, kind, _, _) in enumerate(netlist.cells)
              if kind == MACRO_CELL and MACRO_INSTANCE.match(name)]
    failures = []
    print(f"macro pins: {', '.join(MACRO_PINS)} of {len(macros)} macros")
    for index in macros:
        name, _, inputs, _ = netlist.cells[index]
        nets = [net for pin, net in inputs.items() if pin.split("[")[0] in MACRO_PINS]
        registers, ports = netlist.fan_in(nets)
        selects = select_registers(netlist, inputs, "csb0")
        asynchronous = [r for r in sorted(registers) if netlist.asynchronous_pins(r)]
        allowed = [r for r in asynchronous if r in selects and netlist.preset_only(r)
                   and len(netlist.fan_in([net for pin, net in inputs.items()
                                           if pin.split("[")[0] in MACRO_PINS and pin.split("[")[0] != "csb0"])[0]
                           & {r}) == 0]
        reset_ports = sorted(p for p in ports if p in RESET_PORTS)
        print(f"  {name}: {len(nets)} pin bits, {len(registers)} registers, "
              f"{len(asynchronous)} with an asynchronous clear or set, {len(allowed)} of them a chip select set by it"
              + (f", reset ports {', '.join(reset_ports)}" if reset_ports else ""))
        for register in asynchronous:
            if register in allowed:
                continue
            register_name, kind, _, _ = netlist.cells[register]
            pins = netlist.asynchronous_pins(register)
            reached = sorted({pin.split("[")[0] for pin, net in inputs.items()
                              if pin.split("[")[0] in MACRO_PINS and register in netlist.fan_in([net])[0]})
            sources = "; ".join(f"{pin} from {describe_source(netlist, net)}" for pin, net in sorted(pins.items()))
            failures.append(f"{register_name} ({kind}) reaches {name} {'/'.join(reached)}; {sources}")
        for port in reset_ports:
            failures.append(f"reset port {port} reaches {name} through logic alone")
    return failures


def check_write_inputs(netlist, value):
    """
    The pin registers of a write port must not sample a register that a reset clears
    between edges. Such a clear just before an edge lets select, write enable, address
    and data take old and new values at that edge, and the macro carries out the mixed
    write at the first edge after the reset, which the stopped core clock delays.
    """
    macros = [i for i, (name, kind, _, _) in enumerate(netlist.cells)
              if kind == MACRO_CELL and MACRO_INSTANCE.match(name)]
    failures = []
    print(f"registers one stage before the write port pins ({', '.join(WRITE_PINS)}), test_mode and scan_en at 0")
    for index in macros:
        name, _, inputs, _ = netlist.cells[index]
        selects = select_registers(netlist, inputs, "csb0")
        if selects and all(netlist.preset_only(r) for r in selects):
            print(f"  {name}: the chip select is set as the reset asserts, so no access can be mixed")
            continue
        nets = [net for pin, net in inputs.items() if pin.split("[")[0] in WRITE_PINS]
        pin_registers = netlist.fan_in(nets, value)[0]
        found = defaultdict(set)
        for register in pin_registers:
            data = [net for pin, net in netlist.cells[register][2].items()
                    if pin != "CLK" and pin not in netlist.asynchronous_pins(register)]
            for source in netlist.fan_in(data, value)[0]:
                if netlist.asynchronous_pins(source):
                    found[source].add(register_group(netlist, register).split("/")[-1])
        groups = defaultdict(set)
        for source, reached in found.items():
            groups[register_group(netlist, source)] |= reached
        print(f"  {name}: {len(pin_registers)} pin registers, "
              f"{len(found)} with an asynchronous clear or set before them")
        for group, reached in sorted(groups.items()):
            members = [s for s in found if register_group(netlist, s) == group]
            pins = netlist.asynchronous_pins(members[0])
            sources = "; ".join(f"{pin} from {describe_source(netlist, net)}" for pin, net in sorted(pins.items()))
            width = f"{len(members)} bit" + ("s" if len(members) > 1 else "")
            failures.append(f"{group} ({width}) reaches {name} {', '.join(sorted(reached))}; {sources}")
    return failures


def report_bus(netlist, value):
    prefix = BUS_SLAVE + "/"
    slave = [i for i, cell in enumerate(netlist.cells) if cell[0].startswith(prefix) and netlist.sequential(i)]
    sampled = []
    for index in slave:
        outputs = list(netlist.cells[index][3].values())
        reached = [r for r, _ in netlist.fan_out(outputs) if not netlist.gating(r)]
        if any(not netlist.cells[r][0].startswith(prefix) and not netlist.cells[r][0].startswith("u_irq/")
               for r in reached):
            sampled.append(index)
    kinds = sorted({netlist.cells[i][1] for i in sampled})
    asynchronous = [i for i in sampled if netlist.asynchronous_pins(i)]
    groups = sorted({register_group(netlist, i)[len(prefix):] for i in sampled})
    print(f"register-bus registers that core registers sample: {len(sampled)} ({', '.join(groups)}), "
          f"cells {', '.join(kinds)}")
    print(f"  with an asynchronous clear or set: {len(asynchronous)}")
    for index in asynchronous:
        pins = netlist.asynchronous_pins(index)
        sources = "; ".join(f"{pin} from {describe_source(netlist, net)}" for pin, net in sorted(pins.items()))
        print(f"    {netlist.cells[index][0]}: {sources}")

    structural = set()
    functional = set()
    for index in sampled:
        inputs = [net for pin, net in netlist.cells[index][2].items() if pin != "CLK"]
        structural |= netlist.fan_in(inputs)[1]
        functional |= netlist.fan_in(inputs, value)[1]
    print(f"  ports that reach their inputs through logic: {port_names(structural)}")
    print(f"  the same with test_mode and scan_en at 0: {port_names(functional)}")

    bus = [i for i, cell in enumerate(netlist.cells)
           if cell[0].startswith((prefix, "u_irq/")) and netlist.sequential(i)]
    core = set()
    for index in bus:
        inputs = [net for pin, net in netlist.cells[index][2].items()
                  if pin != "CLK" and pin not in netlist.asynchronous_pins(index)]
        core |= {r for r in netlist.fan_in(inputs, value)[0] if not netlist.cells[r][0].startswith((prefix, "u_irq/"))}
    core_asynchronous = sorted(netlist.cells[i][0] for i in core if netlist.asynchronous_pins(i))
    core_groups = sorted({register_group(netlist, i) for i in core})
    print(f"other registers that the register bus samples: {len(core)} ({', '.join(core_groups)})")
    print(f"  with an asynchronous clear or set: {', '.join(core_asynchronous) or 'none'}")

    port = netlist.port_nets.get("aresetn")
    cleared = sorted({netlist.cells[i][0] for i, pin in netlist.fan_out([port])
                      if pin in netlist.asynchronous_pins(i)})
    print(f"  registers that aresetn clears or sets asynchronously: {', '.join(cleared) or 'none'}")
    return asynchronous


class Logic:
    """truth tables of the library's functions, for constant and sensitivity questions"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.tables = {}
        self.sensitivity = {}

    def table(self, kind, pin):
        key = (kind, pin)
        if key not in self.tables:
            if kind == "$buffer":
                text = "A"
            elif pin == "next_state":
                text = self.netlist.library[kind].next_state
            else:
                text = self.netlist.library[kind].functions.get(pin)
            if text is None:
                self.tables[key] = None
            else:
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                names = tuple(sorted(set(re.findall(r"[A-Za-z_]\w*", expression))))
                code = compile(expression, kind, "eval")
                rows = [eval(code, {}, dict(zip(names, choice))) & 1
                        for choice in itertools.product((0, 1), repeat=len(names))]
                self.tables[key] = (names, rows)
        return self.tables[key]

    def settle(self, kind, pin, known):
        """the output's value when it no longer depends on the unknown inputs, else None"""
        entry = self.table(kind, pin)
        if entry is None:
            return None
        names, rows = entry
        result = None
        for position, choice in enumerate(itertools.product((0, 1), repeat=len(names))):
            if any(known.get(n) not in (None, c) for n, c in zip(names, choice)):
                continue
            if result is None:
                result = rows[position]
            elif rows[position] != result:
                return None
        return result

    def sensitive_pins(self, index, value):
        _, kind, inputs, outputs = self.netlist.cells[index]
        known = tuple(sorted((pin, value[net]) for pin, net in inputs.items() if net in value))
        key = (kind, known)
        if key not in self.sensitivity:
            fixed = dict(known)
            found = set()
            for out in outputs:
                entry = self.table(kind, out)
                if entry is None:
                    found |= set(inputs)
                    continue
                names, rows = entry
                for position, choice in enumerate(itertools.product((0, 1), repeat=len(names))):
                    if any(fixed.get(n) not in (None, c) for n, c in zip(names, choice)):
                        continue
                    for bit, name in enumerate(names):
                        flipped = position ^ (1 << (len(names) - 1 - bit))
                        if choice[bit] == 0 and rows[position] != rows[flipped]:
                            found.add(name)
            self.sensitivity[key] = found
        return [net for pin, net in inputs.items() if pin in self.sensitivity[key]]

    def force(self, value, net, constant):
        """the case values with one more net held at a constant"""
        forced = dict(value)
        forced[net] = constant
        work = deque([net])
        while work:
            for index, _ in self.netlist.loads[work.popleft()]:
                if self.netlist.sequential(index):
                    continue
                _, kind, inputs, outputs = self.netlist.cells[index]
                known = {pin: forced.get(n) for pin, n in inputs.items()}
                for pin, out in outputs.items():
                    if out not in forced:
                        result = self.settle(kind, pin, known)
                        if result is not None:
                            forced[out] = result
                            work.append(out)
        return forced


def clock_pins(netlist, index):
    _, kind, inputs, _ = netlist.cells[index]
    if kind == MACRO_CELL:
        return {pin: net for pin, net in inputs.items() if pin in MACRO_CLOCKS}
    return {pin: net for pin, net in inputs.items() if pin in netlist.library[kind].clocks}


def clock_ports(netlist, logic, index, value, memo):
    """clock ports behind a register's clock pins, through gates, dividers and muxes"""
    start = tuple(sorted(clock_pins(netlist, index).values()))
    if start not in memo:
        ports = set()
        seen = set()
        work = deque(start)
        while work:
            net = work.popleft()
            if net in seen or net in value:
                continue
            seen.add(net)
            source = netlist.driver.get(net)
            if source is None or source[0] == "constant":
                continue
            if source[0] == "port":
                ports.add(source[1])
            elif netlist.sequential(source[1]):
                work.extend(clock_pins(netlist, source[1]).values())
            else:
                work.extend(logic.sensitive_pins(source[1], value))
        memo[start] = frozenset(ports)
    return memo[start]


def reset_sources(netlist, logic, nets, value):
    """reset ports and registers that reach the nets through logic"""
    ports = set()
    registers = set()
    seen = set()
    work = deque(nets)
    while work:
        net = work.popleft()
        if net in seen or net in value:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "constant":
            continue
        if source[0] == "port":
            if source[1] in RESET_PORTS:
                ports.add(source[1])
        elif netlist.sequential(source[1]):
            registers.add(source[1])
        else:
            work.extend(logic.sensitive_pins(source[1], value))
    return ports, registers


def asynchronous_resets(netlist, logic, value):
    """A(S): the reset ports that clear or set each register between edges"""
    found = {}

    def resolve(index, path):
        if index in found:
            return found[index]
        if index in path:
            raise ValueError(f"asynchronous pins of {netlist.cells[index][0]} reach themselves")
        pins = netlist.asynchronous_pins(index)
        ports, registers = reset_sources(netlist, logic, pins.values(), value)
        resets = set(ports)
        for register in registers:
            resets |= resolve(register, path | {index})
        found[index] = frozenset(resets)
        return found[index]

    for index in range(len(netlist.cells)):
        if netlist.sequential(index) and netlist.asynchronous_pins(index):
            resolve(index, frozenset())
    return {index: resets for index, resets in found.items() if resets}


def synchronizer_outputs(netlist, cleared):
    """edge-cleared sync_q register of each reset synchronizer and the resets of its chain"""
    instances = [path for path, kind in netlist.hierarchy.items() if SYNCHRONIZER.match(kind)]
    outputs = {}
    members = {}
    for path in instances:
        inside = [i for i, cell in enumerate(netlist.cells)
                  if cell[0].startswith(path + "/") and netlist.sequential(i)]
        ends = [i for i in inside if re.match(r"sync_q\b", netlist.cells[i][0][len(path) + 1:])]
        if len(ends) != 1:
            raise ValueError(f"{path}: {len(ends)} sync_q registers")
        resets = set()
        for index in inside:
            resets |= cleared.get(index, set())
        outputs[ends[0]] = frozenset(resets)
        members[ends[0]] = set(inside)
    return outputs, members


def edge_cleared(netlist, logic, index, sink_nets, forced):
    """the sink's next value is fixed while the forced output holds"""
    _, kind, inputs, _ = netlist.cells[index]
    if kind == MACRO_CELL:
        selects = [net for pin, net in inputs.items() if pin in ("csb0", "csb1")]
        if selects and all(forced.get(net) == 1 for net in selects):
            return True
    elif netlist.library[kind].next_state:
        known = {pin: forced.get(net) for pin, net in inputs.items()}
        return logic.settle(kind, "next_state", known) is not None
    return all(net in forced for net in sink_nets)


def fan_in_sources(netlist, logic, value, cleared):
    """registers with an asynchronous clear or set, and reset ports, behind each net"""
    memo = {}
    empty = frozenset()

    def sources(start):
        stack = [start]
        open_nets = set()
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            source = netlist.driver.get(net)
            if net in value or source is None or source[0] == "constant":
                memo[net] = empty
            elif source[0] == "port":
                reset = source[1] in RESET_PORTS
                memo[net] = frozenset([-1 - RESET_PORTS.index(source[1])]) if reset else empty
            elif netlist.sequential(source[1]):
                memo[net] = frozenset([source[1]]) if source[1] in cleared else empty
            else:
                nets = logic.sensitive_pins(source[1], value)
                pending = [n for n in nets if n not in memo]
                if pending:
                    if net in open_nets:
                        raise ValueError(f"combinational loop through {netlist.cells[source[1]][0]}")
                    open_nets.add(net)
                    stack.extend(pending)
                    continue
                open_nets.discard(net)
                found = [memo[n] for n in nets if memo[n]]
                memo[net] = found[0] if len(found) == 1 else empty.union(*found)
            stack.pop()
        return memo[start]

    return sources


def check_every_register(netlist, value):
    logic = Logic(netlist)
    sequential = [i for i in range(len(netlist.cells)) if netlist.sequential(i)]
    failures = []

    # clock groups
    memo = {}
    ports_of = {i: clock_ports(netlist, logic, i, value, memo) for i in sequential}
    group_of = {}
    domain_of = {}
    unclocked = []
    for index, ports in ports_of.items():
        groups = {CLOCK_GROUPS.get(p) for p in ports}
        domains = {DOMAIN_RESETS.get(p) for p in ports}
        if len(groups) != 1 or None in groups or len(domains) != 1:
            unclocked.append(index)
            continue
        group_of[index] = groups.pop()
        domain_of[index] = domains.pop()
    for index in unclocked:
        ports = ", ".join(sorted(ports_of[index])) or "no clock port"
        failures.append(f"{netlist.cells[index][0]}: clock from {ports}, in no single clock group")

    # asynchronous clears
    cleared = asynchronous_resets(netlist, logic, value)
    outputs, members = synchronizer_outputs(netlist, cleared)
    print(f"every register, clock-gate enable and macro input, test_mode and scan_en at 0: "
          f"{len(sequential)} sinks, {len(cleared)} registers cleared or set by a reset between edges")
    for reset in RESET_PORTS:
        registers = [i for i, resets in cleared.items() if reset in resets]
        print(f"  {reset} clears or sets {count(registers, 'register')} between edges")

    # sink pins
    sinks = {}
    for index in sequential:
        _, kind, inputs, _ = netlist.cells[index]
        excluded = set(clock_pins(netlist, index)) | set(netlist.asynchronous_pins(index))
        sinks[index] = [net for pin, net in inputs.items() if pin not in excluded]

    # edge clears
    edge = defaultdict(set)
    for output, resets in sorted(outputs.items()):
        net = netlist.cells[output][3].get("Q")
        if net is None or not resets:
            raise ValueError(f"{netlist.cells[output][0]}: no output or no reset behind its chain")
        forced = logic.force(value, net, 0)
        reached = [i for i in sequential if edge_cleared(netlist, logic, i, sinks[i], forced)
                   and not all(n in value for n in sinks[i])]
        for index in reached:
            edge[index] |= resets
        print(f"  {netlist.cells[output][0]} ({', '.join(sorted(resets))}) clears {count(reached, 'sink')} at an edge")

    resets_of = {}
    defaulted = 0
    for index in sequential:
        resets = set(cleared.get(index, ())) | edge[index]
        if not resets and index in domain_of:
            resets = {domain_of[index]}
            defaulted += 1
        resets_of[index] = resets
    print(f"  sinks with no clear, taken as cleared by the reset of their clock: {defaulted}")

    # pairs
    sources = fan_in_sources(netlist, logic, value, cleared)
    found = defaultdict(lambda: (set(), set()))
    crossings = 0
    exempt = 0
    through_edge = 0
    for sink in sequential:
        behind = set()
        for net in sinks[sink]:
            behind |= sources(net)
        for source in behind:
            if source < 0:
                port = RESET_PORTS[-1 - source]
                if port not in resets_of[sink]:
                    found[(f"port {port}", listing_group(netlist, sink), port)][1].add(sink)
                continue
            if source in unclocked or sink in unclocked:
                continue
            if group_of[source] != group_of[sink]:
                crossings += 1
                continue
            if sink in members and source in members[sink]:
                exempt += 1
                continue
            for reset in cleared[source] - resets_of[sink]:
                sources_seen, sinks_seen = found[(listing_group(netlist, source), listing_group(netlist, sink), reset)]
                sources_seen.add(source)
                sinks_seen.add(sink)
            through_edge += bool(cleared[source] & (edge[sink] - set(cleared.get(sink, ()))))
    print(f"  pairs across clock groups, left to the crossing check: {crossings}")
    print(f"  pairs accepted through an edge clear of the sink alone: {through_edge}")
    print(f"  exempt: {exempt} pairs of a synchronizer's sync_q and its own chain, "
          f"which it samples as the edge-cleared copy")

    for (source, sink, reset), (sources_seen, sinks_seen) in sorted(found.items()):
        width = f" ({bits(sources_seen)})" if sources_seen else ""
        failures.append(f"{source}{width} -> {sink} ({bits(sinks_seen)}): {reset}")
    return failures


def bits(members):
    return count(members, "bit")


def count(members, noun):
    return f"{len(members)} {noun}" + ("" if len(members) == 1 else "s")


def listing_group(netlist, index):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*$", "", netlist.cells[index][0].replace("\\", "")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build/synth/grenfell_cdr.v"))
    parser.add_argument("--top", default="grenfell_cdr")
    parser.add_argument("--liberty", default=str(LIBERTY))
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.liberty):
        if not Path(path).is_file():
            print(f"FAIL: {path} not found (run make synth)")
            return 1
    library = read_liberty(arguments.liberty)
    modules = Parser(tokens(Path(arguments.netlist).read_text())).modules()
    if arguments.top not in modules:
        print(f"FAIL: no module {arguments.top} in {arguments.netlist}")
        return 1
    unknown = sorted({kind for module in modules.values() for kind, _, _ in module.instances
                      if kind not in modules and kind not in library and kind != MACRO_CELL})
    if unknown:
        print(f"FAIL: cells missing from the library: {', '.join(unknown)}")
        return 1
    netlist = Netlist(modules, arguments.top, library)
    print(f"{arguments.netlist}: {len(netlist.cells)} cells")

    value = netlist.case_values(FUNCTIONAL_CASE)
    pin_failures = check_macros(netlist, value)
    for failure in pin_failures:
        print(f"  {failure}")
    input_failures = check_write_inputs(netlist, value)
    for failure in input_failures:
        print(f"  {failure}")
    report_bus(netlist, value)
    try:
        register_failures = check_every_register(netlist, value)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    for failure in register_failures:
        print(f"  {failure}")

    verdict = 0
    if pin_failures:
        print(f"FAIL: {len(pin_failures)} registers or reset ports reach macro pins with an asynchronous clear or set")
        verdict = 1
    else:
        print("PASS: every register that reaches a macro's port pins is cleared at a clock edge, or is a chip select set by the reset")
    if input_failures:
        print(f"FAIL: {len(input_failures)} register groups with an asynchronous clear or set feed write port pin "
              f"registers")
        verdict = 1
    else:
        print("PASS: no write port pin register samples a register with an asynchronous clear or set")
    if register_failures:
        print(f"FAIL: {len(register_failures)} register groups feed a register, clock-gate enable or macro input "
              f"that their reset does not clear")
        verdict = 1
    else:
        print("PASS: every register, clock-gate enable and macro input is cleared by each reset that clears "
              "a register it samples")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
