#!/usr/bin/env python3
"""Write the converter data sheet into the integration notes from the timing reports
of the routed, extracted layout, one report a mode and corner, and the FIFO latency
table from the FIFO latency run on the RTL. With --fifo-only only the FIFO table is
written, which needs no layout."""

import argparse
import os
import re
import subprocess
import sys

import records

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
HEADER = re.compile(r"^\s*(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description\s*$")
NET_FIELDS = re.compile(r"^ (Pin|Wire|Total) capacitance: (\d+(?:\.\d+)?)(?:-(\d+(?:\.\d+)?))?$")
NET_COUNTS = re.compile(r"^ Number of (drivers|loads|pins): \d+$")
NET_PIN = re.compile(r"^ \S+ .*\(-?\d+, -?\d+\)$")
BUS_BIT = re.compile(r"^(.+)\[(\d+)\]$")
FIFO_RULE = re.compile(r"start level \((\d+) elastic, (\d+) minimum latency\)")
FIFO_BEHIND = re.compile(r"the entries written after it number the start level((?: plus| less) one)? in VDSL2 and "
                         r"the start level((?: plus| less) one)? in ADSL2\+\. In the receive FIFO they number "
                         r"the start level((?: plus| less) one)?\.")
FIFO_OFFSET = {None: 0, " plus one": 1, " less one": -1}
FIFO_MEASURED = re.compile(r"^(pass|FAIL) (receive|transmit) (VDSL2|ADSL2\+) (elastic|minimum latency)"
                           r"(?: at ([+-]\d+) ppm)?: \d+ entries, "
                           r"latency (\d+\.\d+) to (\d+\.\d+) sample periods, .* "
                           r"(\d+) to (\d+) entries written behind, rule (\d+);")
FIFO_FIFOS = ["receive", "transmit"]
FIFO_SETTINGS = ["elastic", "minimum latency"]
CLOSING = re.compile(r"^\d+ passed, (\d+) failed$")
FIFO_LOG = os.path.join("build", "checks", "fifo_latency", "run.log")
FIFO_PATHS = ["rtl", "tb", "checks.mk"]


class ReportError(Exception):
    pass


def point(line):
    """(delay, time, edge, description) of a line of a path, or None."""
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    if not numbers or not words:
        return None
    edge = None
    if words[0] in ("^", "v"):
        edge = words.pop(0)
    if not words:
        return None
    delay = numbers[-2] if len(numbers) >= 2 else None
    return delay, numbers[-1], edge, " ".join(words)


def read_paths(lines, where):
    """The paths of one report_checks section; every line must be understood."""
    paths = []
    path = None
    previous = ""
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        # the kind of a start or end point may stand on a line of its own
        after_point = previous.startswith(("Startpoint: ", "Endpoint: "))
        previous = text
        if text == "No paths found.":
            continue
        if text.startswith("Startpoint: "):
            path = {"start": text.split()[1], "data": [], "capture": [], "stage": "data", "arrival": None,
                    "required": None, "slack": None}
            paths.append(path)
            continue
        if path is None:
            raise ReportError(f"{where}, line {number}: outside a path: {text}")
        if text.startswith("Endpoint: "):
            path["end"] = text.split()[1]
        elif after_point and text.startswith("(") and text.endswith(")"):
            continue
        elif text.startswith("Path Group: ") or text.startswith("Path Type: "):
            continue
        elif HEADER.match(line) or set(text) == {"-"}:
            continue
        else:
            found = point(line)
            if found is None:
                raise ReportError(f"{where}, line {number}: not understood: {text}")
            delay, time, edge, description = found
            if description == "data arrival time":
                if path["stage"] == "data":
                    path["arrival"] = time
                    path["stage"] = "capture"
            elif description == "data required time":
                if path["stage"] == "capture":
                    path["required"] = time
                    path["stage"] = "summary"
            elif description.startswith("slack ("):
                path["slack"] = time
                path["stage"] = "done"
            elif path["stage"] in ("data", "capture"):
                path[path["stage"]].append((delay, time, edge, description))
            elif path["stage"] != "summary":
                raise ReportError(f"{where}, line {number}: after the slack: {text}")
    for path in paths:
        if path["stage"] != "done" or path["arrival"] is None or path["required"] is None:
            raise ReportError(f"{where}: the path from {path['start']} lacks its arrival, required time or slack")
    return paths


def time_of(points, description, where):
    for delay, time, edge, text in points:
        if text == description:
            return time
    raise ReportError(f"{where}: no '{description}' on the path")


