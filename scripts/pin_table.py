#!/usr/bin/env python3
"""Write the block's pin table into the integration notes from the final DEF:
each port or bus with its edge, layer and positions along the edge."""

import argparse
import re
import sys

import records

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;$")
DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
PIN = re.compile(r"^- (\S+) \+ NET (\S+)(.*)$")
LAYER = re.compile(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PLACED = re.compile(r"^\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) N ;?$")
BUS_BIT = re.compile(r"^(.+)\[(\d+)\]$")
EDGES = ["west", "north", "east", "south"]


def read_pins(path):
    units = die = None
    pins = []
    with open(path) as handle:
        lines = iter(enumerate(handle, 1))
        for number, line in lines:
            text = line.strip()
            if UNITS.match(text):
                units = int(UNITS.match(text).group(1))
            elif DIEAREA.match(text):
                die = [int(value) for value in DIEAREA.match(text).groups()]
            elif text.startswith("PINS "):
                break
        else:
            raise ValueError(f"{path}: no PINS section")
        pin = None
        for number, line in lines:
            text = line.strip()
            if text == "END PINS":
                break
            if PIN.match(text):
                name, net, rest = PIN.match(text).groups()
                words = rest.split()
                pin = {"name": name, "direction": "", "use": "SIGNAL", "shapes": [], "at": None,
                       "special": "SPECIAL" in words}
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
                pins.append(pin)
            elif pin is None:
                raise ValueError(f"{path}, line {number}: not understood: {text}")
            elif text == "+ PORT":
                continue
            elif LAYER.match(text):
                layer, *box = LAYER.match(text).groups()
                pin["shapes"].append((layer, [int(value) for value in box]))
            elif PLACED.match(text):
                pin["at"] = [int(value) for value in PLACED.match(text).groups()[1:]]
            else:
                raise ValueError(f"{path}, line {number}: not understood: {text}")
        else:
            raise ValueError(f"{path}: the PINS section does not end")
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    for pin in pins:
        if pin["at"] is None or not pin["shapes"]:
            raise ValueError(f"{path}: pin {pin['name']} has no placed shape")
    return units, die, pins


def edge_of(box, die):
    x1, y1, x2, y2 = box
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
    except (ValueError, OSError) as error:
        sys.exit(str(error))

    def microns(value):
        return value / units

    groups = {}
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        x, y = pin["at"]
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        box = (x + x1, y + y1, x + x2, y + y2)
        edge = edge_of(box, die)
        if edge is None or len(pin["shapes"]) != 1:
            sys.exit(f"{args.def_file}: pin {pin['name']} is not one shape on a die edge")
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        match = BUS_BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups.setdefault(base, []).append((bit, along, edge, layer, pin["direction"].lower()))

    rows = []
    for base, bits in groups.items():
        edges = {bit[2] for bit in bits}
        layers = {bit[3] for bit in bits}
        directions = {bit[4] for bit in bits}
        if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
            sys.exit(f"{args.def_file}: the bits of {base} lie on several edges, layers or directions")
        positions = sorted(bit[1] for bit in bits)
        numbered = [bit[0] for bit in bits if bit[0] is not None]
        name = f"``{base}[{max(numbered)}:{min(numbered)}]``" if numbered else f"``{base}``"
        if len(bits) > 1:
            low = min(bits, key=lambda bit: bit[1])
            high = max(bits, key=lambda bit: bit[1])
            span = f"{microns(low[1]):.2f} ({base}[{low[0]}]) to {microns(high[1]):.2f} ({base}[{high[0]}])"
        else:
            span = f"{microns(positions[0]):.2f}"
        edge = edges.pop()
        rows.append((EDGES.index(edge), positions[0], [name, directions.pop(), edge, layers.pop(), span]))
    rows.sort(key=lambda row: (row[0], row[1]))
    table = [row[2] for row in rows]
    for pin in supplies:
        layers = sorted({layer for layer, box in pin["shapes"]})
        y = pin["at"][1]
        across = all(box[2] - box[0] > box[3] - box[1] for layer, box in pin["shapes"])
        centres = sorted((y + (box[1] + box[3]) / 2) if across else (pin["at"][0] + (box[0] + box[2]) / 2)
                         for layer, box in pin["shapes"])
        steps = [round(microns(high - low), 3) for low, high in zip(centres, centres[1:])]
        widths = [round(microns(box[3] - box[1] if across else box[2] - box[0]), 3) for layer, box in pin["shapes"]]
        text = f"{len(centres)} {'horizontal' if across else 'vertical'} straps, "
        text += f"{min(widths):g} um wide" if min(widths) == max(widths) else f"{min(widths):g} to {max(widths):g} um wide"
        if steps:
            common = max(set(steps), key=steps.count)
            text += f", {'' if steps.count(common) == len(steps) else 'most '}{common:g} um apart"
        table.append([f"``{pin['name']}``", pin["use"].lower(), "over the die", ", ".join(layers), text])

    width, height = microns(die[2] - die[0]), microns(die[3] - die[1])
    lines = [f"Written by ``make pin-table`` from the final DEF; die {width:.2f} x {height:.2f} um. "
             "Positions are pin centres in um, along the edge from its lower or left end (y on the west and "
             "east edges, x on the north and south edges)."]
    lines += [""] + records.table([[("Port", 1), ("Direction", 1), ("Edge", 1), ("Layer", 1), ("Position (um)", 1)]],
                                  table)
    try:
        records.replace_block(args.doc, "pin table", lines)
    except (ValueError, OSError) as error:
        sys.exit(str(error))
    print(f"wrote {len(table)} rows for {len(pins)} pins into {args.doc}")


if __name__ == "__main__":
    main()
