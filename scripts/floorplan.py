#!/usr/bin/env python3
"""Size the core from the synthesized netlist and place the memories."""

import argparse
import json
import math
import re
import sys

# macro arrangement, west to east
NORTH_ROW = ["u_feq0", "u_feq1", "u_feq2"]
SOUTH_ROW = ["u_txref0", "u_echo", "u_feq3"]
BAND_MACRO = "u_txref1"
BAND_BELOW = ["u_txref0", "u_echo"]

WORD = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_lef(paths):
    """Masters with their class, size and the centre of each pin's first shape,
    and the site and grid of the technology."""
    masters = {}
    site = None
    grid = 0.005
    for path in paths:
        block = None
        kind = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1 and block is None:
                block = words
                kind = "CORE"
            elif block and words[0] == "PIN" and len(words) > 1 and pin is None:
                pin = words[1]
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif block and words[0] == "END" and words[1:2] == block[1:2]:
                block = None
            elif block and words[0] == "CLASS":
                kind = words[1]
            elif block and words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
                if block[0] == "MACRO":
                    masters[block[1]] = {"class": kind, "width": width, "height": height, "pins": {}}
                elif kind == "CORE" and site is None:
                    site = (width, height)
            elif pin and words[0] == "RECT" and block[1] in masters:
                x0, y0, x1, y1 = map(float, words[1:5])
                masters[block[1]]["pins"].setdefault(pin, ((x0 + x1) / 2, (y0 + y1) / 2))
            elif words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
    if site is None:
        sys.exit("floorplan: no core site in the LEF files")
    return masters, site, grid


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    """Modules of a structural netlist: their instances and the top's ports."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({WORD})\s*(.*?)\bendmodule\b", text, re.S):
        name = clean(match.group(1))
        body = match.group(2)
        instances = []
        ports = []
        for statement in body.split(";"):
            found = re.match(rf"\s*({WORD})\s+(?:#\s*\(.*?\)\s*)?({WORD})\s*\(", statement, re.S)
            if found and found.group(1) not in KEYWORDS:
                instances.append((clean(found.group(1)), clean(found.group(2))))
        for declaration in re.finditer(rf"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
            direction, _, high, low, names = declaration.groups()
            for port in names.split(","):
                width = abs(int(high) - int(low)) + 1 if high else 1
                ports.append({"name": clean(port), "direction": direction, "width": width})
        modules[name] = {"instances": instances, "ports": ports}
    return modules


def flatten(modules, masters, top):
    """Leaf instances below the top as (hierarchical name, master)."""
    leaves = []
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        if module not in modules:
            sys.exit(f"floorplan: module {module} is not in the netlist")
        for master, name in modules[module]["instances"]:
            if master in modules:
                stack.append((master, f"{prefix}{name}/"))
            elif master in masters:
                leaves.append((f"{prefix}{name}", master))
            else:
                sys.exit(f"floorplan: {master} ({prefix}{name}) is neither a module nor a LEF master")
    return leaves


def snap(value, pitch, up=False):
    steps = value / pitch
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * pitch, 4)


def pin_position(place, size, pin):
    """A macro pin in core coordinates, for the orientations that the floorplan allows."""
    x, y, orient = place
    width, height = size
    px, py = pin
    if orient in ("MY", "R180"):
        px = width - px
    if orient in ("MX", "R180"):
        py = height - py
    return x + px, y + py


def clock_root(sinks, core, band, obstacles, site_width, row_height):
    """The site of a free row in the band whose worst Manhattan distance to the
    sinks is least, with that distance, outside every obstacle box."""
    u = [x + y for x, y in sinks]
    v = [x - y for x, y in sinks]
    best = None
    row = math.ceil((band[0] - core[1]) / row_height - 1e-9)
    while core[1] + (row + 1) * row_height <= band[1] + 1e-9:
        y = round(core[1] + row * row_height, 4)
        row += 1

        # along a row the worst distance is max(x + a, b - x)
        a = max(y - min(u), -y - min(v))
        b = max(max(u) - y, max(v) + y)

        free = [(core[0], core[2])]
        for x0, y0, x1, y1 in obstacles:
            if y0 < y + row_height and y1 > y:
                free = [piece for left, right in free
                        for piece in ((left, min(right, x0)), (max(left, x1), right))
                        if piece[0] <= piece[1]]
        for left, right in free:
            left = core[0] + snap(left - core[0], site_width, up=True)
            right = core[0] + snap(right - core[0], site_width)
            if left > right:
                continue
            x = core[0] + round(((b - a) / 2 - core[0]) / site_width) * site_width
            x = round(min(max(x, left), right), 4)
            candidate = (round(max(x + a, b - x), 3), y, x)
            if best is None or candidate < best:
                best = candidate
    if best is None:
        sys.exit("floorplan: no free row in the band for the clock root")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.48)
    parser.add_argument("--aspect", type=float, default=1.5, help="core width over height")
    parser.add_argument("--largest-core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="core that the outline may not exceed; the utilization then rises")
    parser.add_argument("--highest-utilization", type=float, default=0.485)
    parser.add_argument("--margin", type=float, default=20.0, help="die edge to core, for the supply ring")
    parser.add_argument("--channel", type=float, default=70.0, help="macro row to core edge")
    parser.add_argument("--gap", type=float, default=60.0, help="between macros")
    parser.add_argument("--echo-channel", type=float, default=150.0, help="between the south row and the band macro")
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--macro-grid", type=float, nargs=2, default=[6.9, 0.8],
                        help="pitch and offset of the macro top edges")
    parser.add_argument("--clock-pins", nargs="+", default=["clk0", "clk1"], help="clock pins of the macros")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    masters, (site_width, row_height), grid = read_lef(args.lef)
    modules = read_netlist(args.netlist)
    leaves = flatten(modules, masters, args.top)

    macros = {name: master for name, master in leaves if masters[master]["class"] == "BLOCK"}
    cells = [master for name, master in leaves if masters[master]["class"] != "BLOCK"]
    cell_area = sum(masters[m]["width"] * masters[m]["height"] for m in cells)
    macro_area = sum(masters[m]["width"] * masters[m]["height"] for m in macros.values())

    planned = set(NORTH_ROW + SOUTH_ROW + [BAND_MACRO])
    if set(macros) != planned:
        sys.exit(f"floorplan: macros {sorted(macros)} differ from the plan's {sorted(planned)}")
    sizes = {(masters[m]["width"], masters[m]["height"]) for m in macros.values()}
    if len(sizes) != 1:
        sys.exit("floorplan: the arrangement assumes one macro size")
    macro_width, macro_height = sizes.pop()

    # core outline
    core_area = (cell_area + macro_area) / args.utilization
    core_height = snap(math.sqrt(core_area / args.aspect), row_height, up=True)
    core_width = snap(core_area / core_height, site_width, up=True)
    if args.largest_core and core_width * core_height > args.largest_core[0] * args.largest_core[1]:
        core_width, core_height = args.largest_core
    utilization = (cell_area + macro_area) / (core_width * core_height)
    if round(utilization, 3) > args.highest_utilization:
        sys.exit(f"floorplan: starting utilization {utilization:.2%} on the largest core is above "
                 f"{args.highest_utilization:.1%}")
    margin_x = snap(args.margin, site_width, up=True)
    margin_y = snap(args.margin, row_height, up=True)
    core = [margin_x, margin_y, round(margin_x + core_width, 4), round(margin_y + core_height, 4)]
    die = [0.0, 0.0, round(core[2] + margin_x, 4), round(core[3] + margin_y, 4)]

    # The memories' top edges keep a fixed offset from a 6.9 um grid, at which
    # they routed; other offsets overflowed.
    pitch, offset = args.macro_grid

    def on_macro_grid(y, upward):
        top = y + macro_height
        steps = (top - offset) / pitch
        steps = math.ceil(steps - 1e-9) if upward else math.floor(steps + 1e-9)
        return round(steps * pitch + offset - macro_height, 3)

    # rows aligned east, channels to the core edge, gaps between macros
    places = {}
    x_east = snap(core[2] - args.channel - macro_width, site_width)
    columns = [x_east]
    while len(columns) < 3:
        columns.insert(0, snap(columns[0] - args.gap - macro_width, site_width))
    y_south = on_macro_grid(core[1] + args.channel, upward=True)
    y_north = on_macro_grid(core[3] - args.channel - macro_height, upward=False)
    for name, x in zip(SOUTH_ROW, columns):
        places[name] = (x, y_south, "R0")
    for name, x in zip(NORTH_ROW, columns):
        places[name] = (x, y_north, "MX")
    below = [places[name][0] for name in BAND_BELOW]
    x_band = snap((min(below) + max(below)) / 2, site_width)
    y_band = on_macro_grid(y_south + macro_height + args.echo_channel, upward=True)
    places[BAND_MACRO] = (x_band, y_band, "MX")

    # fit
    west_column = columns[0] - core[0]
    band_top_gap = y_north - (y_band + macro_height)
    problems = []
    if west_column < args.channel:
        problems.append(f"west column {west_column:.1f} um is under the {args.channel} um channel")
    if band_top_gap < args.gap:
        problems.append(f"band macro is {band_top_gap:.1f} um below the north row, under the {args.gap} um gap")
    if problems:
        sys.exit("floorplan: the macros do not fit: " + "; ".join(problems))

    # soft blockages in the gaps between macros of a row, which keep general
    # logic out of their mouths and leave room for buffers
    blockages = []
    for row_y in (y_south, y_north):
        for left, right in zip(columns, columns[1:]):
            blockages.append([round(left + macro_width, 3), row_y, right, round(row_y + macro_height, 3)])

    # Core clock root: the row site in the band between the macro rows from
    # which the farthest memory clock pin is nearest. The clock pins sit at
    # opposite corners of each macro, so the outer ones, not the registers,
    # set the longest trunk. The three root cells need 20 um beside the halo.
    clock_pins = [pin_position(place, (macro_width, macro_height), masters[macros[name]]["pins"][pin])
                  for name, place in sorted(places.items()) for pin in args.clock_pins]
    band = (y_south + macro_height + args.halo, y_north - args.halo)
    keepouts = [(x - args.halo - 20.0, y - args.halo, x + macro_width + args.halo + 20.0, y + macro_height + args.halo)
                for x, y, _ in places.values()]
    reach, root_y, root_x = clock_root(clock_pins, core, band, keepouts, site_width, row_height)
    core_root = [root_x, root_y]

    # sample root in the middle of the west column
    sample_root = [round(core[0] + west_column / 2, 3), round((core[1] + core[3]) / 2, 3)]

    # the clock pins enter above the north-row gap nearest the root
    gaps = [(left + macro_width + right) / 2 for left, right in zip(columns, columns[1:])]
    clock_entry = round(min(gaps, key=lambda x: abs(x - core_root[0])), 3)

    floorplan = {
        "die": die,
        "core": core,
        "site": [site_width, row_height],
        "grid": grid,
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "cells": len(cells),
        "utilization": round(utilization, 4),
        "macro_size": [macro_width, macro_height],
        "macros": {name: {"master": macros[name], "x": x, "y": y, "orient": orient}
                   for name, (x, y, orient) in sorted(places.items())},
        "halo": args.halo,
        "channel": args.channel,
        "gap": args.gap,
        "west_column": round(west_column, 3),
        "soft_blockages": blockages,
        "core_root": core_root,
        "core_root_reach": reach,
        "sample_root": sample_root,
        "clock_entry": clock_entry,
        "ports": modules[args.top]["ports"],
    }
    with open(args.json, "w") as out:
        json.dump(floorplan, out, indent=1)

    with open(args.tcl, "w") as out:
        out.write(f"set die_area {{{' '.join(map(str, die))}}}\n")
        out.write(f"set core_area {{{' '.join(map(str, core))}}}\n")
        out.write(f"set macro_halo {args.halo}\n")
        out.write("set macro_places {\n")
        for name, (x, y, orient) in sorted(places.items()):
            out.write(f"  {{{name} {x} {y} {orient}}}\n")
        out.write("}\n")
        out.write("set soft_blockages {\n")
        for box in blockages:
            out.write(f"  {{{' '.join(map(str, box))}}}\n")
        out.write("}\n")
        out.write(f"set core_root {{{' '.join(map(str, core_root))}}}\n")
        out.write(f"set sample_root {{{' '.join(map(str, sample_root))}}}\n")

    print(f"floorplan: {len(cells)} cells, {cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros, "
          f"core {core_width:.2f} x {core_height:.2f} um, utilization {floorplan['utilization']:.1%}, "
          f"west column {west_column:.1f} um, core clock root at {root_x:.2f} {root_y:.2f} um, "
          f"{reach:.0f} um from the farthest memory clock pin")


if __name__ == "__main__":
    main()
