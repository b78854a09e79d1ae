#!/usr/bin/env python3
"""Write the block's clock insertion per domain and corner into the integration
notes, from the clock insertion run record."""

import argparse
import re
import sys

import records

SOURCE = re.compile(r"^\.\. Written by (make \S+) from (\S+)\.")
BORDER = re.compile(r"^=+( +=+)+$")
COLUMNS = ["Mode", "Corner", "Domain", "Sinks", "Min (ns)", "Mean (ns)", "Max (ns)", "Skew (ns)", "Result"]


def read_record(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    match = SOURCE.match(lines[0]) if lines else None
    if not match:
        raise ValueError(f"{path}: line 1 does not say which target wrote it")
    borders = [number for number, line in enumerate(lines) if BORDER.match(line.strip())]
    if len(borders) != 3:
        raise ValueError(f"{path}: {len(borders)} table borders, not one table")
    header = lines[borders[0] + 1].split("  ")
    header = [text.strip() for text in header if text.strip()]
    if header != COLUMNS:
        raise ValueError(f"{path}: table columns are {header}")
    rows = []
    for number in range(borders[1] + 1, borders[2]):
        fields = lines[number].split()
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}, line {number + 1}: not understood: {lines[number].strip()}")
        mode, corner, domain, sinks, low, mean, high, skew, result = fields
        try:
            rows.append((mode, corner, domain, int(sinks), float(low), float(mean), float(high), result))
        except ValueError:
            raise ValueError(f"{path}, line {number + 1}: not understood: {lines[number].strip()}")
    if not rows:
        raise ValueError(f"{path}: the table is empty")
    return match.groups(), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    try:
        (target, database), rows = read_record(args.record)
        commit = records.git("log", "-1", "--format=%h", "--", args.record).strip()
        if records.git("status", "--porcelain", "--", args.record).strip():
            commit = f"{commit} with local changes" if commit else "no commit (local file)"
    except (ValueError, OSError) as error:
        sys.exit(str(error))

    corners = list(dict.fromkeys(row[1] for row in rows))
    domains = list(dict.fromkeys((row[0], row[2]) for row in rows))
    found = {(row[0], row[2], row[1]): row for row in rows}
    table = []
    for mode, domain in domains:
        cells = [mode, domain]
        sinks = {found[mode, domain, corner][3] for corner in corners if (mode, domain, corner) in found}
        cells.append(str(sinks.pop()) if len(sinks) == 1 else "varies")
        for corner in corners:
            row = found.get((mode, domain, corner))
            cells += [f"{value:.3f}" for value in row[4:7]] if row else ["-"] * 3
        table.append(cells)
    header = [[("Clock domain", 3)] + [(corner, 3) for corner in corners],
              [("Mode", 1), ("Domain", 1), ("Sinks", 1)] + [(text, 1) for corner in corners for text in ("min", "mean", "max")]]
    misses = [f"{row[2].rstrip(chr(92) + '*')} in {row[0]} at {row[1]}" for row in rows if row[7] != "pass"]

    lines = [f"From ``{target}`` on the final layout, recorded at commit {commit} in the run record 'Clock "
             f"insertion and skew'. Times in ns."]
    lines += [""] + records.table(header, table)
    if misses:
        lines += ["", f"The record lists these domains as over the block's own limits: {', '.join(misses)}."]
    try:
        records.replace_block(args.doc, "clock insertion", lines)
    except (ValueError, OSError) as error:
        sys.exit(str(error))
    print(f"wrote {len(table)} domains at {len(corners)} corners into {args.doc}")


if __name__ == "__main__":
    main()
