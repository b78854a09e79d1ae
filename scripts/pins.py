#!/usr/bin/env python3
"""Assign the block's ports to edges and ranges from the floorplan."""

import argparse
import fnmatch
import json
import sys

# edge, name patterns in pin order; the first group that matches takes a port
GROUPS = [
    ("converter", "left", ["adc_data*", "afe_clk", "dac_strobe", "dac_data*"]),
    ("streams", "right", ["fft_*", "eq_*", "map_*", "ifft_*", "rxs_*"]),
    ("clocks", "top", ["clk_v", "clk_a", "aclk", "scan_clk"]),
    ("control", "top", ["s_axi_aw*", "s_axi_w*", "s_axi_b*", "s_axi_ar*", "s_axi_r*", "irq",
                        "core_rst_n", "afe_rst_n", "aresetn", "mode_adsl", "mode_ack",
                        "test_mode", "scan_en", "scan_in*", "scan_out*"]),
]

# pin pitch by edge: met3 tracks (0.68 um) on the sides, met2 tracks (0.46 um) on top
PITCH = {"left": 4 * 0.68, "right": 4 * 0.68, "top": 4 * 0.46}


def bits(port):
    if port["width"] == 1:
        return [port["name"]]
    return [f"{port['name']}[{i}]" for i in reversed(range(port["width"]))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--spread", type=float, default=1.25, help="range length over the packed length")
    args = parser.parse_args()

    plan = json.load(open(args.floorplan))
    x0, y0, x1, y1 = plan["core"]
    width, height = plan["macro_size"]
    macros = plan["macros"]

    members = {name: [] for name, _, _ in GROUPS}
    for port in plan["ports"]:
        for name, _, patterns in GROUPS:
            ranked = [i for i, pattern in enumerate(patterns) if fnmatch.fnmatchcase(port["name"], pattern)]
            if ranked:
                members[name].append((ranked[0], port))
                break
        else:
            sys.exit(f"pins: port {port['name']} belongs to no edge")

    # centres along each edge
    south_top = min(m["y"] for m in macros.values()) + height
    north_bottom = max(m["y"] for m in macros.values())
    west_end = min(m["x"] for m in macros.values())
    centres = {
        "converter": (y0 + y1) / 2,
        "streams": (south_top + north_bottom) / 2,
        "clocks": plan["clock_entry"],
        "control": (x0 + west_end) / 2,
    }
    limits = {
        "converter": (y0, y1),
        "streams": (south_top, north_bottom),
        "clocks": (x0, x1),
        "control": (x0, plan["clock_entry"] - 20.0),
    }

    lines = ["set pin_groups {"]
    for name, edge, _ in GROUPS:
        ordered = [bit for _, port in sorted(members[name], key=lambda item: item[0]) for bit in bits(port)]
        if not ordered:
            continue
        length = len(ordered) * PITCH[edge] * args.spread
        low, high = limits[name]
        if length > high - low:
            sys.exit(f"pins: {len(ordered)} {name} pins need {length:.0f} um, the {edge} range has {high - low:.0f}")
        start = min(max(centres[name] - length / 2, low), high - length)
        lines.append(f"  {{{edge} {start:.2f} {start + length:.2f} {{{' '.join(ordered)}}}}}")
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
