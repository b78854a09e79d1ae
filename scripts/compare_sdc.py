#!/usr/bin/env python3
"""Hold each mode's hand-off constraints to the mode's own: both are read into the
timer and written out again, and the two written files must agree line for line."""

import argparse
import sys


def constraint_lines(path):
    with open(path) as handle:
        lines = [line.rstrip() for line in handle]
    return [line for line in lines if line and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("MODE", "REFERENCE", "REPLAYED"),
                        help="the mode, its constraints as written after reading the mode's own files, "
                             "and as written after reading the hand-off file")
    args = parser.parse_args()

    failed = 0
    for mode, reference, replayed in args.pair:
        try:
            expected = constraint_lines(reference)
            found = constraint_lines(replayed)
        except OSError as error:
            print(f"FAIL {mode}: {error.filename}: {error.strerror}")
            failed += 1
            continue
        if not expected:
            print(f"FAIL {mode}: {reference} holds no constraint")
            failed += 1
        elif expected == found:
            print(f"pass {mode}: {len(expected)} written constraint lines agree")
        else:
            failed += 1
            for number, (left, right) in enumerate(zip(expected, found), 1):
                if left != right:
                    print(f"FAIL {mode}: constraint line {number} differs")
                    print(f"  mode's own:  {left[:200]}")
                    print(f"  hand-off:    {right[:200]}")
                    break
            else:
                print(f"FAIL {mode}: {len(expected)} constraint lines from the mode's own files, {len(found)} from the hand-off file")
    print(f"{len(args.pair) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
