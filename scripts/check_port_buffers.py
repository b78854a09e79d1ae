#!/usr/bin/env python3
"""Hold every input pin of the named ports to buffers beside the pin in a placed or routed DEF."""

import argparse
import math
import re
import sys

BUFFERS = r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+"


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def turned(box, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    if orient in ("S", "FN"):
        corners = [(-x, y if orient == "FN" else -y) for x, y in corners]
    elif orient == "FS":
        corners = [(x, -y) for x, y in corners]
    elif orient in ("E", "W", "FE", "FW"):
        sign = {"E": (1, -1), "W": (-1, 1), "FE": (1, 1), "FW": (-1, -1)}[orient]
        corners = [(sign[0] * y, sign[1] * x) for x, y in corners]
    xs, ys = zip(*corners)
    return min(xs), min(ys), max(xs), max(ys)


def gap(a, b):
    dx = max(0.0, a[0] - b[2], b[0] - a[2])
    dy = max(0.0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    end = text.find("\nEND %s" % name)
    if not start or end < 0:
        raise ValueError("no %s section" % name)
    return text[start.end():end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the cells' sizes")
    parser.add_argument("--ports", required=True, help="regular expression for the port names")
    parser.add_argument("--limit", type=float, default=20.0, help="largest gap in um from pin shape to buffer outline")
    parser.add_argument("--buffers", default=BUFFERS, help="regular expression for buffer masters")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            text = handle.read()
        if not re.search(r"^END DESIGN", text, re.M):
            raise ValueError("no END DESIGN")
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        pins = section(text, "PINS")
        components = section(text, "COMPONENTS")
        nets = section(text, "NETS")
    except (OSError, ValueError, AttributeError) as problem:
        print("%s not read: %s" % (args.def_file, problem))
        return 1
    sizes = read_sizes(args.lef)

    ports = {}
    for entry in pins.split(";\n"):
        head = re.search(r"- (\S+) \+ NET (\S+) .*?\+ DIRECTION (\S+)", entry, re.S)
        if not head or head.group(3) != "INPUT" or not re.fullmatch(args.ports, head.group(1)):
            continue
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not place:
            ports[head.group(1)] = (head.group(2), None)
            continue
        box = turned([int(v) for v in shape.groups()], place.group(3))
        x, y = int(place.group(1)), int(place.group(2))
        ports[head.group(1)] = (head.group(2), (
            (box[0] + x) / units, (box[1] + y) / units, (box[2] + x) / units, (box[3] + y) / units))
    if not ports:
        print("no input pin matches %s" % args.ports)
        return 1

    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        cells[name] = (master, place and (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)))

    wanted = {net: port for port, (net, _) in ports.items()}
    loads = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
        if match.group(1) in wanted:
            connections = re.split(r"\+ (?:ROUTED|USE|FIXED|COVER|SOURCE)", match.group(2))[0]
            loads[wanted[match.group(1)]] = [inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", connections)
                                             if inst != "PIN"]

    failed = []
    for port in sorted(ports, key=lambda name: [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", name)]):
        net, pin_box = ports[port]
        problems = []
        reached = []
        for inst in loads.get(port, []):
            master, place = cells.get(inst, ("?", None))
            short = master.replace("sky130_fd_sc_hd__", "")
            if not re.fullmatch(args.buffers, master):
                problems.append("%s (%s) is no buffer" % (inst, short))
            if place is None or pin_box is None or master not in sizes:
                problems.append("%s (%s) not placed or of unknown size" % (inst, short))
                continue
            width, height = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (place[0], place[1], place[0] + width, place[1] + height)
            distance = gap(pin_box, box)
            reached.append("%s (%s) %.2f um" % (inst, short, distance))
            if distance > args.limit:
                problems.append("%s (%s) lies %.2f um from the pin" % (inst, short, distance))
        if not loads.get(port):
            problems.append("net %s drives no cell" % net)
        if problems:
            failed.append(port)
            print("%s: FAIL, %s" % (port, "; ".join(problems)))
        else:
            print("%s: %s" % (port, ", ".join(reached)))

    if failed:
        print("port buffers: %d of %d pins fail (%s), limit %.1f um" % (len(failed), len(ports), " ".join(failed), args.limit))
        return 1
    print("port buffers: all %d pins drive only buffers within %.1f um" % (len(ports), args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
