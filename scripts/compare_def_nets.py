#!/usr/bin/env python3
"""Compare the wiring of two DEFs net by net, and their supply wiring shape by shape."""

import argparse
import sys
from collections import Counter

WIRING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
# clauses that belong to the path they follow
PATH_CLAUSES = {"SHAPE", "STYLE", "MASK"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unread(Exception):
    pass


def via_layers(paths):
    vias = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if name is None and words[0] == "VIA" and len(words) > 1:
                name = words[1]
                vias[name] = []
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
            elif name and words[0] == "LAYER" and len(words) > 1:
                vias[name].append(words[1].rstrip(";"))
    return vias


def layer_after(vias, via, layer):
    layers = vias.get(via)
    if not layers:
        raise Unread(f"via {via}: its layers are unknown, and the path goes on after it")
    # a via's routing layers are its first and last
    ends = [layers[0], layers[-1]]
    if layer not in ends:
        raise Unread(f"via {via} does not touch layer {layer}")
    return ends[1] if layer == ends[0] else ends[0]


def read_point(tokens, index, last):
    if tokens[index] != "(":
        raise Unread(f"point expected at '{tokens[index]}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise Unread(f"point of {len(values)} values")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = None
    if len(values) == 3:
        extension = last[2] if values[2] == "*" else int(values[2])
    return (x, y, extension), end + 1


# one path of a wiring statement as a list of elements, each a hashable tuple
def path_elements(tokens, special, vias):
    layer = tokens[0]
    index = 1
    width = None
    if special and index < len(tokens) and tokens[index].lstrip("-").isdigit():
        width = int(tokens[index])
        index += 1
    shape = style = mask = taper = None
    elements = []
    point = None
    joined = False
    while index < len(tokens):
        word = tokens[index]
        if word == "(":
            new_point, index = read_point(tokens, index, point or (0, 0, None))
            if point is not None and joined:
                ends = sorted([new_point, point], key=lambda p: (p[0], p[1], -1 if p[2] is None else p[2]))
                elements.append(("wire", layer, width, shape, style, taper, mask, ends[0], ends[1]))
                mask = None
            point = new_point
            joined = True
        elif word == "VIRTUAL":
            point, index = read_point(tokens, index + 1, point or (0, 0, None))
            joined = True
        elif word == "RECT":
            corners, index = read_rect(tokens, index + 1)
            if point is None:
                raise Unread("RECT before any point")
            elements.append(("patch", layer, point[0], point[1]) + corners + (mask,))
            mask = None
        elif word == "MASK":
            mask = tokens[index + 1]
            index += 2
        elif word == "STYLE":
            style = tokens[index + 1]
            index += 2
        elif word == "SHAPE":
            shape = tokens[index + 1]
            index += 2
        elif word == "TAPER":
            taper = "TAPER"
            index += 1
        elif word == "TAPERRULE":
            taper = tokens[index + 1]
            index += 2
        else:
            if point is None:
                raise Unread(f"via {word} before any point")
            orient = None
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            elements.append(("via", word, orient, point[0], point[1], shape, mask))
            mask = None
            if index < len(tokens):
                layer = layer_after(vias, word, layer)
            joined = True
            continue
    if not elements:
        if point is None:
            raise Unread(f"empty path on {layer}")
        elements.append(("point", layer, width, shape, point))
    return elements


def read_rect(tokens, index):
    if tokens[index] != "(" or tokens[index + 5] != ")":
        raise Unread("rectangle expected")
    return tuple(int(value) for value in tokens[index + 1:index + 5]), index + 6


def read_rect_points(tokens, index):
    first, index = read_point(tokens, index, (0, 0, None))
    second, index = read_point(tokens, index, first)
    return first[:2] + second[:2], index


# the wiring of one special-net shape given with + RECT, + POLYGON or + VIA
def special_shape(keyword, words, shape):
    if keyword == "RECT":
        corners, _ = read_rect_points(words, 1)
        return [("rect", words[0], shape) + corners]
    if keyword == "POLYGON":
        points = []
        index = 1
        point = (0, 0, None)
        while index < len(words) and words[index] == "(":
            point, index = read_point(words, index, point)
            points.append(point[:2])
        return [("polygon", words[0], shape, tuple(points))]
    via = words[0]
    index = 1
    orient = None
    if index < len(words) and words[index] in ORIENTS:
        orient = words[index]
        index += 1
    placed = []
    point = (0, 0, None)
    while index < len(words) and words[index] == "(":
        point, index = read_point(words, index, point)
        placed.append(("via", via, orient, point[0], point[1], shape, None))
    return placed


# connections and wiring of one statement of NETS or SPECIALNETS
def parse_statement(tokens, special, vias):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unread(f"statement starts with '{' '.join(tokens[:2])}'")
    name = tokens[1]
    connections = set()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.add(tuple(word for word in tokens[index + 1:end] if word not in ("+", "SYNTHESIZED")))
        index = end + 1
    clauses = []
    current = None
    for word in tokens[index:]:
        if word == "+":
            current = []
            clauses.append(current)
        elif current is None:
            raise Unread(f"net {name}: '{word}' outside any clause")
        else:
            current.append(word)
    elements = Counter()
    attributes = {}
    wiring = None
    shape = None
    paths = []
    for clause in clauses:
        if not clause:
            raise Unread(f"net {name}: empty clause")
        keyword = clause[0]
        if keyword in WIRING_STARTS:
            wiring = keyword
            paths.append([wiring, []])
            words = clause[2:] if keyword == "SHIELD" else clause[1:]
        elif wiring and keyword in PATH_CLAUSES:
            # special wiring gives + SHAPE and + STYLE after a path's layer and width
            words = clause
        elif special and keyword == "SHAPE":
            wiring = None
            shape = clause[1]
            continue
        elif special and keyword in ("RECT", "POLYGON", "VIA"):
            wiring = None
            elements.update(special_shape(keyword, clause[1:], shape))
            shape = None
            continue
        else:
            wiring = None
            attributes[keyword] = tuple(clause[1:])
            continue
        for word in words:
            if word == "NEW":
                paths.append([wiring, []])
            else:
                paths[-1][1].append(word)
    for status, words in paths:
        if not words:
            raise Unread(f"net {name}: empty path")
        elements.update((status,) + element for element in path_elements(words, special, vias))
    # a shape drawn twice counts twice
    return name, connections, frozenset(elements.items()), attributes


def tokens_of(line):
    words = line.split()
    if any(word.endswith(";") and word != ";" for word in words):
        split = []
        for word in words:
            if word.endswith(";") and word != ";":
                split.extend([word[:-1], ";"])
            else:
                split.append(word)
        return split
    return words


# NETS and SPECIALNETS of one DEF, read line by line
def read_def(path, vias):
    sections = {}
    section = None
    declared = {}
    statement = []
    statement_line = 0
    ended = False
    vias = dict(vias)
    via_name = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = tokens_of(line)
            if not words:
                continue
            if section is None:
                if words[0] in ("NETS", "SPECIALNETS") and len(words) >= 2:
                    section = words[0]
                    if section in sections:
                        raise Unread(f"{path}:{number}: second {section} section")
                    try:
                        declared[section] = int(words[1])
                    except ValueError:
                        raise Unread(f"{path}:{number}: {section} without a count")
                    sections[section] = {}
                elif words[0] == "VIAS":
                    section = "VIAS"
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
                continue
            if section == "VIAS":
                if words[:2] == ["END", "VIAS"]:
                    section = None
                elif words[0] == "-":
                    via_name = words[1]
                    vias[via_name] = []
                if via_name and "LAYERS" in words:
                    at = words.index("LAYERS")
                    vias[via_name] = words[at + 1:at + 4]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    raise Unread(f"{path}:{statement_line}: statement not closed before END {section}")
                if len(sections[section]) != declared[section]:
                    raise Unread(f"{path}: {section} declares {declared[section]} and holds {len(sections[section])}")
                section = None
                continue
            if not statement:
                statement_line = number
            statement.extend(words)
            if statement[-1] == ";":
                try:
                    name, connections, elements, attributes = parse_statement(statement[:-1], section == "SPECIALNETS", vias)
                except (Unread, ValueError, IndexError) as error:
                    raise Unread(f"{path}:{statement_line}: {error}")
                if name in sections[section]:
                    raise Unread(f"{path}:{statement_line}: {section} gives {name} twice")
                sections[section][name] = (connections, elements, attributes)
                statement = []
    if section is not None:
        raise Unread(f"{path}: {section} section not closed")
    if not ended:
        raise Unread(f"{path}: no END DESIGN")
    for section in ("NETS", "SPECIALNETS"):
        if section not in sections:
            raise Unread(f"{path}: no {section} section")
    return sections["NETS"], sections["SPECIALNETS"]


def describe(counted):
    element, count = counted
    parts = []
    for part in element:
        if isinstance(part, tuple):
            parts.append("( " + " ".join(str(value) for value in part if value is not None) + " )")
        elif part is not None:
            parts.append(str(part))
    text = " ".join(parts)
    return text if count == 1 else f"{text} (x{count})"


def total(elements):
    return sum(count for _, count in elements)


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("--eco-nets", required=True, help="nets the ECO may change, one a line")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the layers of its vias")
    parser.add_argument("--shown", type=int, default=20, help="elements printed for each net outside the list")
    options = parser.parse_args()

    try:
        listed = {plain(line.strip()) for line in open(options.eco_nets) if line.strip() and not line.startswith("#")}
        vias = via_layers(options.lef)
        base_nets, base_supply = read_def(options.base, vias)
        final_nets, final_supply = read_def(options.final, vias)
    except (OSError, Unread) as error:
        print(f"not compared: {error}")
        return 2
    if not listed:
        print(f"not compared: {options.eco_nets} lists no net")
        return 2

    print(f"base: {options.base}, {len(base_nets)} nets, {len(base_supply)} supply nets")
    print(f"final: {options.final}, {len(final_nets)} nets, {len(final_supply)} supply nets")
    final_names = {plain(name) for name in final_nets} | {plain(name) for name in base_nets}
    unknown = sorted(listed - final_names)
    if unknown:
        print(f"listed but in neither DEF: {len(unknown)} ({', '.join(unknown[:10])})")

    faults = 0
    counts = {"unchanged": 0, "changed listed": 0, "changed unlisted": 0, "added": 0, "removed": 0}
    for name in sorted(set(base_nets) | set(final_nets)):
        inside = plain(name) in listed
        mark = "listed" if inside else "NOT LISTED"
        if name not in final_nets:
            counts["removed"] += 1
            print(f"removed net {name} ({mark})")
            faults += not inside
            continue
        if name not in base_nets:
            counts["added"] += 1
            print(f"added net {name} ({mark}), {total(final_nets[name][1])} wiring elements")
            faults += not inside
            continue
        before_pins, before, _ = base_nets[name]
        after_pins, after, _ = final_nets[name]
        if before == after and before_pins == after_pins:
            counts["unchanged"] += 1
            continue
        what = []
        if before != after:
            what.append(f"wiring -{len(before - after)} +{len(after - before)} of {total(before)} elements")
        if before_pins != after_pins:
            what.append(f"pins -{len(before_pins - after_pins)} +{len(after_pins - before_pins)}")
        print(f"changed net {name} ({mark}): {', '.join(what)}")
        if inside:
            counts["changed listed"] += 1
            continue
        counts["changed unlisted"] += 1
        faults += 1
        for element in sorted(before - after, key=repr)[:options.shown]:
            print(f"  base only:  {describe(element)}")
        for element in sorted(after - before, key=repr)[:options.shown]:
            print(f"  final only: {describe(element)}")
        for pin in sorted(before_pins ^ after_pins):
            print(f"  pin {'base only' if pin in before_pins else 'final only'}: {' '.join(pin)}")

    supply_faults = 0
    for name in sorted(set(base_supply) | set(final_supply)):
        if name not in final_supply or name not in base_supply:
            print(f"supply net {name} only in the {'base' if name in base_supply else 'final'} DEF")
            supply_faults += 1
            continue
        before = base_supply[name][1]
        after = final_supply[name][1]
        if before == after:
            print(f"supply net {name}: {total(before)} shapes, unchanged")
            continue
        supply_faults += 1
        print(f"supply net {name}: {len(before - after)} shapes removed, {len(after - before)} added, of {total(before)}")
        for element in sorted(before - after, key=repr)[:options.shown]:
            print(f"  base only:  {describe(element)}")
        for element in sorted(after - before, key=repr)[:options.shown]:
            print(f"  final only: {describe(element)}")

    print(f"nets: {counts['unchanged']} unchanged, {counts['changed listed']} listed and changed, "
          f"{counts['changed unlisted']} changed outside the list, {counts['added']} added, {counts['removed']} removed; "
          f"{len(listed)} listed")
    if faults or supply_faults:
        print(f"FAIL: {faults} nets outside the list changed, {supply_faults} supply nets changed")
        return 1
    print("PASS: wiring changed only on listed nets, supply wiring unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