def delay_of(points, description, where):
    for delay, time, edge, text in points:
        if text == description:
            return delay
    raise ReportError(f"{where}: no '{description}' line")


def capture_clock_pin(points, where):
    """Arrival of the capturing register's clock pin: the last pin of the capture path."""
    pins = [time for delay, time, edge, text in points if edge is not None]
    if not pins:
        raise ReportError(f"{where}: the capture path has no clock pin")
    return pins[-1]


def input_needs(paths, port, clock, check, where):
    """Setup or hold that the input needs at its pin, against the clock pin's edge."""
    needs = []
    for path in paths:
        at_pin = time_of(path["data"], f"{port} (in)", where)
        clock_at_pin = time_of(path["capture"], f"{clock} (in)", where)
        register = capture_clock_pin(path["capture"], where)
        pessimism = delay_of(path["capture"], "clock reconvergence pessimism", where)
        data = path["arrival"] - at_pin
        tree = register - clock_at_pin
        if check == "setup":
            library = delay_of(path["capture"], "library setup time", where)
            needs.append(data - tree - pessimism - library)
        else:
            library = delay_of(path["capture"], "library hold time", where)
            needs.append(tree + pessimism + library - data)
    if not needs:
        raise ReportError(f"{where}: no path")
    return max(needs)


def clock_to_output(paths, port, clock, side, where):
    times = []
    for path in paths:
        if path["data"][-1][3] != f"{port} (out)":
            raise ReportError(f"{where}: the path ends at {path['data'][-1][3]}, not at the port")
        times.append(path["arrival"] - time_of(path["data"], f"{clock} (in)", where))
    if not times:
        raise ReportError(f"{where}: no path")
    return max(times) if side == "max" else min(times)


def capacitance(lines, port, where):
    total = None
    seen_net = False
    for number, line in lines:
        text = line.strip()
        if not text or text in ("Driver pins", "Load pins"):
            continue
        if text == f"Net {port}":
            seen_net = True
        elif NET_FIELDS.match(line):
            kind, low, high = NET_FIELDS.match(line).groups()
            if kind == "Total":
                total = max(float(low), float(high or low))
        elif NET_COUNTS.match(line) or NET_PIN.match(line):
            continue
        else:
            raise ReportError(f"{where}, line {number}: not understood: {text}")
    if not seen_net or total is None:
        raise ReportError(f"{where}: no total capacitance of net {port}")
    return total * 1000.0


def read_report(path, mode, corner):
    """{figures} of one mode and corner."""
    try:
        with open(path) as handle:
            lines = list(enumerate(handle.read().split("\n"), 1))
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    where = os.path.basename(path)
    if not lines or lines[0][1] != f"datasheet {mode} {corner}":
        raise ReportError(f"{where}: line 1 is not 'datasheet {mode} {corner}'")
    clock = None
    inputs, outputs = [], []
    sections = {}
    current = None
    ended = False
    for number, line in lines[1:]:
        if ended:
            if line.strip():
                raise ReportError(f"{where}, line {number}: after the end: {line.strip()}")
            continue
        if line.startswith("== "):
            words = line[3:].split()
            if words == ["end"]:
                ended = True
                current = None
                continue
            key = tuple(words)
            if key in sections:
                raise ReportError(f"{where}, line {number}: section '{line[3:]}' again")
            sections[key] = []
            current = sections[key]
        elif current is not None:
            current.append((number, line))
        elif line.startswith("clock "):
            clock = line.split()[1]
        elif line.startswith("input "):
            inputs.append(line.split()[1])
        elif line.startswith("output "):
            outputs.append(line.split()[1])
        elif line.strip():
            raise ReportError(f"{where}, line {number}: not understood: {line.strip()}")
    if not ended:
        raise ReportError(f"{where}: the report ends early, without '== end'")
    if clock is None or not inputs or not outputs:
        raise ReportError(f"{where}: the clock, inputs or outputs are not listed")

    def section(*key):
        if key not in sections:
            raise ReportError(f"{where}: no section '{' '.join(key)}'")
        return sections[key]

    figures = {"clock": clock, "inputs": {}, "outputs": {}, "capacitance": {}}
    for port in inputs:
        setup = read_paths(section("setup", port), f"{where}, setup {port}")
        hold = read_paths(section("hold", port), f"{where}, hold {port}")
        figures["inputs"][port] = (input_needs(setup, port, clock, "setup", f"{where}, setup {port}"),
                                   input_needs(hold, port, clock, "hold", f"{where}, hold {port}"))
    for port in outputs:
        late = read_paths(section("output", "max", port), f"{where}, output max {port}")
        early = read_paths(section("output", "min", port), f"{where}, output min {port}")
        figures["outputs"][port] = (clock_to_output(early, port, clock, "min", f"{where}, output min {port}"),
                                    clock_to_output(late, port, clock, "max", f"{where}, output max {port}"))
    for port in [clock] + inputs + outputs:
        figures["capacitance"][port] = capacitance(section("capacitance", port), port, f"{where}, capacitance {port}")
    return figures


