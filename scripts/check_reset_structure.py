#!/usr/bin/env python3
"""Registers that reach a macro's port pins must not mix an access as a reset asserts.

An asynchronous clear or set changes such a register between edges, so the select,
write enable, mask, address and data of one access can settle at different times
while the macro samples them. The one exception is a chip-select register that the
reset sets, which can only cancel the access.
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


class Cell:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.gating = False
        self.asynchronous = set()
        self.presets = set()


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
    return verdict


if __name__ == "__main__":
    sys.exit(main())
