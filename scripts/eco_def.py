import re

VIA_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


class Def:
    """A DEF held as lines, with the bounds of its sections."""

    def __init__(self, path):
        with open(path) as source:
            self.lines = source.read().split("\n")
        self.bounds = {}
        for number, line in enumerate(self.lines):
            match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;", line)
            if match:
                self.bounds[match.group(1)] = [number, None]
            match = re.match(r"^END (COMPONENTS|PINS|SPECIALNETS|NETS)$", line)
            if match and match.group(1) in self.bounds:
                self.bounds[match.group(1)][1] = number
        for section in ("COMPONENTS", "NETS"):
            if section not in self.bounds or self.bounds[section][1] is None:
                raise SystemExit(f"{path}: no {section} section")
        if "END DESIGN" not in (line.strip() for line in self.lines[-3:]):
            raise SystemExit(f"{path}: not read: no END DESIGN")

    def statements(self, section):
        """(name, lines) of every statement of a section, in file order."""
        start, end = self.bounds[section]
        current = []
        for line in self.lines[start + 1:end]:
            if not current and not line.strip():
                continue
            current.append(line)
            if line.rstrip().endswith(";"):
                yield current[0].split()[1], current
                current = []
        if current:
            raise SystemExit(f"{section}: statement without end: {current[0][:80]}")


def layer_widths(tech_lef):
    """Default wire width of every routing layer, in DEF units."""
    widths = {}
    layer = None
    with open(tech_lef) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
            elif words[0] == "END":
                layer = None
            elif words[0] == "WIDTH" and layer is not None and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
    return widths


def split_net(lines):
    """Header words (name, connections, attributes) and wiring words of a net statement."""
    words = " ".join(lines).split()
    if words[-1] != ";":
        words[-1] = words[-1].rstrip(";")
        words.append(";")
    words = words[:-1]
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            return words[:index], words[index:]
    return words, []


def wiring_shapes(wiring, widths):
    """Shapes of a net's regular wiring: ('rect', layer, x1, y1, x2, y2) and ('via', layer, name, x, y).

    A wire segment ends half its width past each end point unless the point
    gives its own extension."""
    shapes = []
    index = 0
    layer = None
    width = 0
    previous = None
    while index < len(wiring):
        word = wiring[index]
        if word in ("+", "NEW"):
            if word == "+":
                index += 1
                if wiring[index] not in ("ROUTED", "FIXED", "COVER"):
                    raise ValueError(f"wiring option {wiring[index]}")
            layer = wiring[index + 1]
            width = widths[layer]
            previous = None
            index += 2
            if index < len(wiring) and re.match(r"^\d+$", wiring[index]):
                raise ValueError("wire with its own width")
            continue
        if word == "(":
            end = wiring.index(")", index)
            values = wiring[index + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            point = (x, y, extension)
            if previous is not None:
                x1, y1, start = previous
                if x1 == x:
                    low, high = sorted([(y1, start), (y, extension)])
                    shapes.append(("rect", layer, x - width // 2, low[0] - low[1], x + width // 2, high[0] + high[1]))
                elif y1 == y:
                    low, high = sorted([(x1, start), (x, extension)])
                    shapes.append(("rect", layer, low[0] - low[1], y - width // 2, high[0] + high[1], y + width // 2))
                else:
                    raise ValueError(f"diagonal wire at {x} {y}")
            previous = point
            index = end + 1
            continue
        if word == "RECT":
            if wiring[index + 1] != "(" or wiring[index + 6] != ")":
                raise ValueError("patch without four values")
            dx1, dy1, dx2, dy2 = (int(value) for value in wiring[index + 2:index + 6])
            x, y = previous[0], previous[1]
            shapes.append(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
            index += 7
            continue
        if word in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
            raise ValueError(f"wiring keyword {word} is not handled")
        if VIA_NAME.match(word) and previous is not None:
            shapes.append(("via", layer, word, previous[0], previous[1]))
            index += 1
            continue
        raise ValueError(f"unexpected word {word}")
    return shapes


def read_names(path):
    """First word of every line that is neither empty nor a comment."""
    names = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if words and not words[0].startswith("#"):
                names.append(words[0])
    return names


def short_copy(arguments):
    """A copy of a DEF in which the first ECO net takes the first wire of the
    first other routed net; prints 'net:ECO net:OTHER' as a router report names them."""
    layout = Def(arguments.source)
    listed = {name.replace("\\", "") for name in read_names(arguments.eco_nets)}
    statements = list(layout.statements("NETS"))
    victim = next(lines for name, lines in statements if name.replace("\\", "") not in listed and "+ ROUTED" in " ".join(lines))
    words = " ".join(victim).split()
    start = words.index("ROUTED") + 1
    end = next(index for index in range(start + 1, len(words)) if words[index] in ("NEW", ";"))
    wire = " ".join(words[start:end])
    target = next(name for name, lines in statements if name.replace("\\", "") in listed and "+ ROUTED" in " ".join(lines))
    output = []
    inside = False
    for number, line in enumerate(layout.lines):
        if line.startswith(f"    - {target} "):
            inside = True
        if inside and line.rstrip().endswith(";"):
            line = line.rstrip()[:-1].rstrip() + f"\n      NEW {wire} ;"
            inside = False
        output.append(line)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"net:{target} net:{victim[0].split()[1]}")


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["short"])
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--eco-nets", required=True)
    parser.add_argument("--out", required=True)
    short_copy(parser.parse_args())
