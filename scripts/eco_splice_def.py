import argparse
import sys

from eco_def import Def, read_names


def placement(lines):
    """Master, location and orientation of a component statement."""
    words = " ".join(lines).split()
    master = words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "LOCKED", "FIRM") and words[index + 1] == "(":
            return master, words[index + 2], words[index + 3], words[index + 5]
        if word == "UNPLACED":
            return master, None, None, None
    return master, None, None, None


def connections(lines):
    words = " ".join(lines).split()
    pins = set()
    for index, word in enumerate(words):
        if word == "+":
            break
        if word == "(":
            pins.add((words[index + 1], words[index + 2]))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--eco-nets", required=True)
    parser.add_argument("--fill", nargs="+", required=True, help="fill masters")
    parser.add_argument("--diode", required=True, help="the antenna diode's master")
    parser.add_argument("--out", required=True)
    parser.add_argument("--diodes", required=True, help="list of the diodes added")
    arguments = parser.parse_args()

    placed = Def(arguments.placed)
    routed = Def(arguments.routed)
    listed = {name.replace("\\", "") for name in read_names(arguments.eco_nets)}
    problems = []

    # Every cell must stand where it stood, and one may be missing from the
    # scratch DEF only if it is fill, which the scratch session gave up.
    placed_cells = dict(placed.statements("COMPONENTS"))
    routed_cells = dict(routed.statements("COMPONENTS"))
    diodes = []
    for name, lines in routed_cells.items():
        if name not in placed_cells:
            master = placement(lines)[0]
            if master != arguments.diode:
                problems.append(f"cell {name} ({master}) was added by the scratch session")
            diodes.append((name, lines))
        elif placement(lines) != placement(placed_cells[name]):
            problems.append(f"cell {name} moved: {placement(placed_cells[name])} to {placement(lines)}")
    for name, lines in placed_cells.items():
        if name not in routed_cells and placement(lines)[0] not in arguments.fill:
            problems.append(f"cell {name} is missing from the scratch DEF")

    # the ECO's nets take their pins and wiring from the scratch DEF
    placed_nets = dict(placed.statements("NETS"))
    routed_nets = dict(routed.statements("NETS"))
    diode_names = {name for name, _ in diodes}
    for name, lines in routed_nets.items():
        if name not in placed_nets:
            problems.append(f"net {name} was added by the scratch session")
            continue
        if name.replace("\\", "") not in listed:
            problems.append(f"net {name} was routed but is not an ECO net")
        gained = connections(lines) - connections(placed_nets[name])
        lost = connections(placed_nets[name]) - connections(lines)
        if lost or any(instance not in diode_names for instance, _ in gained):
            problems.append(f"net {name} changed pins: gained {sorted(gained)}, lost {sorted(lost)}")
    if problems:
        sys.exit("\n".join(problems[:40]) + f"\n{len(problems)} problems, nothing spliced")

    start, end = placed.bounds["COMPONENTS"]
    nets_start, nets_end = placed.bounds["NETS"]
    output = placed.lines[:start]
    output.append(f"COMPONENTS {len(placed_cells) + len(diodes)} ;")
    output.extend(placed.lines[start + 1:end])
    # diodes enter as placed cells, whatever status the scratch session gave them
    for name, lines in diodes:
        output.extend(line.replace("+ FIXED", "+ PLACED") for line in lines)
    output.extend(placed.lines[end:nets_start + 1])
    spliced = 0
    for name, lines in placed.statements("NETS"):
        if name in routed_nets:
            output.extend(routed_nets[name])
            spliced += 1
        else:
            output.extend(lines)
    output.extend(placed.lines[nets_end:])
    with open(arguments.out, "w") as target:
        target.write("\n".join(output))
    with open(arguments.diodes, "w") as target:
        for name, lines in diodes:
            master, x, y, orient = placement(lines)
            target.write(f"{name} {master} {x} {y} {orient}\n")
    print(f"{arguments.out}: {spliced} nets spliced, {len(diodes)} diodes added")


if __name__ == "__main__":
    main()
