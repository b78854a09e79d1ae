#!/usr/bin/env python3
"""Hold a placed or routed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

# port sides of the plan
SIDES = [
    ("W", ["adc_data*", "dac_data*", "dac_strobe", "afe_clk"]),
    ("E", ["fft_*", "rxs_*", "map_*", "ifft_*", "eq_*"]),
    ("N", ["*"]),
]
UPRIGHT = {"N": "R0", "FS": "MX"}
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df\w+_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df\w+_\d+$")
# a lockup latch between two domains of a chain
LOCKUP = re.compile(r"__dlxtn_")
NOT_LOGIC = re.compile(r"__(tapvpwrvgnd|fill|decap|fakediode)")


def read_lef(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) > 1:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return sizes


# routing layers from the bottom up, and the layers of each fixed via
def read_technology(paths):
    routing = []
    vias = {}
    for path in paths:
        block = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if block is None and words[0] in ("LAYER", "VIA", "MACRO", "VIARULE") and len(words) > 1 and ";" not in words:
                block = (words[0], words[1])
                if words[0] == "VIA":
                    vias[words[1]] = set()
            elif block and words[0] == "END" and words[1:2] == [block[1]]:
                block = None
            elif block and block[0] == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
                routing.append(block[1])
            elif block and block[0] == "VIA" and words[0] == "LAYER" and len(words) > 1:
                vias[block[1]].add(words[1])
    return routing, vias


def unescape(name):
    return name.replace("\\", "")


# words after a point or a rectangle that are no via
WIRE_WORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "SHAPE", "STYLE",
              "USE", "SOURCE", "WEIGHT", "PROPERTY", "TAPER", "TAPERRULE", "NONDEFAULTRULE", "ORIGINAL", "PATTERN"}


# layers of the wires and names of the vias in the routing of one net
def wiring(body):
    start = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", body)
    if not start:
        return set(), set()
    routes = body[start.start():]
    layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW) (\S+)", routes))
    vias = {word for word in re.findall(r"\) ([A-Za-z_]\w*)", routes) if word not in WIRE_WORDS}
    return layers, vias


def read_def(path):
    text = open(path).read()
    problems = []
    layout = {"problems": problems}

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not units or not die:
        problems.append("no UNITS or DIEAREA")
        return layout
    if not re.search(r"^END DESIGN", text, re.M):
        problems.append("no END DESIGN, so the file is cut short")
    units = float(units.group(1))
    layout["die"] = [float(v) / units for v in die.groups()]
    layout["rows"] = [(float(x) / units, float(y) / units, int(n), float(step) / units)
                      for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
    if not layout["rows"]:
        problems.append("no rows")

    def section(name, required=True):
        found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
        if not found:
            if required:
                problems.append(f"no {name} section")
            return []
        entries = [entry for entry in found.group(2).split(";") if re.match(r"\s*- ", entry)]
        if len(entries) != int(found.group(1)):
            problems.append(f"{name} lists {found.group(1)} entries, {len(entries)} read")
        return entries

    vias = {}
    for entry in section("VIAS", required=False):
        found = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", found.group(2))
        vias[found.group(1)] = set(rule.groups()) if rule else set(re.findall(r"(?:RECT|POLYGON) (\S+)", found.group(2)))
    layout["vias"] = vias

    components = {}
    for entry in section("COMPONENTS"):
        found = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not found:
            problems.append(f"component entry not read: {entry.strip()[:60]}")
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "place": (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)) if place else None,
        }
    layout["components"] = components

    pins = {}
    for entry in section("PINS"):
        found = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not found:
            problems.append(f"pin entry not read: {entry.strip()[:60]}")
            continue
        layer = re.search(r"\+ LAYER (\S+)", found.group(3))
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", found.group(3))
        pins[unescape(found.group(1))] = {
            "special": "+ SPECIAL" in found.group(3) or "USE POWER" in found.group(3) or "USE GROUND" in found.group(3),
            "layer": layer.group(1) if layer else None,
            "place": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
        }
    layout["pins"] = pins

    nets = {}
    for entry in section("NETS"):
        found = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        body = found.group(2)
        connections = [(unescape(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])]
        layers, used_vias = wiring(body)
        nets[unescape(found.group(1))] = {"connections": connections, "layers": layers, "vias": used_vias}
    layout["nets"] = nets

    special = {}
    for entry in section("SPECIALNETS", required=False):
        found = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        use = re.search(r"\+ USE (\S+)", found.group(2))
        layers, used_vias = wiring(found.group(2))
        special[unescape(found.group(1))] = {"use": use.group(1) if use else "SIGNAL", "layers": layers,
                                             "vias": used_vias}
    layout["special"] = special
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed layout")
    parser.add_argument("--routed", action="store_true", help="the layout is routed: check its wiring too")
    parser.add_argument("--floorplan-def", required=True, help="layout at the floorplan, for the utilization")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.48)
    parser.add_argument("--highest-utilization", type=float, default=0.485)
    parser.add_argument("--channel", type=float, default=70.0)
    parser.add_argument("--gap", type=float, default=60.0)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--signal-layers", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--scan-exempt", nargs="*", default=[], help="registers on raw clocks")
    args = parser.parse_args()

    sizes = read_lef(args.lef)
    routing_layers, technology_vias = read_technology(args.lef)
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAIL {text}")

    def finish():
        print("check-floorplan: " + ("FAIL" if faults else "PASS"))
        sys.exit(1 if faults else 0)

    def load(path):
        layout = read_def(path)
        for problem in layout["problems"]:
            fault(f"{path} not read: {problem}")
        unknown = sorted({c["master"] for c in layout.get("components", {}).values()} - set(sizes))
        if unknown:
            fault(f"{path} not read: no LEF size for {', '.join(unknown[:4])}")
        if layout["problems"] or unknown:
            finish()
        return layout

    def core_of(layout):
        rows = layout["rows"]
        core = [min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + sizes["unithd"][1]]
        return core, (core[2] - core[0]) * (core[3] - core[1])

    def cell_area(layout):
        return sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout["components"].values()
                   if not NOT_LOGIC.search(c["master"]))

    # utilization at the floorplan
    floorplan = load(args.floorplan_def)
    core, core_area = core_of(floorplan)
    utilization = cell_area(floorplan) / core_area
    print(f"utilization at the floorplan {utilization:.2%} (from {args.utilization:.1%} to {args.highest_utilization:.1%})")
    if not args.utilization <= round(utilization, 3) <= args.highest_utilization:
        fault(f"utilization {utilization:.2%} is off the target")

    # placed or routed layout
    layout = load(args.layout)
    die, components, pins, nets = layout["die"], layout["components"], layout["pins"], layout["nets"]
    layout_core = core_of(layout)[0]
    if layout_core != core:
        fault(f"core {layout_core} differs from the floorplan's {core}")
    # the sign-off's utilisation_pct: cells, taps and macros over the core
    if args.routed:
        taps = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout["components"].values()
                   if "__tapvpwrvgnd" in c["master"])
        print(f"routed utilisation {(cell_area(layout) + taps) / core_area:.2%} (cells, taps and macros over the core)")
    macros = {}
    for name, c in components.items():
        width, height = sizes[c["master"]]
        if width > 100 and height > 100:
            if c["place"] is None:
                fault(f"macro {name} is not placed")
                continue
            x, y, orientation = c["place"]
            macros[name] = (x, y, x + width, y + height, orientation)
    print(f"{len(macros)} macros, {len(components) - len(macros)} cells")
    if not macros:
        fault("no macro found")

    # macro orientation, channels and gaps
    for name, (x0, y0, x1, y1, orientation) in sorted(macros.items()):
        if orientation not in UPRIGHT:
            fault(f"macro {name} is placed {orientation}; the floorplan allows R0 (N) and MX (FS) only")
        channel = min(x0 - core[0], y0 - core[1], core[2] - x1, core[3] - y1)
        if channel < args.channel - 0.005:
            fault(f"macro {name} is {channel:.2f} um from the core edge, under {args.channel} um")
    names = sorted(macros)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            ax0, ay0, ax1, ay1, _ = macros[a]
            bx0, by0, bx1, by1, _ = macros[b]
            gap = max(bx0 - ax1, ax0 - bx1, by0 - ay1, ay0 - by1)
            if gap < args.gap - 0.005:
                fault(f"macros {a} and {b} are {gap:.2f} um apart, under {args.gap} um")

    # keep-outs: no cell inside a macro's halo
    intruders = 0
    for name, c in components.items():
        if name in macros or c["place"] is None:
            continue
        x, y, _ = c["place"]
        width, height = sizes[c["master"]]
        for x0, y0, x1, y1, _ in macros.values():
            if x < x1 + args.halo and x + width > x0 - args.halo and y < y1 + args.halo and y + height > y0 - args.halo:
                intruders += 1
                break
    if intruders:
        fault(f"{intruders} cells lie inside a macro halo of {args.halo} um")

    # pin sides and layers
    wrong = []
    for name, pin in sorted(pins.items()):
        if pin["special"]:
            continue
        if pin["place"] is None:
            fault(f"pin {name} is not placed")
            continue
        x, y = pin["place"]
        side = min((x - die[0], "W"), (die[2] - x, "E"), (y - die[1], "S"), (die[3] - y, "N"))[1]
        base = name.split("[")[0]
        wanted = next(s for s, patterns in SIDES if any(fnmatch.fnmatchcase(base, p) for p in patterns))
        if side != wanted:
            wrong.append(f"{name} on {side}, not {wanted}")
        if pin["layer"] not in args.signal_layers:
            fault(f"pin {name} is on {pin['layer']}")
    if wrong:
        fault(f"{len(wrong)} pins on the wrong side: {', '.join(wrong[:8])}")
    signal_pins = sum(not p["special"] for p in pins.values())
    print(f"{signal_pins} signal pins checked for side and layer")
    if not signal_pins:
        fault("no signal pin found")

    # routing layers
    expected = [f"met{i}" for i in range(1, 5)]
    if args.signal_layers != expected or args.supply_layer != "met5":
        fault(f"flow routes signals on {args.signal_layers} and supply on {args.supply_layer}")
    special_layers = set().union(*(net["layers"] for net in layout["special"].values()))
    if args.supply_layer not in special_layers:
        fault(f"no supply strap on {args.supply_layer}")
    if args.routed:
        # a via counts with both of its metals, so a via up to met5 is a
        # wire on met5 too
        vias = {**technology_vias, **layout["vias"]}
        top = routing_layers.index(args.signal_layers[-1])
        pin_access = set(routing_layers[:routing_layers.index(args.signal_layers[0])])
        allowed = set(args.signal_layers) | pin_access
        routed = 0
        above = {}
        below = 0
        unknown = set()
        signal_nets = dict(nets)
        signal_nets.update({name: net for name, net in layout["special"].items()
                            if net["use"] not in ("POWER", "GROUND")})
        for name, net in signal_nets.items():
            unknown |= net["vias"] - set(vias)
            unknown |= net["layers"] - set(routing_layers)
            metals = net["layers"] | set().union(*(vias.get(via, set()) for via in net["vias"]))
            metals &= set(routing_layers)
            if metals:
                routed += 1
            for layer in metals - allowed:
                above.setdefault(layer, []).append(name)
            below += bool(metals & pin_access)
        print(f"{routed} of {len(signal_nets)} signal nets routed; {below} reach "
              f"{', '.join(sorted(pin_access))} for pin access")
        if unknown:
            fault(f"routing not read: unknown layers or vias {', '.join(sorted(unknown)[:6])}")
        if not routed:
            fault("no routed signal net, so the layout is not routed")
        for layer, wired in sorted(above.items()):
            position = "above" if routing_layers.index(layer) > top else "outside"
            count = "1 signal net" if len(wired) == 1 else f"{len(wired)} signal nets"
            fault(f"{layer} carries {count}, {position} {args.signal_layers[-1]}, such as {sorted(wired)[0]}")
    else:
        signal_on_supply = [n for n, net in nets.items() if args.supply_layer in net["layers"]]
        if signal_on_supply:
            fault(f"{len(signal_on_supply)} signal nets use {args.supply_layer}, such as {signal_on_supply[0]}")

    # scan: every register behind a test mux swapped
    plain = [n for n, c in components.items() if PLAIN_FLOP.match(c["master"])
             and not any(fnmatch.fnmatchcase(n, p) for p in args.scan_exempt)]
    scan = [n for n, c in components.items() if SCAN_FLOP.match(c["master"])]
    print(f"{len(scan)} scan registers, {len(plain)} plain registers outside the exempt ones")
    if plain:
        fault(f"{len(plain)} registers are not swapped for scan, such as {sorted(plain)[:4]}")

    # chains, once stitched: from each scan output back to a scan input,
    # through buffers, every scan register once
    driver_of = {}
    net_at = {}
    for name, net in nets.items():
        for instance, pin in net["connections"]:
            net_at[(instance, pin)] = name
            if instance == "PIN" or pin in ("Q", "Q_N", "X", "Y", "LO", "HI"):
                driver_of[name] = (instance, pin)

    def origin(net):
        for _ in range(64):
            found = driver_of.get(net)
            if found is None or found[0] == "PIN" or found[1] not in ("X", "Y"):
                return found
            net = net_at.get((found[0], "A"))
        return None

    outputs = sorted(n for n in pins if n.startswith("scan_out"))
    heads = {n: origin(n) for n in outputs}
    if all(h and h[1] in ("LO", "HI") for h in heads.values()):
        print(f"chains not stitched yet: {len(outputs)} scan outputs tied")
    else:
        seen = set()
        for port, head in heads.items():
            length = 0
            while head and head[0] != "PIN" and head[0] in components and head[0] not in seen:
                seen.add(head[0])
                if LOCKUP.search(components[head[0]]["master"]):
                    head = origin(net_at.get((head[0], "D")))
                    continue
                length += 1
                head = origin(net_at.get((head[0], "SCD")))
            if not head or head[0] != "PIN":
                fault(f"chain of {port} does not start at a scan input")
            print(f"chain {port}: {length} registers")
        missing = set(scan) - seen
        if missing:
            fault(f"{len(missing)} scan registers are in no chain, such as {sorted(missing)[:4]}")

    finish()


if __name__ == "__main__":
    main()
