#!/usr/bin/env python3
"""List the hand-off's build products in their run record: size, SHA-256, the
commit that built each, and where the parasitics came from."""

import argparse
import hashlib
import os
import sys

import records

SOURCES = {"sign-off": "the sign-off's extraction", "layout": "extracted in the layout session"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True)
    parser.add_argument("--stamps", nargs="+", required=True, help="stamps of the layout's stages")
    parser.add_argument("--product", nargs=2, action="append", required=True, metavar=("PATH", "CONTENT"))
    args = parser.parse_args()

    rows = []
    for path, content in args.product:
        try:
            size = os.path.getsize(path)
            with open(path + ".commit") as handle:
                commit = handle.read().strip()
        except OSError as error:
            sys.exit(f"{error.filename}: {error.strerror}")
        if os.path.exists(path + ".source"):
            with open(path + ".source") as handle:
                source = handle.read().strip()
            if source not in SOURCES:
                sys.exit(f"{path}.source: unknown source '{source}'")
            content = f"{content}, {SOURCES[source]}"
        rows.append([f"``{os.path.relpath(path)}``", f"{size:,}", digest(path), commit, content])

    try:
        layout = records.layout_commit(args.stamps)
    except (ValueError, OSError) as error:
        sys.exit(f"stamps: {error}")
    origin = f"commit {layout}'s flow" if layout else "a flow that no commit holds"

    header = ["File", "Size (bytes)", "SHA-256", "Built at", "Content"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    border = " ".join("=" * width for width in widths)
    lines = [f"The final layout is the one that {origin} built.", "", border,
             " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), border]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(border)
    try:
        records.replace_block(args.record, "handoff products", lines)
    except (ValueError, OSError) as error:
        sys.exit(str(error))
    print(f"wrote {len(rows)} products into {args.record}; the layout is from {origin}")


if __name__ == "__main__":
    main()
