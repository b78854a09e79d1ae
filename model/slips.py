import math
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from . import cordic, drift, farrow, framer, rotation, system

PPM = 50.0
WARM = {"vdsl": 100, "adsl": 150}
RATE = {"vdsl": 17.664e6, "adsl": 4.416e6}
STEPS = 400
RANGE_POINTS = (-0.5, -0.35, 0.0, 0.5, 1.0, 1.35, 1.5)
WORKERS = 4


def nominal(ppm):
    return int(round(system.true_increment(ppm) * (1 + system.NOMINAL_ERROR)))


def parallel(function, jobs):
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
        return list(pool.map(function, jobs))


# (a) delay range of the receive resampler

def response_error(taps, mu, tones, size):
    """|H(f, mu) - exp(-j*2*pi*f*(c + mu))| of the exact Lagrange filter, in dB, for tones k of an N-point FFT"""
    exact = farrow.exact_coefficients(taps)
    weights = np.array([sum(float(exact[m][k]) * mu ** m for m in range(taps)) for k in range(taps)])
    frequency = np.asarray(tones) / size
    response = np.exp(-2j * np.pi * np.outer(frequency, np.arange(taps))) @ weights
    ideal = np.exp(-2j * np.pi * frequency * (farrow.centre(taps) + mu))
    return 20 * np.log10(np.maximum(np.abs(response - ideal), 1e-12))


def fixed_point_error(taps, mu, tones, size, rng):
    """error of the integer resampler at a constant delay against the ideal delayed multitone, in dB of the signal"""
    count = 8 * size
    phases = rng.uniform(0, 2 * np.pi, len(tones))
    n = np.arange(count)

    def signal(times, amplitude=1.0):
        return np.sum(amplitude * np.cos(2 * np.pi * np.outer(times, tones) / size + phases), axis=1)

    # a quarter of full scale at the peak, so that the resampler's overshoot never saturates
    amplitude = 8000 / np.abs(signal(n)).max()
    samples = np.round(signal(n, amplitude)).astype(np.int64)
    value = int(round(mu * 65536))
    output = farrow.interpolate(samples, np.full(count, value), taps)
    ideal = signal(n - farrow.centre(taps) - value / 65536, amplitude)
    keep = slice(taps, count)
    error = np.mean((output[keep] - ideal[keep]) ** 2)
    return 10 * math.log10(error / np.mean(ideal[keep] ** 2))


def report_range():
    started = time.time()
    size = 4096
    bands = (("k <= 512", np.arange(8, 513, 8)), ("k <= 1024", np.arange(8, 1025, 8)),
             ("k <= 1850", np.arange(8, 1851, 8)))
    lines = ["Receive resampler delay range: error of the Lagrange resampler against an ideal delay at each mu,",
             "worst over each band of VDSL2 tones (N = 4096; the same fractions of the band hold in ADSL2+), exact",
             "response and, in the last column, the integer resampler on a 16-bit multitone of the k <= 512 band.", ""]
    table = {}
    rng = np.random.default_rng(21)
    for taps in (4, 5):
        lines.append(f"FARROW_TAPS {taps}, centre tap {farrow.centre(taps)}")
        lines.append(f"{'mu':>6} " + " ".join(f"{name:>12}" for name, _ in bands) + f" {'fixed, dB':>10}")
        for mu in RANGE_POINTS:
            worst = [float(response_error(taps, mu, tones, size).max()) for _, tones in bands]
            fixed = fixed_point_error(taps, mu, bands[0][1][::2], size, rng)
            table[(taps, mu)] = worst + [fixed]
            cells = " ".join(f"{value:12.1f}" if value > -200 else f"{'exact':>12}" for value in worst)
            lines.append(f"{mu:6.2f} {cells} {fixed:10.1f}")
        lines.append("")
    for mode in ("vdsl", "adsl"):
        symbol = framer.SYMBOL[mode]
        drift_symbol = symbol * PPM * 1e-6
        lines.append(f"{mode}: one symbol's drift at {PPM:.0f} ppm is {drift_symbol:.3f} sample; with h = 0.1 the delay "
                     f"reaches -{0.1 + drift_symbol:.2f} and {1.1 + drift_symbol:.2f} before the jitter")
    lines.append(f"run time {time.time() - started:.1f} s")
    return lines, table


# (b) S1: window held within B over 400 steps