def group(ports):
    """Ports by bus, in the order first seen."""
    groups = {}
    for port in ports:
        match = BUS_BIT.match(port)
        groups.setdefault(match.group(1) if match else port, []).append(port)
    return groups


def fifo_rule(path, titles):
    """Start levels {setting: level} and entries behind a take {(fifo, title, setting): count}."""
    with open(path) as handle:
        text = " ".join(handle.read().split())
    found = set(FIFO_RULE.findall(text))
    if len(found) != 1:
        raise ReportError(f"{path}: the converter FIFO rule 'start level (N elastic, M minimum latency)' "
                          f"is found {len(found)} times")
    levels = dict(zip(FIFO_SETTINGS, (int(level) for level in found.pop())))
    found = set(FIFO_BEHIND.findall(text))
    if len(found) != 1:
        raise ReportError(f"{path}: the entries written after a taken one ('... number the start level in VDSL2 "
                          f"and the start level plus one in ADSL2+ ...') are found {len(found)} times")
    vdsl, adsl, receive = (FIFO_OFFSET[offset or None] for offset in found.pop())
    offsets = {("receive", "VDSL2"): receive, ("receive", "ADSL2+"): receive,
               ("transmit", "VDSL2"): vdsl, ("transmit", "ADSL2+"): adsl}
    behind = {}
    for fifo in FIFO_FIFOS:
        for title in titles:
            if (fifo, title) not in offsets:
                raise ReportError(f"{path}: no FIFO rule for mode {title}")
            for setting in FIFO_SETTINGS:
                behind[fifo, title, setting] = levels[setting] + offsets[fifo, title]
    return levels, behind


def fifo_run(log, behind):
    """{(fifo, title, setting, offset): (low, high)} latency of the FIFO latency run and its closing line,
    with offset None for the steady rate and the ppm of a tracking run otherwise. The run must be complete
    and clean, with every steady case, a tracking case for every FIFO and mode, and the entries behind each
    take as the interface has them. At an NCO carry one take of the transmit FIFO may find one entry fewer."""
    try:
        with open(log) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ReportError(f"{log}: {error.strerror}; make fifo-latency writes it")
    closing = [line for line in lines if CLOSING.match(line)]
    if not closing:
        raise ReportError(f"{log}: no closing line, so the run did not finish")
    if CLOSING.match(closing[-1]).group(1) != "0":
        raise ReportError(f"{log}: the run ended with '{closing[-1]}'")
    ranges = {}
    for line in lines:
        match = FIFO_MEASURED.match(line)
        if not match:
            continue
        verdict, fifo, title, setting, offset, low, high, fewest, most, rule = match.groups()
        key = (fifo, title, setting, offset)
        name = f"{fifo} {title} {setting}" + (f" at {offset} ppm" if offset else "")
        if verdict != "pass" or key in ranges:
            raise ReportError(f"{log}: {name} failed or is given twice")
        expected = behind.get((fifo, title, setting))
        allowed = {expected - 1, expected} if offset and fifo == "transmit" and expected is not None else {expected}
        if expected is not None and (int(most) != expected or int(rule) != expected or int(fewest) not in allowed):
            raise ReportError(f"{log}: {name} has {fewest} to {most} entries behind a take against a rule of "
                              f"{rule}, and the interface gives {expected}")
        ranges[key] = (float(low), float(high))
    missing = [" ".join(key) for key in sorted(behind) if key + (None,) not in ranges]
    offsets = sorted({key[3] for key in ranges if key[3]})
    for fifo, title in sorted({(fifo, title) for fifo, title, setting in behind}):
        if not any(key[:2] == (fifo, title) and key[3] for key in ranges):
            missing.append(f"{fifo} {title} tracking")
    for offset in offsets:
        for setting in FIFO_SETTINGS:
            present = [key for key in behind if key[2] == setting and key + (offset,) in ranges]
            if present and len(present) != len([key for key in behind if key[2] == setting]):
                missing.append(f"{setting} at {offset} ppm for every FIFO and mode")
    if missing:
        raise ReportError(f"{log}: no result for {', '.join(missing)}")
    return ranges, closing[-1]


