#!/usr/bin/env python3
"""Transitions of clock-gate outputs in the window of a sign-off power run."""

import argparse
import json
import re
import sys
from pathlib import Path

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<pin>[^)]+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def fail(message):
    print(f"gate toggles: {message}", file=sys.stderr)
    sys.exit(2)


def read_window(run):
    report_path = run / "report.json"
    if not report_path.is_file():
        fail(f"no such file: {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except ValueError as error:
        fail(f"{report_path} not read: {error}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"{report_path} holds no passing power check")
    window_ns = power.get("figures", {}).get("workload_ns", {}).get("value")
    if not window_ns:
        fail(f"{report_path} gives no workload_ns")
    counted = [note for note in power.get("notes", []) if note.startswith("activity is counted from")]
    total = next((item["text"] for item in power.get("items", []) if item["name"] == "total"), "")
    return window_ns, counted[0] if counted else "activity counted over the whole run", total


def read_rates(run, pattern):
    activity_path = run / "activity" / "activity.tcl"
    if not activity_path.is_file():
        fail(f"no such file: {activity_path}")
    rates = {}
    for line in activity_path.read_text().splitlines():
        match = ACTIVITY_LINE.match(line)
        if not match:
            continue
        pin = match["pin"]
        if pin.endswith(".GCLK") and pattern.fullmatch(pin[: -len(".GCLK")]):
            rates[pin[: -len(".GCLK")]] = float(match["rate"])
    return rates


def gate_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="folder of a signoff run with --only power")
    parser.add_argument("--gates", default=r"u_gate_rot_twiddle\d+\.u_icg\w*",
                        help="instances of the gate cells, as a regular expression")
    parser.add_argument("--context", default=r"u_gate_rot\.u_icg\w*",
                        help="gates printed beside them and not judged")
    parser.add_argument("--expect", choices=["closed", "open", "any"], default="any",
                        help="closed: no judged gate toggles; open: at least one does")
    arguments = parser.parse_args()

    window_ns, counted, total = read_window(arguments.run)
    gates = read_rates(arguments.run, re.compile(arguments.gates))
    context = read_rates(arguments.run, re.compile(arguments.context))
    if not gates:
        fail(f"no gate output matches {arguments.gates} in {arguments.run}/activity/activity.tcl")

    print(f"{arguments.run}: {counted}, window {window_ns:.3f} ns; {total}")
    print(f"{'gate':34} {'transitions':>11}")
    toggling = []
    for name in sorted(gates, key=gate_order):
        transitions = gates[name] * window_ns * 1e-9
        print(f"{name:34} {transitions:11.2f}")
        if round(transitions) > 0:
            toggling.append(name)
    for name in sorted(context, key=gate_order):
        print(f"{name:34} {context[name] * window_ns * 1e-9:11.2f}  (not judged)")

    print(f"{len(toggling)} of {len(gates)} gates toggle in the window")
    if arguments.expect == "closed" and toggling:
        print("FAIL: expected every gate closed")
        return 1
    if arguments.expect == "open" and not toggling:
        print("FAIL: expected at least one gate toggling")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