def s1_job(job):
    mode, ppm, bound = job
    length = framer.SYMBOL[mode]
    per_step = 1 / (abs(ppm) * 1e-6 * length)
    symbols = int(WARM[mode] + (STEPS + 2) * per_step) + 2
    words = system.calibrate(mode)
    line = system.Line(mode, ppm, (symbols + 3) * length, far="pilot", echo=False, bound=bound)
    started = time.time()
    records, path, _ = system.run(line, words, symbols, nominal=nominal(ppm))
    midpoints = line.front.midpoints
    steps = sum(1 for m in midpoints if m["step"])
    realignments = sum(1 for m in midpoints if m["realigned"])
    worst_d = max(abs(m["displacement"]) for m in midpoints)
    offsets = np.array([r["offset"] for r in records])
    displacement = np.array([r["displacement"] for r in records])
    loop_error = offsets - displacement
    settled = slice(WARM[mode], None)
    mu = line.mu[:line.position]
    return {
        "mode": mode, "ppm": ppm, "bound": line.front.bound, "symbols": symbols, "steps": steps,
        "realignments": realignments, "worst_d": worst_d,
        "worst_offset": float(np.abs(offsets).max()),
        "worst_loop": float(np.abs(loop_error[settled]).max()),
        "lengths": sorted({r["samples"] for r in records}),
        "mu_low": mu.min() / 65536, "mu_high": mu.max() / 65536,
        "count_matches": all(r["count"] == r["displacement"] % 4096 for r in records),
        "seconds": time.time() - started,
    }


def report_s1():
    started = time.time()
    jobs = [(mode, ppm, bound) for mode in ("vdsl", "adsl") for ppm in (PPM, -PPM) for bound in (None, 4)]
    results = parallel(s1_job, jobs)
    lines = [f"S1: {STEPS} steps after lock at +-{PPM:.0f} ppm, loop closed on the pilot (far end pilot and one monitor tone,",
             "no echo, no noise), 4-tap resamplers. 'offset' is the office time of each window's first sample",
             "against the trained place, 'loop' the offset less D after the warm-up.", "",
             f"{'mode':5} {'ppm':>4} {'B':>3} {'symbols':>7} {'steps':>5} {'realign':>7} {'max |D|':>7} "
             f"{'max |offset|':>12} {'max |loop|':>10} {'samples':>8} {'mu low':>7} {'mu high':>7} {'M = D':>5} {'s':>5}"]
    kept = True
    for r in results:
        ok = r["worst_d"] <= r["bound"] and r["worst_offset"] <= r["bound"] + 0.5 and r["steps"] >= STEPS \
            and r["lengths"] == [framer.SYMBOL[r["mode"]]] and r["count_matches"]
        kept &= ok
        lines.append(f"{r['mode']:5} {r['ppm']:+4.0f} {r['bound']:3d} {r['symbols']:7d} {r['steps']:5d} "
                     f"{r['realignments']:7d} {r['worst_d']:7d} {r['worst_offset']:12.3f} {r['worst_loop']:10.3f} "
                     f"{','.join(map(str, r['lengths'])):>8} {r['mu_low']:7.3f} {r['mu_high']:7.3f} "
                     f"{'yes' if r['count_matches'] else 'no':>5} {r['seconds']:5.0f}")
    lines.append(f"S1 {'does not hold' if kept else 'holds'}: every window within B (+0.5 of loop error) of its "
                 f"trained place, every symbol {framer.SYMBOL['vdsl']} or {framer.SYMBOL['adsl']} samples")
    lines.append(f"run time {time.time() - started:.1f} s")
    return lines, results, not kept


# (c) S3: passes follow the tags through an FFT of 8,000 cycles