def fifo_table(levels, behind, ranges, closing, titles, commit):
    """The paragraph and table of the FIFO latency block."""
    offsets = sorted({key[3] for key in ranges if key[3]})
    tracked = sorted({(key[2], key[3]) for key in ranges if key[3]},
                     key=lambda item: (FIFO_SETTINGS.index(item[0]), item[1]))
    lines = ["The FIFO latency runs from the edge that writes an entry to the reader's edge that takes it. "
             "The rule rows follow from the interface document's section 'Converter FIFOs'. The measured rows "
             f"come from ``make fifo-latency`` at commit {commit}, an RTL simulation and not the layout, whose run "
             f"ended with '{closing}'. The steady rows hold the NCO increment constant. In the tracking rows the "
             f"timing loop follows the pilot of an office offset by {' and '.join(offsets)} ppm from the converter, "
             "and the window holds an NCO wrap, the step after it and the increments that the pilot bins set."]
    fifo_header = [[("Setting", 1), ("Start level", 1)] +
                   [(f"{fifo.capitalize()} (sample periods)", len(titles)) for fifo in FIFO_FIFOS],
                   [("``fifo_min_latency``", 1), ("", 1)] + [(title, 1) for fifo in FIFO_FIFOS for title in titles]]
    fifo_rows = []
    for value, setting in enumerate(FIFO_SETTINGS):
        label = f"{setting} ({value})"
        fifo_rows.append([f"{label}, rule", str(levels[setting])] +
                         [f"{behind[fifo_name, title, setting]} and the crossing"
                          for fifo_name in FIFO_FIFOS for title in titles])
        fifo_rows.append([f"{label}, steady", ""] +
                         ["{:.2f} to {:.2f}".format(*ranges[fifo_name, title, setting, None])
                          for fifo_name in FIFO_FIFOS for title in titles])
        for offset in [offset for tracked_setting, offset in tracked if tracked_setting == setting]:
            fifo_rows.append([f"{label}, tracking {offset} ppm", ""] +
                             ["{:.2f} to {:.2f}".format(*ranges[fifo_name, title, setting, offset])
                              for fifo_name in FIFO_FIFOS for title in titles])
    return lines + [""] + records.table(fifo_header, fifo_rows)


def read_fifo(args, titles):
    """The FIFO rule and run, checked, and the names of what failed."""
    failed = []
    levels, behind = None, {}
    try:
        levels, behind = fifo_rule(args.interface, titles)
        print(f"pass FIFO rule: start levels {levels['elastic']} and {levels['minimum latency']}")
    except (ReportError, OSError) as error:
        failed.append("FIFO rule")
        print(f"FAIL FIFO rule: {error}")
    ranges, closing = {}, None
    try:
        ranges, closing = fifo_run(args.fifo_log, behind)
        print(f"pass FIFO latency run: {len(ranges)} cases, '{closing}'")
    except ReportError as error:
        failed.append("FIFO latency run")
        print(f"FAIL FIFO latency run: {error}")
    return (levels, behind, ranges, closing), failed


