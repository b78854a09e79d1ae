#!/usr/bin/env python3
"""Give a written view our own first comment line in place of the writer's header."""

import argparse
import re
import sys

STYLES = {
    "liberty": (re.compile(r"^\s*/\*.*\*/\s*$"), "/* {} */", "library ("),
    "lef": (re.compile(r"^\s*#"), "# {}", "MACRO "),
}


def named(line, words):
    return any(word.lower() in line.lower() for word in words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--style", choices=sorted(STYLES), required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--forbid", action="append", default=[], help="a word that must not remain in the view")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    comment, header, marker = STYLES[args.style]
    try:
        with open(args.source) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"{args.source}: {error.strerror}")
    if not any(marker in line for line in lines):
        sys.exit(f"{args.source}: no '{marker.strip()}', not a {args.style} view")

    # the writer's own header goes, with any comment that names a forbidden word
    kept = [line for line in lines
            if not (comment.match(line) and ("generated-by" in line or named(line, args.forbid)))]
    for number, line in enumerate(kept, 1):
        if named(line, args.forbid):
            sys.exit(f"{args.source}: line {number} still names a tool: {line.strip()}")

    with open(args.output, "w") as handle:
        handle.write(header.format(args.header) + "\n")
        handle.write("\n".join(kept) + "\n")
    print(f"wrote {args.output}: {len(kept) + 1} lines, {len(lines) - len(kept)} of the writer's comment lines left out")


if __name__ == "__main__":
    main()