def s3_job(job):
    mode, ppm, follow = job
    length = framer.SYMBOL[mode]
    bound = framer.BOUND[mode]
    per_step = 1 / (abs(ppm) * 1e-6 * length)
    symbols = int(WARM[mode] + (bound + 6) * per_step)
    words = system.calibrate(mode)
    line = system.Line(mode, ppm, (symbols + 3) * length, latency_cycles=8000, far="full", echo=True)
    started = time.time()
    records, _, _ = system.run(line, words, symbols, nominal=nominal(ppm), follow_tags=follow)
    settled = records[WARM[mode]:]
    early = [r for r in settled if r["count"] != r["displacement"] % 4096]
    quiet = [j for j in range(1, len(settled)) if not settled[j]["passes"] and not settled[j - 1]["passes"]]
    jitter = max(abs(system.wrap_degrees(settled[j]["pilot"] - settled[j - 1]["pilot"])) for j in quiet)
    spread = max(abs(system.wrap_degrees(r["pilot"])) for r in settled)
    passed = [j for j in range(1, len(settled)) if settled[j]["passes"]]
    jump = max((abs(system.wrap_degrees(settled[j]["pilot"] - settled[j - 1]["pilot"])) for j in passed), default=0)
    monitor_jump = max((abs(system.wrap_degrees(settled[j]["monitor"] - settled[j - 1]["monitor"]))
                        for j in passed), default=0)
    monitor_quiet = max(abs(system.wrap_degrees(settled[j]["monitor"] - settled[j - 1]["monitor"])) for j in quiet)
    return {
        "mode": mode, "ppm": ppm, "follow": follow, "symbols": symbols,
        "steps": sum(1 for m in line.front.midpoints if m["step"]),
        "realignments": sum(1 for m in line.front.midpoints if m["realigned"]),
        "early": len(early), "jitter": jitter, "spread": spread, "jump": jump,
        "monitor_jump": monitor_jump, "monitor_quiet": monitor_quiet,
        "latency": line.latency, "seconds": time.time() - started,
    }


def report_s3():
    started = time.time()
    jobs = [(mode, ppm, follow) for mode in ("vdsl", "adsl") for ppm in (PPM, -PPM) for follow in (True, False)]
    results = parallel(s3_job, jobs)
    lines = ["S3 and R15: FFT latency of 8,000 core cycles from a symbol's last sample to its first bin, loop closed,",
             "full far-end tone set with echo, 4-tap resamplers. 'turned early' counts symbols whose coefficients",
             "were turned by a pass of a later symbol's step (M differs from the window's D). Pilot phases in",
             "degrees: 'jitter' is the largest change between two symbols with no pass between them, 'spread' the",
             "largest pilot phase of any symbol after the warm-up, 'at pass' the largest change across a pass.",
             "'tags' is the design; 'head' passes every queued entry at each symbol end and is the control.", "",
             f"{'mode':5} {'ppm':>4} {'rule':>5} {'symbols':>7} {'steps':>5} {'realign':>7} {'turned early':>12} "
             f"{'jitter':>7} {'spread':>7} {'at pass':>7} {'monitor':>8} {'quiet':>6}"]
    holds = False
    for r in results:
        lines.append(f"{r['mode']:5} {r['ppm']:+4.0f} {'tags' if r['follow'] else 'head':>5} {r['symbols']:7d} "
                     f"{r['steps']:5d} {r['realignments']:7d} {r['early']:12d} {r['jitter']:7.3f} {r['spread']:7.3f} "
                     f"{r['jump']:7.3f} {r['monitor_jump']:8.3f} {r['monitor_quiet']:6.3f}")
        if r["follow"] and (r["early"] or r["jump"] > max(2 * r["jitter"], 0.5)):
            holds = True
    lines.append(f"S3 {'holds' if holds else 'does not hold'}: no symbol captured before a step is turned, and the "
                 "pilot moves across a pass by no more than twice its jitter (or 0.5 deg)")
    lines.append(f"run time {time.time() - started:.1f} s")
    return lines, results, holds


# (d) V1 and S5: residual echo across steps and a realignment

def echo_job(job):
    mode, ppm, turn_echo = job
    length = framer.SYMBOL[mode]
    bound = framer.BOUND[mode]
    per_step = 1 / (abs(ppm) * 1e-6 * length)
    symbols = int((bound + 4) * per_step) + 4
    words = system.calibrate(mode)
    line = system.Line(mode, ppm, (symbols + 3) * length, far=None, echo=True, phase=0x80000000)
    records, _, _ = system.run(line, words, symbols, loop_enable=False,
                               nominal=int(round(system.true_increment(ppm))), turn_echo=turn_echo)
    first_step = next(m["symbol"] for m in line.front.midpoints if m["multiple"])
    realigned = next(m["symbol"] for m in line.front.midpoints if m["realigned"])
    baseline = max(r["echo_db"] for r in records[:first_step])
    after = [r["echo_db"] for r in records[first_step:]]
    at_realign = records[realigned]["echo_db"]
    signs = sorted({m["multiple"] for m in line.front.midpoints if m["multiple"]})
    return {"mode": mode, "ppm": ppm, "turn": turn_echo, "baseline": baseline, "worst": max(after),
            "realign": at_realign, "signs": signs, "symbols": symbols,
            "steps": sum(1 for m in line.front.midpoints if m["step"])}


