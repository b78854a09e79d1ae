import time

import numpy as np

from . import bound, cordic, drift, framer, rotation, system
from .slips import NOISE, PASS_RATE, PPM, RATE, WARM, nominal, parallel

BOUND = 4
S1_STEPS = 12
S3_STEPS = BOUND + 6
LATENCY_CYCLES = 8000
ECHO_RISE_DB = 1.0
NEAR_ZERO = (0.0, 0.001, -0.001)

# reload intervals of the drift bound at the highest pass rate
RELOAD_SECONDS = {mode: bound.reload_seconds(mode) for mode in ("vdsl", "adsl")}

# Bad inputs of a case: line options that its check must catch. The design's margin runs no pass near zero
# offset, so the drift fault narrows the margin until passes run below the highest rate in both modes, and
# gives the twiddles a gain that each of them then adds to the words.
FAULT_MARGIN = 655
FAULT_GAIN = 1.004
FAULTS = {
    "v5-drift": {
        "case": "v5", "options": {"margin": FAULT_MARGIN, "twiddles": cordic.table(FAULT_GAIN)},
        "text": f"h = {FAULT_MARGIN / 65536:.2f} and twiddles of gain {FAULT_GAIN}",
    },
}


def steps_of(line):
    midpoints = line.front.midpoints
    return (sum(1 for m in midpoints if m["step"]), sum(1 for m in midpoints if m["realigned"]),
            sorted({m["multiple"] for m in midpoints if m["multiple"]}))


def symbols_for(mode, steps, ppm=PPM):
    return int(steps / (abs(ppm) * 1e-6 * framer.SYMBOL[mode]))


# S1: windows within B of the office's symbol

def s1_job(mode, ppm, words):
    length = framer.SYMBOL[mode]
    symbols = WARM[mode] + symbols_for(mode, S1_STEPS + 2) + 2
    line = system.Line(mode, ppm, (symbols + 3) * length, far="pilot", echo=False, bound=BOUND)
    records, _, _ = system.run(line, words, symbols, nominal=nominal(ppm))
    steps, realignments, _ = steps_of(line)
    offsets = np.array([r["offset"] for r in records])
    return {
        "steps": steps, "realignments": realignments,
        "worst_d": max(abs(m["displacement"]) for m in line.front.midpoints),
        "worst_offset": float(np.abs(offsets).max()),
        "lengths": sorted({r["samples"] for r in records}),
        "count_matches": all(r["count"] == r["displacement"] % 4096 for r in records),
        "covered": steps >= S1_STEPS and realignments >= 2,
    }


def s1_faults(mode, r):
    faults = []
    if r["worst_d"] > BOUND or r["worst_offset"] > BOUND + 0.5:
        faults.append(f"window {r['worst_offset']:.2f} samples off")
    if r["lengths"] != [framer.SYMBOL[mode]]:
        faults.append(f"symbols of {r['lengths']} samples")
    if not r["count_matches"]:
        faults.append("M differs from D")
    return faults


def s1_row(r):
    return (f"{r['steps']:5d} {r['realignments']:7d} {r['worst_d']:7d} {r['worst_offset']:9.3f} "
            f"{','.join(map(str, r['lengths'])):>8} {'yes' if r['count_matches'] else 'no':>5}")


# S3: passes follow the tags through a slow FFT

def s3_job(mode, ppm, words):
    length = framer.SYMBOL[mode]
    symbols = WARM[mode] + symbols_for(mode, S3_STEPS)
    line = system.Line(mode, ppm, (symbols + 3) * length, latency_cycles=LATENCY_CYCLES, far="full", echo=True,
                       bound=BOUND)
    records, _, _ = system.run(line, words, symbols, nominal=nominal(ppm))
    steps, realignments, _ = steps_of(line)
    settled = records[WARM[mode]:]
    quiet = [j for j in range(1, len(settled)) if not settled[j]["passes"] and not settled[j - 1]["passes"]]
    passed = [j for j in range(1, len(settled)) if settled[j]["passes"]]

    def change(key, j):
        return abs(system.wrap_degrees(settled[j][key] - settled[j - 1][key]))

    return {
        "steps": steps, "realignments": realignments, "passes": len(passed),
        "early": sum(1 for r in settled if r["count"] != r["displacement"] % 4096),
        "jitter": max((change("pilot", j) for j in quiet), default=0.0),
        "jump": max((change("pilot", j) for j in passed), default=0.0),
        "monitor_quiet": max((change("monitor", j) for j in quiet), default=0.0),
        "monitor_jump": max((change("monitor", j) for j in passed), default=0.0),
        "covered": len(passed) >= 2 and realignments >= 1 and len(quiet) >= 2,
    }


def s3_faults(mode, r):
    faults = []
    if r["early"]:
        faults.append(f"{r['early']} symbols turned early")
    if r["jump"] > max(2 * r["jitter"], 0.5):
        faults.append(f"pilot moved {r['jump']:.2f} deg across a pass")
    return faults


