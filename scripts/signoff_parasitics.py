#!/usr/bin/env python3
"""Tell whether the sign-off's extraction of one corner was made from this DEF.
Exit 0 when it was, 3 when it is missing or was made from another layout."""

import argparse
import hashlib
import json
import sys

NOT_THERE = 3


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--def", dest="def_file", required=True, help="the hand-off's DEF")
    parser.add_argument("--def-key", required=True, help="the DEF's path as the sign-off's inputs list it")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            inputs = json.load(handle).get("inputs", {})
    except FileNotFoundError:
        print(f"no sign-off run at {args.report}")
        sys.exit(NOT_THERE)
    if args.def_key not in inputs:
        print(f"the sign-off run did not read {args.def_key}")
        sys.exit(NOT_THERE)
    if inputs[args.def_key] != digest(args.def_file):
        print(f"the sign-off run read another {args.def_key} than {args.def_file}")
        sys.exit(NOT_THERE)
    try:
        with open(args.spef) as handle:
            head = [next(handle, "") for _ in range(5)]
    except FileNotFoundError:
        print(f"the sign-off run left no {args.spef}")
        sys.exit(NOT_THERE)
    if f'*DESIGN "{args.design}"' not in "".join(head):
        sys.exit(f"{args.spef}: not a SPEF of {args.design}")
    print(f"{args.spef}: the sign-off's extraction of this layout")


if __name__ == "__main__":
    main()
