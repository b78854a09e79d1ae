#!/usr/bin/env python3
"""Finish the block's LEF abstract and hold it to the hand-off's rules: signal pins
on the die edges, the signal layers blocked over the die, supply pins on the supply
layer alone."""

import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
USE = re.compile(r"^\s*USE\s+(\w+)\s*;")
TOLERANCE = 1e-6


def read_abstract(lines):
    """Pins with their use and shapes, obstructions by layer, and the die size."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obstruction = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if SIZE.match(line):
            size = tuple(float(value) for value in SIZE.match(line).groups())
        elif words[0] == "PIN" and len(words) == 2 and pin is None and not in_obstruction:
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
            layer = None
        elif pin is not None and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif words == ["OBS"]:
            in_obstruction = True
            layer = None
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
        elif LAYER.match(line):
            layer = LAYER.match(line).group(1)
        elif RECT.match(line):
            box = tuple(float(value) for value in RECT.match(line).groups())
            if layer is None:
                raise ValueError(f"line {number}: a shape before its layer")
            if pin is not None:
                pins[pin]["shapes"].append((layer, box))
            elif in_obstruction:
                obstructions.setdefault(layer, []).append(box)
        elif pin is not None and USE.match(line):
            pins[pin]["use"] = USE.match(line).group(1)
    if size is None:
        raise ValueError("no SIZE")
    if pin is not None or in_obstruction:
        raise ValueError("the file ends inside a PIN or OBS statement")
    return size, pins, obstructions


def without_layer(lines, dropped):
    """The lines with the obstruction shapes of one layer left out."""
    kept = []
    in_obstruction = False
    dropping = False
    for line in lines:
        words = line.split()
        if words == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
            dropping = False
        elif in_obstruction and LAYER.match(line):
            dropping = LAYER.match(line).group(1) == dropped
        if in_obstruction and dropping:
            continue
        kept.append(line)
    return kept


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    if abs(x1) < TOLERANCE:
        return "west"
    if abs(x2 - width) < TOLERANCE:
        return "east"
    if abs(y1) < TOLERANCE:
        return "south"
    if abs(y2 - height) < TOLERANCE:
        return "north"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signal-layers", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.source) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"{args.source}: {error.strerror}")

    # The supply layer carries only the supply straps, which are pins, so the
    # top may route it between them.
    lines = without_layer(lines, args.supply_layer)
    try:
        (width, height), pins, obstructions = read_abstract(lines)
    except ValueError as error:
        sys.exit(f"{args.source}: not read: {error}")

    results = []

    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    edges = {}
    faults = []
    for name, pin in sorted(signal.items()):
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
        for layer, box in pin["shapes"]:
            edge = edge_of(box, width, height)
            if layer not in args.signal_layers:
                faults.append(f"{name} lies on {layer}")
            elif edge is None:
                faults.append(f"{name} on {layer} at {box} touches no die edge")
            else:
                edges[edge] = edges.get(edge, 0) + 1
    counts = ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items()))
    results.append(("signal pins", faults, f"{len(signal)} on the die edges ({counts})"))

    faults = []
    for layer in args.signal_layers:
        whole = any(x1 <= TOLERANCE and y1 <= TOLERANCE and x2 >= width - TOLERANCE and y2 >= height - TOLERANCE
                    for x1, y1, x2, y2 in obstructions.get(layer, []))
        if not whole:
            faults.append(f"{layer} is not blocked over the whole die")
    if args.supply_layer in obstructions:
        faults.append(f"{args.supply_layer} still has obstructions")
    results.append(("obstructions", faults,
                    f"{', '.join(args.signal_layers)} blocked over {width} x {height} um, {args.supply_layer} open"))

    faults = []
    if not supply:
        faults.append("no supply pin")
    for name, pin in sorted(supply.items()):
        layers = sorted({layer for layer, box in pin["shapes"]})
        if layers != [args.supply_layer]:
            faults.append(f"{name} lies on {', '.join(layers) or 'no layer'}")
    shapes = ", ".join(f"{name} {len(pin['shapes'])}" for name, pin in sorted(supply.items()))
    results.append(("supply pins", faults, f"on {args.supply_layer} alone ({shapes} shapes)"))

    failed = 0
    for item, faults, summary in results:
        if faults:
            failed += 1
            print(f"FAIL {item}: {'; '.join(faults[:10])}")
        else:
            print(f"pass {item}: {summary}")
    print(f"{len(results) - failed} passed, {failed} failed")
    if failed:
        sys.exit(1)

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