def report_echo():
    started = time.time()
    jobs = [(mode, ppm, turn) for mode in ("vdsl", "adsl") for ppm in (PPM, -PPM) for turn in (True, False)]
    results = parallel(echo_job, jobs)
    lines = ["V1 and S5: residual echo on the echo tones below 512, far end off, NCO at the exact rate with the loop",
             "open, echo words calibrated at 0 ppm on the trained window, 4-tap resamplers. Residual in dB against",
             "the echo before subtraction; 'before' is the worst symbol before the first step, 'after' the worst",
             "symbol from the first step on, 'realigned' the symbol whose extension held the realignment.",
             "'conjugate' is the design; 'unchanged' writes the echo words back as they were and is the control.", "",
             f"{'mode':5} {'ppm':>4} {'echo words':>10} {'symbols':>7} {'steps':>5} {'multiples':>12} {'before':>7} "
             f"{'after':>7} {'realigned':>9}"]
    holds = False
    for r in results:
        lines.append(f"{r['mode']:5} {r['ppm']:+4.0f} {'conjugate' if r['turn'] else 'unchanged':>10} {r['symbols']:7d} "
                     f"{r['steps']:5d} {','.join(f'{m:+d}' for m in r['signs']):>12} {r['baseline']:7.1f} "
                     f"{r['worst']:7.1f} {r['realign']:9.1f}")
        if r["turn"] and r["worst"] > r["baseline"] + 1.0:
            holds = True
    lines.append(f"V1 {'holds' if holds else 'does not hold'}: the residual stays within 1 dB of its trained level "
                 "across every step and the realignment")
    lines.append(f"run time {time.time() - started:.1f} s")
    return lines, results, holds


# (e) V5: offset near zero with the delay started at the wrap

def v5_job(job):
    mode, ppm, margin, seconds, noise = job
    length = framer.SYMBOL[mode]
    symbols = int(seconds * RATE[mode] / length)
    words = system.calibrate(mode)
    line = system.Line(mode, ppm, (symbols + 3) * length, far="pilot", echo=False, noise=noise, margin=margin,
                       phase=0)
    records, path, _ = system.run(line, words, symbols, nominal=int(round(system.true_increment(ppm))))
    passes = sum(len(r["passes"]) for r in records)
    steps = sum(1 for m in line.front.midpoints if m["step"])
    mu = line.mu[:line.position] / 65536
    pilot = np.array([r["pilot"] for r in records])
    trained = np.array(words[0][:rotation.FEQ_TONES] + 1j * words[1][:rotation.FEQ_TONES])
    expected = trained * np.exp(-2j * np.pi * path.count * np.arange(rotation.FEQ_TONES) / line.size)
    now = path.words_re[:rotation.FEQ_TONES] + 1j * path.words_im[:rotation.FEQ_TONES]
    used = np.arange(line.tones)
    magnitude = np.abs(20 * np.log10(np.abs(now[used]) / np.abs(expected[used])))
    phase = np.abs(np.degrees(np.angle(now[used] / expected[used])))
    return {"mode": mode, "ppm": ppm, "margin": margin, "noise": noise, "seconds": symbols * length / RATE[mode],
            "passes": passes, "steps": steps, "rate": passes / (symbols * length / RATE[mode]),
            "mu_sd": float(np.std(mu)), "mu_low": float(mu.min()), "mu_high": float(mu.max()),
            "pilot_sd": float(np.std(pilot[WARM[mode]:])), "magnitude": float(magnitude.max()),
            "phase": float(phase.max()), "D": int(line.front.displacement)}


NOISE = {"vdsl": 800.0, "adsl": 400.0}


