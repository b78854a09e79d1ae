import argparse
import sys

from eco_def import Def, layer_widths, read_names, split_net, wiring_shapes


def inside(strip, rect):
    return rect[2] <= strip[0] and strip[2] <= rect[4] and rect[3] <= strip[1] and strip[3] <= rect[5]


def held_shapes(shapes):
    """The shapes as the scratch DEF holds them.

    A special rectangle is read as a wire on its centre line, so one of its
    sides must be even. A patch that is odd in both (5 by 45 units) grows by
    5 units on a side that lies within another shape of its net, so that the
    net's metal stays as it was; else it is held as two overlapping
    rectangles 5 units narrower."""
    held = []
    for shape in shapes:
        if shape[0] != "rect" or not ((shape[4] - shape[2]) % 2 and (shape[5] - shape[3]) % 2):
            held.append(shape)
            continue
        _, layer, x1, y1, x2, y2 = shape
        others = [other for other in shapes if other[0] == "rect" and other[1] == layer and other is not shape]
        grown = None
        for strip, result in (((x1 - 5, y1, x1, y2), (x1 - 5, y1, x2, y2)), ((x2, y1, x2 + 5, y2), (x1, y1, x2 + 5, y2)),
                              ((x1, y1 - 5, x2, y1), (x1, y1 - 5, x2, y2)), ((x1, y2, x2, y2 + 5), (x1, y1, x2, y2 + 5))):
            if any(inside(strip, other) for other in others):
                grown = ("rect", layer) + result
                break
        if grown:
            held.append(grown)
        elif x2 - x1 > 5:
            held.extend([("rect", layer, x1, y1, x2 - 5, y2), ("rect", layer, x1 + 5, y1, x2, y2)])
        else:
            held.extend([("rect", layer, x1, y1, x2, y2 - 5), ("rect", layer, x1, y1 + 5, x2, y2)])
    return held


# Every other net becomes a special net that keeps its pins and carries its
# wiring as shapes, which the router can neither reroute nor move.
def special_statement(header, shapes):
    lines = ["    " + " ".join(header)]
    for shape in shapes:
        if shape[0] == "rect":
            _, layer, x1, y1, x2, y2 = shape
            lines.append(f"      + ROUTED + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        else:
            _, layer, via, x, y = shape
            lines.append(f"      + ROUTED {layer} 0 ( {x} {y} ) {via}")
    lines[-1] += " ;"
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--eco-nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--shapes", help="every held net's shapes, one a line, for comparison with the database")
    arguments = parser.parse_args()

    layout = Def(arguments.source)
    widths = layer_widths(arguments.tech_lef)
    routed = {name.replace("\\", "") for name in read_names(arguments.eco_nets)}
    if not routed:
        sys.exit("no ECO nets listed")

    kept = []
    held = []
    shape_lines = []
    found = set()
    for name, lines in layout.statements("NETS"):
        plain = name.replace("\\", "")
        if plain in routed:
            kept.append(lines)
            found.add(plain)
            continue
        header, wiring = split_net(lines)
        try:
            shapes = wiring_shapes(wiring, widths)
        except (ValueError, KeyError, IndexError) as problem:
            sys.exit(f"net {name}: {problem}")
        shapes = held_shapes(shapes)
        held.append(special_statement(header, shapes))
        if arguments.shapes:
            for shape in shapes:
                shape_lines.append(" ".join(str(value) for value in (plain,) + shape))
    missing = sorted(routed - found)
    if missing:
        print(f"{len(missing)} listed nets are not in the DEF: {' '.join(missing[:10])}")
    if not found:
        sys.exit("none of the listed nets is in the DEF")

    special_start, special_end = layout.bounds["SPECIALNETS"]
    nets_start, nets_end = layout.bounds["NETS"]
    special_count = int(layout.lines[special_start].split()[1]) + len(held)
    output = layout.lines[:special_start]
    output.append(f"SPECIALNETS {special_count} ;")
    output.extend(layout.lines[special_start + 1:special_end])
    for lines in held:
        output.extend(lines)
    output.extend(layout.lines[special_end:nets_start])
    output.append(f"NETS {len(kept)} ;")
    for lines in kept:
        output.extend(lines)
    output.extend(layout.lines[nets_end:])
    with open(arguments.out, "w") as target:
        target.write("\n".join(output))
    if arguments.shapes:
        with open(arguments.shapes, "w") as target:
            target.write("\n".join(shape_lines) + "\n")
    print(f"{arguments.out}: {len(kept)} nets to route, {len(held)} held as special wiring")


if __name__ == "__main__":
    main()