def s3_row(r):
    return (f"{r['steps']:5d} {r['realignments']:7d} {r['passes']:6d} {r['early']:5d} {r['jitter']:7.3f} "
            f"{r['jump']:7.3f} {r['monitor_quiet']:7.3f} {r['monitor_jump']:7.3f}")


# S5 and V1: residual echo across steps of both signs and a realignment

def echo_job(mode, ppm, words):
    length = framer.SYMBOL[mode]
    symbols = symbols_for(mode, BOUND + 4) + 4
    line = system.Line(mode, ppm, (symbols + 3) * length, far=None, echo=True, phase=0x80000000, bound=BOUND)
    records, _, _ = system.run(line, words, symbols, loop_enable=False,
                               nominal=int(round(system.true_increment(ppm))))
    steps, realignments, multiples = steps_of(line)
    midpoints = line.front.midpoints
    first = next((m["symbol"] for m in midpoints if m["multiple"]), None)
    realigned = next((m["symbol"] for m in midpoints if m["realigned"]), None)
    result = {"steps": steps, "realignments": realignments, "multiples": multiples,
              "covered": first is not None and first > 0 and realigned is not None and min(multiples) < 0 < max(multiples)}
    if result["covered"]:
        result["baseline"] = max(r["echo_db"] for r in records[:first])
        result["worst"] = max(r["echo_db"] for r in records[first:])
        result["realigned"] = records[realigned]["echo_db"]
    return result


def echo_faults(mode, r):
    if r["worst"] > r["baseline"] + ECHO_RISE_DB:
        return [f"residual {r['worst'] - r['baseline']:.1f} dB above trained"]
    return []


def echo_row(r):
    figures = (f"{r['baseline']:7.1f} {r['worst']:7.1f} {r['realigned']:9.1f}" if r["covered"]
               else f"{'-':>7} {'-':>7} {'-':>9}")
    return f"{r['steps']:5d} {r['realignments']:7d} {','.join(f'{m:+d}' for m in r['multiples']):>10} {figures}"


# V5: near zero offset with the delay started at the wrap

def v5_job(mode, ppm, words, **options):
    length = framer.SYMBOL[mode]
    symbols = int(round(RELOAD_SECONDS[mode] * RATE[mode] / length))
    line = system.Line(mode, ppm, (symbols + 3) * length, far="pilot", echo=False, noise=NOISE[mode], phase=0,
                       **options)
    records, path, _ = system.run(line, words, symbols, nominal=int(round(system.true_increment(ppm))))
    seconds = symbols * length / RATE[mode]
    count = sum(len(r["passes"]) for r in records)
    trained = words[0][:rotation.FEQ_TONES] + 1j * words[1][:rotation.FEQ_TONES]
    expected = trained * np.exp(-2j * np.pi * path.count * np.arange(rotation.FEQ_TONES) / line.size)
    now = path.words_re[:rotation.FEQ_TONES] + 1j * path.words_im[:rotation.FEQ_TONES]
    used = np.arange(line.tones)
    mu = line.mu[:line.position] / 65536
    return {
        "seconds": seconds, "passes": count, "rate": count / seconds,
        "drift": float(np.abs(20 * np.log10(np.abs(now[used]) / np.abs(expected[used]))).max()),
        "mu_low": float(mu.min()), "mu_high": float(mu.max()),
        "covered": True,
    }


def v5_faults(mode, r):
    faults = []
    if r["rate"] > PASS_RATE[mode]:
        faults.append(f"{r['rate']:.0f} passes a second")
    if r["drift"] > drift.LIMIT_DB:
        faults.append(f"drift {r['drift']:.3f} dB")
    return faults


def v5_row(r):
    return (f"{r['seconds']:7.3f} {r['passes']:6d} {r['rate']:8.1f} {r['mu_low']:7.3f} {r['mu_high']:7.3f} "
            f"{r['drift']:8.4f}")