def report_v5(seconds=1.0):
    started = time.time()
    jobs = [(mode, ppm, margin, seconds, NOISE[mode]) for mode in ("vdsl", "adsl") for ppm in (0.0, 0.001, -0.001)
            for margin in (framer.MARGIN, 0)]
    jobs += [(mode, 0.0, framer.MARGIN, seconds, 4 * NOISE[mode]) for mode in ("vdsl", "adsl")]
    results = parallel(v5_job, jobs)
    lines = [f"V5: offsets of 0 and +-0.001 ppm for {seconds:.1f} s of line time in each mode, the delay started at the",
             "wrap (NCO phase 0), loop closed on a pilot with white noise on the converter samples (standard",
             f"deviation {NOISE['vdsl']:.0f} in VDSL2 and {NOISE['adsl']:.0f} in ADSL2+ against a pilot of 400 per tone",
             "component), 4-tap resamplers. h = 0.1 is the design; h = 0 is the control. Drift is the worst FEQ",
             "word against the trained word turned by M, over the tones of the mode.", "",
             f"{'mode':5} {'ppm':>7} {'h':>5} {'noise':>5} {'passes':>6} {'steps':>5} {'passes/s':>8} {'sd of mu':>8} "
             f"{'mu low':>7} {'mu high':>7} {'pilot sd':>8} {'drift dB':>8} {'drift deg':>9}"]
    for r in results:
        lines.append(f"{r['mode']:5} {r['ppm']:+7.3f} {r['margin'] / 65536:5.2f} {r['noise']:5.0f} {r['passes']:6d} {r['steps']:5d} "
                     f"{r['rate']:8.1f} {r['mu_sd']:8.4f} {r['mu_low']:7.3f} {r['mu_high']:7.3f} "
                     f"{r['pilot_sd']:8.3f} {r['magnitude']:8.4f} {r['phase']:9.3f}")
    lines.append(f"run time {time.time() - started:.1f} s")
    return lines, results


# (f) R14 at the highest pass rate

def pattern(mode, sign, realign=True):
    """one realignment cycle at 50 ppm: B steps of one sign, then the realignment by -B"""
    bound = framer.BOUND[mode]
    return [sign] * bound + [-sign * bound] if realign else [sign]


def start_words(seed):
    rng = np.random.default_rng(seed)
    w0_re, w0_im = drift.initial_words(rng)
    e0_re, e0_im = drift.initial_words(rng)
    return (np.concatenate((w0_re, e0_re[:rotation.ECHO_TONES])),
            np.concatenate((w0_im, e0_im[:rotation.ECHO_TONES])))


def dithered_pass(words_re, words_im, mode, multiple, rng):
    """trial outside the design: write-back rounded after adding a uniform random value below 2^18"""
    tones, echo = rotation.address_tones()
    cosine, sine = cordic.table()
    angles = rotation.angle(multiple, tones, mode)
    c = cosine[angles]
    s = np.where(echo, -sine[angles], sine[angles])
    real = words_re * c + words_im * s
    imaginary = words_im * c - words_re * s
    return (np.clip((real + rng.integers(0, 1 << 18, len(real))) >> 18, -32768, 32767),
            np.clip((imaginary + rng.integers(0, 1 << 18, len(real))) >> 18, -32768, 32767))


def drift_run(job):
    mode, sign, rounding, realign, passes, seed = job
    words_re, words_im = start_words(seed)
    start = words_re + 1j * words_im
    tones, echo = rotation.address_tones()
    size = rotation.SYMBOL_SIZE[mode]
    cycle = pattern(mode, sign, realign)
    dither = np.random.default_rng(seed + 500)
    count = 0
    samples = []
    crossing = None
    for index in range(1, passes + 1):
        multiple = cycle[(index - 1) % len(cycle)]
        if rounding == "dither":
            words_re, words_im = dithered_pass(words_re, words_im, mode, multiple, dither)
        else:
            words_re, words_im = rotation.run_pass(words_re, words_im, mode, multiple, rounding)
        count += multiple
        if index % 250 == 0 or crossing is None:
            turns = np.where(echo, 1, -1) * count * tones
            ratio = (words_re + 1j * words_im) / (start * np.exp(2j * np.pi * turns / size))
            magnitude = 20 * np.log10(np.abs(ratio))
            if crossing is None and np.abs(magnitude).max() > drift.LIMIT_DB:
                crossing = index
            if index % 250 == 0:
                samples.append((index, float(np.abs(magnitude).max()), float(magnitude.mean()),
                                float(np.percentile(np.abs(magnitude), 99)),
                                float(np.degrees(np.abs(np.angle(ratio))).max())))
    worst_tones = [int(tones[j]) for j in np.argsort(np.abs(magnitude))[::-1][:4]]
    return {"mode": mode, "sign": sign, "rounding": rounding, "realign": realign, "samples": samples,
            "crossing": crossing, "passes": passes, "seed": seed, "worst_tones": worst_tones}


