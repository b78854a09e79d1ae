#!/usr/bin/env python3
"""Hold each mode's hand-off constraints to the mode's own: both are read into the
timer and written out again, and the two written files must agree line for line."""

import argparse
import collections
import sys

SHOWN = 3


def constraint_lines(path):
    with open(path) as handle:
        lines = [line.rstrip() for line in handle]
    return [line for line in lines if line and not line.startswith("#")]


def commands(lines):
    """Whole commands, continuation lines joined."""
    joined = []
    current = []
    for line in lines:
        current.append(line[:-1].rstrip() if line.endswith("\\") else line)
        if not line.endswith("\\"):
            joined.append(" ".join(current))
            current = []
    if current:
        joined.append(" ".join(current))
    return joined


def shortened(command):
    """A long command's head and tail, where its value stands."""
    command = " ".join(command.split())
    return command if len(command) <= 200 else f"{command[:120]} ... {command[-70:]}"


def report_difference(mode, expected, found):
    """Name the commands that only one side holds, since one changed value can
    move the timer's order of everything written after it."""
    own = collections.Counter(commands(expected))
    handoff = collections.Counter(commands(found))
    missing = list((own - handoff).elements())
    extra = list((handoff - own).elements())
    if not missing and not extra:
        for number, (left, right) in enumerate(zip(commands(expected), commands(found)), 1):
            if left != right:
                print(f"FAIL {mode}: the same commands in another order, from command {number}")
                print(f"  mode's own:  {shortened(left)}")
                print(f"  hand-off:    {shortened(right)}")
                return
        print(f"FAIL {mode}: the same commands, written on other lines")
        return
    print(f"FAIL {mode}: {len(missing)} commands only in the mode's own, {len(extra)} only in the hand-off file")
    for command in missing[:SHOWN]:
        print(f"  mode's own:  {shortened(command)}")
    for command in extra[:SHOWN]:
        print(f"  hand-off:    {shortened(command)}")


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
            report_difference(mode, expected, found)
    print(f"{len(args.pair) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