CASES = {
    "s1": {
        "id": "S1", "job": s1_job, "offsets": (PPM, -PPM), "faults": s1_faults, "row": s1_row,
        "check": f"a window leaves B = {BOUND} of its trained place",
        "figure": lambda rs: f"worst window {max(r['worst_offset'] for r in rs):.3f} samples off, "
                             f"{sum(r['realignments'] for r in rs)} realignments",
        "limit": f"{BOUND} samples, +0.5 loop error",
        "title": f"S1: {S1_STEPS} steps after lock, B = {BOUND}, loop closed on the pilot, no echo",
        "head": f"{'steps':>5} {'realign':>7} {'max |D|':>7} {'max |off|':>9} {'samples':>8} {'M = D':>5}",
    },
    "s3": {
        "id": "S3", "job": s3_job, "offsets": (PPM, -PPM), "faults": s3_faults, "row": s3_row,
        "check": "a symbol captured before a step is turned",
        "figure": lambda rs: f"{sum(r['early'] for r in rs)} turned early, pilot across a pass "
                             f"{max(r['jump'] for r in rs):.2f} deg against jitter {min(r['jitter'] for r in rs):.2f} "
                             f"to {max(r['jitter'] for r in rs):.2f}",
        "limit": "pilot across a pass within twice its jitter or 0.5 deg",
        "title": f"S3: FFT latency {LATENCY_CYCLES} core cycles, B = {BOUND}, full tone set with echo, loop closed; "
                 "pilot and tone N/4 changes in deg between quiet symbols and across a pass",
        "head": f"{'steps':>5} {'realign':>7} {'passes':>6} {'early':>5} {'jitter':>7} {'at pass':>7} "
                f"{'N/4 qt':>7} {'N/4 ps':>7}",
    },
    "s5": {
        "id": "S5", "job": echo_job, "offsets": (PPM, -PPM), "faults": echo_faults, "row": echo_row,
        "check": "residual echo rises across steps and a realignment",
        "figure": lambda rs: f"worst rise {max(r['worst'] - r['baseline'] for r in rs):+.1f} dB, "
                             f"trained {min(r['baseline'] for r in rs):.1f} to {max(r['baseline'] for r in rs):.1f} dB",
        "limit": f"{ECHO_RISE_DB:.0f} dB above trained",
        "title": f"S5/V1: far end off, loop open at the exact rate, B = {BOUND}, echo words turned by the "
                 "conjugate; residual in dB against the echo",
        "head": f"{'steps':>5} {'realign':>7} {'multiples':>10} {'before':>7} {'after':>7} {'realigned':>9}",
    },
    "v5": {
        "id": "V5", "job": v5_job, "offsets": NEAR_ZERO, "faults": v5_faults, "row": v5_row,
        "check": "passes near zero offset exceed the highest rate",
        "figure": lambda rs: f"{max(r['rate'] for r in rs):.0f} passes a second at most, "
                             f"drift {max(r['drift'] for r in rs):.4f} dB",
        "limit": f"{PASS_RATE['vdsl']:.0f} and {PASS_RATE['adsl']:.0f} a second, {drift.LIMIT_DB} dB over the reload",
        "title": f"V5: one reload interval ({RELOAD_SECONDS['vdsl']:.3f} s VDSL2, {RELOAD_SECONDS['adsl']:.3f} s ADSL2+) "
                 f"with the NCO phase at the wrap, noise {NOISE['vdsl']:.0f} and {NOISE['adsl']:.0f} on the "
                 f"converter samples, h = {framer.MARGIN / 65536:.1f}; drift is the worst FEQ word in dB",
        "head": f"{'seconds':>7} {'passes':>6} {'passes/s':>8} {'mu low':>7} {'mu high':>7} {'drift dB':>8}",
    },
}


def run_job(job):
    name, mode, ppm, words, options = job
    return CASES[name]["job"](mode, ppm, words, **options)


def main(names=None, fault=None):
    started = time.time()
    options = {}
    if fault:
        names = [FAULTS[fault]["case"]]
        options = FAULTS[fault]["options"]
    names = names or list(CASES)
    words = {mode: system.calibrate(mode) for mode in ("vdsl", "adsl")}
    jobs = [(name, mode, ppm, words[mode], options) for name in names for mode in ("vdsl", "adsl")
            for ppm in CASES[name]["offsets"]]
    results = dict(zip(((name, mode, ppm) for name, mode, ppm, _, _ in jobs), parallel(run_job, jobs)))

    lines = [f"fault {fault}: {FAULTS[fault]['text']}", ""] if fault else []
    verdicts = []
    for name in names:
        case = CASES[name]
        lines += [case["title"], f"{'mode':5} {'ppm':>6} " + case["head"]]
        faults = []
        missing = []
        for mode in ("vdsl", "adsl"):
            for ppm in case["offsets"]:
                result = results[(name, mode, ppm)]
                lines.append(f"{mode:5} {ppm:+6.3g} " + case["row"](result))
                where = f"{mode} {ppm:+g} ppm"
                if not result["covered"]:
                    missing.append(where)
                else:
                    faults += [f"{where}: {fault}" for fault in case["faults"](mode, result)]
        lines.append("")
        if missing:
            verdict, figure = "not covered", "the run missed its steps or realignment at " + ", ".join(missing)
        elif faults:
            verdict, figure = "holds", "; ".join(faults)
        else:
            verdict, figure = "does not hold", case["figure"]([results[(name, mode, ppm)] for mode in ("vdsl", "adsl")
                                                               for ppm in case["offsets"]])
        verdicts.append((case["id"], case["check"], verdict, figure, case["limit"]))

    for case_id, check, verdict, figure, limit in verdicts:
        lines.append(f"{case_id:3} {check:54} {verdict:13} {figure} ({limit})")
    lines.append(f"run time {time.time() - started:.1f} s")
    print("\n".join(lines))
    return 0 if all(verdict == "does not hold" for _, _, verdict, _, _ in verdicts) else 1