def write_fifo(args, titles, found):
    try:
        commit = records.head_commit(args.fifo_commit_paths)
    except (ValueError, OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"commits: {error}")
    levels, behind, ranges, closing = found
    try:
        records.replace_block(args.doc, "converter FIFO latency",
                              fifo_table(levels, behind, ranges, closing, titles, commit))
    except (ValueError, OSError) as error:
        sys.exit(str(error))
    print(f"wrote the converter FIFO latency into {args.doc}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", help="folder of MODE_CORNER.rpt")
    parser.add_argument("--modes", nargs="+", required=True, help="MODE:TITLE")
    parser.add_argument("--corners", nargs="+")
    parser.add_argument("--interface", required=True, help="the interface document, for the FIFO rule")
    parser.add_argument("--spef", nargs="+", help="the hand-off's SPEF of each corner")
    parser.add_argument("--stamps", nargs="+", help="stamps of the layout's stages")
    parser.add_argument("--commit-paths", nargs="+")
    parser.add_argument("--doc", required=True)
    parser.add_argument("--fifo-log", default=FIFO_LOG, help="the run log of make fifo-latency")
    parser.add_argument("--fifo-commit-paths", nargs="+", default=FIFO_PATHS,
                        help="the files whose commit the FIFO latency run names")
    parser.add_argument("--fifo-only", action="store_true", help="write only the FIFO latency table")
    args = parser.parse_args()

    modes = [tuple(item.split(":", 1)) for item in args.modes]
    titles = [title for mode, title in modes]
    if args.fifo_only:
        found, failed = read_fifo(args, titles)
        print(f"{2 - len(failed)} passed, {len(failed)} failed")
        if failed:
            sys.exit(1)
        write_fifo(args, titles, found)
        return
    for option in ("reports", "corners", "spef", "stamps", "commit_paths"):
        if not getattr(args, option):
            parser.error(f"--{option.replace('_', '-')} is needed unless --fifo-only is given")
    figures = {}
    failed = []
    for mode, title in modes:
        for corner in args.corners:
            path = os.path.join(args.reports, f"{mode}_{corner}.rpt")
            try:
                figures[mode, corner] = read_report(path, mode, corner)
                found = figures[mode, corner]
                print(f"pass {mode} {corner}: {len(found['inputs'])} inputs, {len(found['outputs'])} outputs "
                      f"against {found['clock']}")
            except ReportError as error:
                failed.append(f"{mode} {corner}")
                print(f"FAIL {mode} {corner}: {error}")
    fifo_found, fifo_failed = read_fifo(args, titles)
    failed += fifo_failed
    sources = set()
    for spef in args.spef:
        try:
            with open(spef + ".source") as handle:
                sources.add(handle.read().strip())
        except OSError:
            failed.append(spef)
            print(f"FAIL {spef}: no note of where the parasitics came from")
    total = len(modes) * len(args.corners) + 2 + len(args.spef)
    print(f"{total - len(failed)} passed, {len(failed)} failed")
    if failed:
        sys.exit(1)

    first = figures[modes[0][0], args.corners[0]]
    inputs = group(first["inputs"])
    outputs = group(first["outputs"])
    clock = first["clock"]
    columns = [(mode, corner) for mode, title in modes for corner in args.corners]
    for mode, corner in columns:
        found = figures[mode, corner]
        if group(found["inputs"]) != inputs or group(found["outputs"]) != outputs or found["clock"] != clock:
            sys.exit(f"{mode} {corner}: other converter ports than {modes[0][0]} {args.corners[0]}")

    def name(port, bits):
        numbers = [int(BUS_BIT.match(bit).group(2)) for bit in bits if BUS_BIT.match(bit)]
        return f"``{port}[{max(numbers)}:{min(numbers)}]``" if numbers else f"``{port}``"

    rows = []
    for port, bits in inputs.items():
        rows.append([f"{name(port, bits)} setup (ns)"] +
                    [f"{max(figures[column]['inputs'][bit][0] for bit in bits):.2f}" for column in columns])
        rows.append([f"{name(port, bits)} hold (ns)"] +
                    [f"{max(figures[column]['inputs'][bit][1] for bit in bits):.2f}" for column in columns])
    for port, bits in outputs.items():
        rows.append([f"{name(port, bits)} clock to output, min (ns)"] +
                    [f"{min(figures[column]['outputs'][bit][0] for bit in bits):.2f}" for column in columns])
        rows.append([f"{name(port, bits)} clock to output, max (ns)"] +
                    [f"{max(figures[column]['outputs'][bit][1] for bit in bits):.2f}" for column in columns])
    for port, bits in [(clock, [clock])] + list(inputs.items()) + list(outputs.items()):
        rows.append([f"{name(port, bits)} capacitance (fF)"] +
                    [f"{max(figures[column]['capacitance'][bit] for bit in bits):.1f}" for column in columns])

    short = [corner.split("_")[0] for corner in args.corners]
    header = [[("Figure", 1)] + [(title, len(args.corners)) for mode, title in modes],
              [("Corner", 1)] + [(label, 1) for mode, title in modes for label in short]]

    try:
        layout = records.layout_commit(args.stamps)
        commit = records.head_commit(args.commit_paths)
    except (ValueError, OSError) as error:
        sys.exit(f"commits: {error}")
    origin = f"commit {layout}'s flow" if layout else "a flow that no commit holds"
    extraction = {"sign-off": "the sign-off's extraction", "layout": "an extraction in the layout session"}
    parasitics = " and ".join(sorted(extraction.get(source, source) for source in sources))
    corners = ", ".join(args.corners)
    lines = [f"Measured by ``make datasheet`` at commit {commit} on the final layout, which {origin} built, "
             f"with {parasitics} at {corners}."]
    lines += [""] + records.table(header, rows)
    try:
        records.replace_block(args.doc, "converter data sheet", lines)
    except (ValueError, OSError) as error:
        sys.exit(str(error))
    print(f"wrote the converter data sheet into {args.doc}")
    write_fifo(args, titles, fifo_found)


if __name__ == "__main__":
    main()
