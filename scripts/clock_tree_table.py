#!/usr/bin/env python3
"""Tabulate clock insertion and skew from the per-session sink arrivals."""

import argparse
import os
import statistics
import sys


def read_session(path):
    session = {"sinks": {}, "raw": [], "faults": [], "complete": False}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "sink":
                domain, _, pin, sink_kind, early, late = fields[1:7]
                arrival = (float(early) + float(late)) / 2
                session["sinks"].setdefault(domain, []).append((arrival, pin, sink_kind))
            elif kind == "raw":
                session["raw"].append(fields[2])
            elif kind == "fault":
                session["faults"].append(fields[1])
            elif kind == "end":
                session["complete"] = True
    return session


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of MODE_CORNER.tsv files")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--insertion-domains", nargs="+", required=True,
                        help="domains whose clock passes the rate mux, held to the insertion limit")
    parser.add_argument("--database", required=True)
    parser.add_argument("--rules", nargs="+", required=True, help="CORNER:RULES, the extraction rules of each corner")
    parser.add_argument("--target", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = []
    misses = []
    raw = {}
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.results, f"{mode}_{corner}.tsv")
            if not os.path.exists(path):
                misses.append(f"{mode} {corner}: no result, the session stopped (see {path[:-4]}.log)")
                continue
            session = read_session(path)
            if not session["complete"]:
                misses.append(f"{mode} {corner}: result cut short")
            misses.extend(f"{mode} {corner}: {fault}" for fault in session["faults"])
            raw.setdefault(mode, set()).update(session["raw"])
            domains = sorted(session["sinks"], key=lambda name: -len(session["sinks"][name]))
            if not domains:
                misses.append(f"{mode} {corner}: no clock domain found")
            for domain in domains:
                sinks = sorted(session["sinks"][domain])
                arrivals = [arrival for arrival, _, _ in sinks]
                earliest, latest = sinks[0], sinks[-1]
                skew = latest[0] - earliest[0]
                limited = domain in args.insertion_domains
                over = [pin for arrival, pin, _ in sinks if limited and arrival > args.insertion_limit]
                macros = sum(kind == "macro" for _, _, kind in sinks)
                failed = bool(over) or skew > args.skew_limit
                rows.append([mode, corner, domain + ("\\*" if macros else ""), str(len(sinks)),
                             f"{earliest[0]:.3f}", f"{statistics.fmean(arrivals):.3f}", f"{latest[0]:.3f}",
                             f"{skew:.3f}", "FAIL" if failed else "pass"])
                if over:
                    misses.append(f"{mode} {corner} {domain}: {len(over)} of {len(sinks)} sinks over "
                                  f"{args.insertion_limit} ns, latest ``{latest[1]}`` at {latest[0]:.3f} ns")
                if skew > args.skew_limit:
                    misses.append(f"{mode} {corner} {domain}: skew {skew:.3f} ns over {args.skew_limit} ns, "
                                  f"from ``{earliest[1]}`` at {earliest[0]:.3f} ns to ``{latest[1]}`` at {latest[0]:.3f} ns")

    header = ["Mode", "Corner", "Domain", "Sinks", "Min (ns)", "Mean (ns)", "Max (ns)", "Skew (ns)", "Result"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def table_line(fields):
        return "  ".join(field.ljust(width) for field, width in zip(fields, widths)).rstrip()

    rules = dict(item.split(":", 1) for item in args.rules)
    missing = [corner for corner in args.corners if corner not in rules]
    if missing:
        sys.exit(f"no extraction rules given for {', '.join(missing)}")
    rules_text = ", ".join(f"{rules[corner]} at {corner}" for corner in args.corners)

    text = [
        f".. Written by make {args.target} from {args.database}. Run the target again rather than edit this file.",
        "",
        "Clock insertion and skew",
        "========================",
        "",
        "Insertion delay is the arrival of the clock's rising edge at each register and memory clock pin behind "
        "the domain's test mux, counted from the clock port through the rate mux (core and sample domains), the test "
        "mux and the clock gates. "
        "The timer propagates the routed tree with parasitics extracted from the routing by "
        f"the kit's rules of each corner ({rules_text}), as the sign-off extracts, and each arrival is taken midway between "
        "the early and the late one, so the 5% derates cancel. Skew is the latest arrival less the earliest in the "
        f"domain. Every sink of a domain whose clock passes the rate mux ({', '.join(args.insertion_domains)}) must be "
        f"reached within {args.insertion_limit} ns, and the skew of every domain must stay at or under "
        f"{args.skew_limit} ns. The insertion of the other domains is listed for reference.",
        "",
        "The memories have a typical view only, so the rows of domains that hold memory clock pins (marked \\*) are "
        "estimates at every corner.",
        "",
    ]
    for mode in args.modes:
        if raw.get(mode):
            groups = sorted({pin.split("/")[0] for pin in raw[mode]})
            text.append(f"In {mode}, {len(raw[mode])} clock pins ahead of the test muxes run on raw clocks and are "
                        f"left out ({', '.join(groups)}).")
    text += ["", rule, table_line(header), rule] + [table_line(row) for row in rows] + [rule, ""]
    if misses:
        text += ["Misses", "------", ""] + [f"- {miss}" for miss in misses] + [""]
    else:
        text += ["Every domain meets both limits in every mode and corner.", ""]

    with open(args.output, "w") as out:
        out.write("\n".join(text))

    plain = [[field.replace("\\", "") for field in row] for row in rows]
    print("\n".join([rule, table_line(header), rule] + [table_line(row) for row in plain] + [rule]))
    for miss in misses:
        print("FAIL " + miss.replace("``", ""))
    print("clock-insertion: " + ("FAIL" if misses else "PASS"))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