def twiddle_bias(mode, sign):
    """mean and worst magnitude change in dB that the twiddles alone give per realignment cycle"""
    total = np.zeros(rotation.FEQ_TONES)
    for multiple in pattern(mode, sign):
        angles = rotation.angle(multiple, np.arange(rotation.FEQ_TONES), mode)
        cosine, sine = cordic.table()
        total += 20 * np.log10(np.hypot(cosine[angles], sine[angles]) / cordic.ONE)
    return total / len(pattern(mode, sign))


PASS_RATE = {"vdsl": 883.2 * (1 + 1 / 32), "adsl": 220.8 * (1 + 1 / 8)}


def report_drift(passes=20000):
    started = time.time()
    jobs = []
    for mode in ("vdsl", "adsl"):
        for sign in (1, -1):
            base = 14 + 10 * (sign > 0) + 100 * (mode == "adsl")
            jobs += [(mode, sign, "half_up", True, passes, base + seed) for seed in range(4)]
            jobs += [(mode, sign, "half_even", True, passes, base), (mode, sign, "half_up", False, passes, base),
                     (mode, sign, "dither", True, passes // 4, base), (mode, sign, "dither", False, passes // 4, base)]
    results = parallel(drift_run, jobs)
    lines = [f"R14 at the highest pass rate: up to {passes} passes in the pattern of 50 ppm, B steps of one sign and",
             "one realignment by -B (33 passes a cycle in VDSL2, 9 in ADSL2+), and as the control the one-sign",
             "passes of the first R14 run, over 2,048 FEQ words and 512 echo words of log-uniform magnitude (2,048",
             "to 16,384) and random phase; four sets of words (seeds) for the design's rounding in the 50 ppm",
             "pattern, the first set for the rest. Error against the start turned exactly by the same multiples:",
             "'worst' and '99%' are the largest and the 99th percentile magnitude error of any word, 'mean' the",
             "mean signed magnitude error of all words. 'dither' is a trial outside the design (a uniform random",
             "value below 2^18 added before the shift).", ""]
    lines.append(f"{'mode':5} {'sign':>4} {'pattern':>8} {'rounding':>9} {'seed':>4} {'passes':>7} {'worst dB':>9} "
                 f"{'99% dB':>8} {'mean dB':>9} {'worst deg':>9} {'0.1 dB at':>9} {'s':>6}")
    for r in results:
        for index, worst, mean, percentile, phase in r["samples"]:
            if index in (1000, 5000, r["passes"]):
                seconds = f"{r['crossing'] / PASS_RATE[r['mode']]:6.2f}" if r["crossing"] else f"{'-':>6}"
                lines.append(f"{r['mode']:5} {r['sign']:+4d} {'50 ppm' if r['realign'] else 'one sign':>8} "
                             f"{r['rounding']:>9} {r['seed']:4d} {index:7d} {worst:9.4f} {percentile:8.4f} {mean:9.5f} "
                             f"{phase:9.3f} {r['crossing'] if r['crossing'] else '-':>9} {seconds}")
    lines.append("")
    lines.append(f"passes a second at 50 ppm with the reset bound: {PASS_RATE['vdsl']:.0f} in VDSL2, "
                 f"{PASS_RATE['adsl']:.0f} in ADSL2+")
    for mode in ("vdsl", "adsl"):
        design = [r["crossing"] for r in results if r["mode"] == mode and r["rounding"] == "half_up" and r["realign"]]
        tones = sorted({t for r in results if r["mode"] == mode and r["rounding"] == "half_up" and r["realign"]
                        for t in r["worst_tones"]})
        lines.append(f"{mode:5} design rounding, 50 ppm: first word past 0.1 dB after {min(design)} passes "
                     f"({min(design) / PASS_RATE[mode]:.3f} s); worst tones at the end {tones}")
    lines.append("twiddle magnitude alone, per pass in the 50 ppm pattern: mean and worst over the FEQ tones, dB per 1,000")
    for mode in ("vdsl", "adsl"):
        bias = twiddle_bias(mode, 1)
        lines.append(f"{mode:5} mean {bias.mean() * 1000:+.5f}  worst {np.abs(bias).max() * 1000:.5f}")
    lines.append(f"run time {time.time() - started:.1f} s")
    return lines, results
