#!/usr/bin/env python3
"""Count the shapes of two GDS files per layer and datatype, in the top cell and over the whole hierarchy."""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    if not path:
        return names
    name = None
    for line in open(path):
        found = re.search(r"<name>([^<]*?)(?: - \d+/\d+)?</name>", line)
        if found:
            name = found.group(1)
        found = re.search(r"<source>(\d+)/(\d+)@", line)
        if found and name:
            names.setdefault((int(found.group(1)), int(found.group(2))), name)
            name = None
    return names


# shapes of the top cell alone, and of every cell placed under it counted once a placement
def count_shapes(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    layers = {index: (info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())}

    own = {}
    for cell in layout.each_cell():
        counts = {}
        for index, key in layers.items():
            size = cell.shapes(index).size()
            if size:
                counts[key] = counts.get(key, 0) + size
        own[cell.cell_index()] = counts

    # children before parents, so each cell's total is known when a parent adds it
    flat = {}
    for cell_index in layout.each_cell_bottom_up():
        totals = dict(own[cell_index])
        for instance in layout.cell(cell_index).each_inst():
            child = flat[instance.cell_index]
            times = instance.size()
            for key, count in child.items():
                totals[key] = totals.get(key, 0) + count * times
        flat[cell_index] = totals

    placements = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placements[name] = placements.get(name, 0) + instance.size()
    return top.name, own[top.cell_index()], flat[top.cell_index()], placements, layout.cells()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("--layer-names", help="KLayout layer properties file, for the layers' names")
    options = parser.parse_args()

    try:
        names = layer_names(options.layer_names)
        base = count_shapes(options.base)
        final = count_shapes(options.final)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"not compared: {error}")
        return 2

    for label, path, (top, own, flat, placements, cells) in (("base", options.base, base), ("final", options.final, final)):
        print(f"{label}: {path}, top cell {top}, {sum(placements.values())} placements in the top cell, {cells} cells, "
              f"{sum(own.values())} shapes in the top cell, {sum(flat.values())} over the hierarchy")
    if base[0] != final[0]:
        print(f"top cells differ: {base[0]} and {final[0]}")

    rows = []
    for key in sorted(set(base[2]) | set(final[2])):
        counts = (base[1].get(key, 0), final[1].get(key, 0), base[2].get(key, 0), final[2].get(key, 0))
        if counts[0] != counts[1] or counts[2] != counts[3]:
            rows.append((key, counts))

    print(f"{len(rows)} of {len(set(base[2]) | set(final[2]))} layers differ")
    if rows:
        header = ("layer", "name", "top base", "top final", "change", "hierarchy base", "hierarchy final", "change")
        table = [header]
        for (layer, datatype), (top_base, top_final, flat_base, flat_final) in rows:
            table.append((f"{layer}/{datatype}", names.get((layer, datatype), ""), str(top_base), str(top_final),
                          f"{top_final - top_base:+d}", str(flat_base), str(flat_final), f"{flat_final - flat_base:+d}"))
        widths = [max(len(row[column]) for row in table) for column in range(len(header))]
        for row in table:
            print("  ".join(value.ljust(width) if column < 2 else value.rjust(width)
                            for column, (value, width) in enumerate(zip(row, widths))).rstrip())

    placed = sorted(name for name in set(base[3]) | set(final[3]) if base[3].get(name, 0) != final[3].get(name, 0))
    print(f"{len(placed)} cells placed in the top cell a different number of times")
    for name in placed:
        before, after = base[3].get(name, 0), final[3].get(name, 0)
        print(f"  {name}: {before} to {after} ({after - before:+d})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
