import math
import time

import numpy as np

from . import cordic, drift, rotation, slips

SMALLEST = 2048
MAGNITUDES = (2048, 4096, 8192, 16384)
HALF_UNIT = 0.5
HORIZON = 1000

# float noise of the exact reference on exactly turned words, in dB and in units
TOLERANCE = 1e-9
SEEDS = range(4)
SEARCH_RING = (2048, 2100)
SEARCH_TONES = range(1, 17)
SEARCH_PASSES = 150
BUILT_RING = (15900, 16384)
BUILT_BOX = 200

_COSINE, _SINE = cordic.table()
GAIN = np.hypot(_COSINE, _SINE) / cordic.ONE

# quarter turns multiply by 0 or +-2^18, so their write-back is exact and adds no rounding
EXACT = (_COSINE % cordic.ONE == 0) & (_SINE % cordic.ONE == 0)


class Bound:
    """|W_0|*low - term <= |W_n| <= |W_0|*high + term for the words of each tone, FEQ and echo alike

    W_n = Q_n*W_0 plus each pass's rounding e_i (half a unit at most in I and in Q) turned by the later twiddles,
    with Q_n the product of the quantized twiddles, so low and high bound |Q_n| and term the rounding.
    """

    def __init__(self, mode, unit=HALF_UNIT, twiddle=True, reload=False):
        self.mode = mode
        self.unit = unit
        self.twiddle = twiddle
        self.tones = np.arange(rotation.FEQ_TONES, dtype=np.int64)
        self.low = np.ones(rotation.FEQ_TONES)
        self.high = np.ones(rotation.FEQ_TONES)
        self.term = np.zeros(rotation.FEQ_TONES)

        # a reload stores the trained word turned by M, one write-back at any angle
        if reload:
            self.widen()

    def widen(self):
        """one write-back at an unknown angle"""
        if self.twiddle:
            self.low = self.low * GAIN.min()
            self.high = self.high * GAIN.max()
            self.term = self.term * GAIN.max()
        self.term = self.term + self.unit * math.sqrt(2)

    def step(self, multiple):
        angles = rotation.angle(multiple, self.tones, self.mode)
        gain = GAIN[angles] if self.twiddle else 1.0
        self.low = self.low * gain
        self.high = self.high * gain
        self.term = self.term * gain + np.where(EXACT[angles], 0.0, self.unit * math.sqrt(2))

    def decibels(self, magnitude, tones=None):
        """largest |20*log10(|W_n| / |W_0|)| that the bound admits for words of the given start magnitude"""
        tones = self.tones if tones is None else tones
        spread = self.term[tones] / magnitude
        upper = 20 * np.log10(self.high[tones] + spread)
        floor = self.low[tones] - spread
        lower = np.full(np.shape(floor), np.inf)
        positive = floor > 0
        lower[positive] = -20 * np.log10(floor[positive])
        return np.maximum(upper, lower)


def passes_within(mode, magnitude, reload=False, unit=HALF_UNIT, twiddle=True, pattern=True):
    """most passes after which every word of at least this magnitude is still within 0.1 dB of its start

    pattern: the 50 ppm passes at the reset bound B, worst over both signs and every start within the cycle;
    otherwise any sequence of passes, each at an unknown angle.
    """
    if not pattern:
        bound = Bound(mode, unit, twiddle, reload)
        for count in range(1, HORIZON + 1):
            bound.widen()
            if bound.decibels(magnitude, np.array([1])).max() > drift.LIMIT_DB:
                return count - 1
        return HORIZON
    worst = HORIZON
    for sign in (1, -1):
        cycle = slips.pattern(mode, sign)
        for offset in range(len(cycle)):
            bound = Bound(mode, unit, twiddle, reload)
            for count in range(1, worst + 1):
                bound.step(cycle[(offset + count - 1) % len(cycle)])
                if bound.decibels(magnitude).max() > drift.LIMIT_DB:
                    worst = count - 1
                    break
    return worst


def reload_seconds(mode):
    """longest reload interval at the 50 ppm pass rate that keeps every word of at least SMALLEST within 0.1 dB"""
    return passes_within(mode, SMALLEST, reload=True) / slips.PASS_RATE[mode]


def compare_run(job):
    """the drift run's words, pass by pass, against the bound of each word's own tone and start magnitude"""
    mode, sign, seed, passes, variants = job
    words_re, words_im = slips.start_words(seed)
    start = words_re + 1j * words_im
    magnitude = np.abs(start)
    tones, echo = rotation.address_tones()
    size = rotation.SYMBOL_SIZE[mode]
    cycle = slips.pattern(mode, sign)
    bounds = [Bound(mode, unit, twiddle) for _, unit, twiddle in variants]
    quantized = start.copy()
    count = 0
    crossing = None
    results = [{"above": 0, "first": None, "vector": 0, "crossing": None, "reached": None} for _ in variants]
    for index in range(1, passes + 1):
        multiple = cycle[(index - 1) % len(cycle)]
        words_re, words_im = rotation.run_pass(words_re, words_im, mode, multiple)
        count += multiple
        angles = rotation.angle(multiple, tones, mode)
        quantized *= (_COSINE[angles] + 1j * np.where(echo, _SINE[angles], -_SINE[angles])) / cordic.ONE

        # the drift run's measure
        turns = np.where(echo, 1, -1) * count * tones
        now = words_re + 1j * words_im
        ratio = now / (start * np.exp(2j * np.pi * turns / size))
        error = np.abs(20 * np.log10(np.abs(ratio)))
        if crossing is None and error.max() > drift.LIMIT_DB:
            crossing = index

        # against each bound, in dB and as the vector off the quantized product
        for bound, result in zip(bounds, results):
            bound.step(multiple)
            limit = bound.decibels(magnitude, tones)
            above = int(np.count_nonzero(error > limit + TOLERANCE))
            result["above"] += above
            if above and result["first"] is None:
                result["first"] = index
            result["vector"] += int(np.count_nonzero(np.abs(now - quantized) > bound.term[tones] + TOLERANCE))
            if result["crossing"] is None and limit.max() > drift.LIMIT_DB:
                result["crossing"] = index
                result["reached"] = float(error.max())
    return {"mode": mode, "sign": sign, "seed": seed, "passes": passes, "crossing": crossing, "results": results}


def search(job):
    """every word of start magnitude in the ring on one tone through the 50 ppm pattern, until one passes 0.1 dB"""
    mode, sign, tone, echo, passes = job
    low, high = SEARCH_RING
    axis = np.arange(-high, high + 1)
    grid_re, grid_im = (part.ravel() for part in np.meshgrid(axis, axis))
    square = grid_re * grid_re + grid_im * grid_im
    inside = (square >= low * low) & (square < high * high)
    start_re, start_im = grid_re[inside], grid_im[inside]
    start = np.hypot(start_re, start_im)
    cycle = slips.pattern(mode, sign)
    words_re, words_im = start_re, start_im
    found = {"mode": mode, "sign": sign, "tone": tone, "echo": echo, "words": len(start), "crossing": None}
    for index in range(1, passes + 1):
        words_re, words_im = rotation.turn(words_re, words_im, cycle[(index - 1) % len(cycle)], tone, mode, echo=echo)
        error = np.abs(20 * np.log10(np.hypot(words_re, words_im) / start))
        if error.max() > drift.LIMIT_DB:
            worst = int(np.argmax(error))
            found.update(crossing=index, word=(int(start_re[worst]), int(start_im[worst])))
            break
    return found


def built(job):
    """words turned once on the tone of largest twiddle gain, whose rounding lies outward on the diagonals

    The gain term is a few hundredths of a unit at the largest words, so only a word that rounds by nearly half a
    unit outward in both parts can show it. Such words lie near the diagonals after the turn.
    """
    mode, sign, echo, variants = job
    tones = np.arange(1, rotation.SYMBOL_SIZE[mode] // 2)
    tone = int(tones[np.argmax(GAIN[rotation.angle(sign, tones, mode)])])
    angle = rotation.angle(sign, tone, mode)
    twiddle = (_COSINE[angle] + 1j * (_SINE[angle] if echo else -_SINE[angle])) / cordic.ONE
    low, high = BUILT_RING
    axis = np.arange(-BUILT_BOX, BUILT_BOX + 1)
    starts = []
    for diagonal in np.exp(1j * np.pi * np.array([0.25, 0.75, 1.25, 1.75])):
        centre = (low + high) / 2 * diagonal * abs(twiddle) / twiddle
        box_re, box_im = np.meshgrid(round(centre.real) + axis, round(centre.imag) + axis)
        starts.append(box_re.ravel() + 1j * box_im.ravel())
    start = np.concatenate(starts)
    start = start[(np.abs(start) >= low) & (np.abs(start) <= high)]
    start_re, start_im = start.real.astype(np.int64), start.imag.astype(np.int64)
    words_re, words_im = rotation.turn(start_re, start_im, sign, tone, mode, echo=echo)
    magnitude = np.abs(start)
    error = np.abs(20 * np.log10(np.hypot(words_re, words_im) / magnitude))
    above = []
    for _, unit, twiddle_gain in variants:
        bound = Bound(mode, unit, twiddle_gain)
        bound.step(sign)
        limit = bound.decibels(magnitude, np.full(len(start), tone))
        above.append(int(np.count_nonzero(error > limit + TOLERANCE)))
    return {"mode": mode, "sign": sign, "echo": echo, "tone": tone, "gain": float(GAIN[angle]),
            "words": len(start), "above": above}


def seed_of(mode, sign, seed):
    """the drift run's seeds for the design rounding in the 50 ppm pattern"""
    return 14 + 10 * (sign > 0) + 100 * (mode == "adsl") + seed


def report(passes=20000, unit=HALF_UNIT, twiddle=True):
    started = time.time()
    design = ("design" if (unit, twiddle) == (HALF_UNIT, True) else "changed", unit, twiddle)
    variants = [design, ("quarter unit", HALF_UNIT / 2, True), ("no twiddle", HALF_UNIT, False)]
    rate = slips.PASS_RATE
    lines = ["Bound on the drift of the stored words: each pass's write-back rounding (at most half a unit in I and",
             "in Q) carried through the later quantized twiddles, and the gain of the quantized twiddles on the",
             f"word, against the drift run's measure |20*log10(|W_n| / |W_0|)| and its limit of {drift.LIMIT_DB} dB.",
             f"Bound computed with a rounding of {unit} unit{'' if twiddle else ' and no twiddle gain'}.", "",
             "Passes within 0.1 dB for every word of at least the start magnitude, worst over every tone, both",
             "signs and every start within the cycle of the 50 ppm pattern; 'reload' adds the write-back that turns",
             "a reloaded word by M; 'any' allows any sequence of passes. Seconds at the 50 ppm pass rate.", "",
             f"{'mode':5} {'|W_0|':>6} {'passes':>6} {'reload':>6} {'any':>6} {'s':>7} {'s reload':>8}"]
    figures = {}
    for mode in ("vdsl", "adsl"):
        for magnitude in MAGNITUDES:
            kept = passes_within(mode, magnitude, unit=unit, twiddle=twiddle)
            reload = passes_within(mode, magnitude, reload=True, unit=unit, twiddle=twiddle)
            free = passes_within(mode, magnitude, reload=True, unit=unit, twiddle=twiddle, pattern=False)
            figures[(mode, magnitude)] = (kept, reload, free)
            lines.append(f"{mode:5} {magnitude:6d} {kept:6d} {reload:6d} {free:6d} {kept / rate[mode]:7.4f} "
                         f"{reload / rate[mode]:8.4f}")
    lines.append("")

    jobs = [(mode, sign, seed_of(mode, sign, seed), passes, variants)
            for mode in ("vdsl", "adsl") for sign in (1, -1) for seed in SEEDS]
    runs = slips.parallel(compare_run, jobs)
    lines += [f"The drift run's words (design rounding, 50 ppm pattern, its four seeds a sign) over {passes} passes,",
              "each word at every pass against the bound for its tone and start magnitude. 'above' counts words",
              "and passes past the bound in dB, 'vector' those farther from the start times the quantized twiddles",
              "than the rounding term. '0.1 dB' is the first pass with a word past 0.1 dB, measured and by the",
              "bound for this set, and 'then' the worst measured word at the bound's pass, in dB.", "",
              f"{'mode':5} {'sign':>4} {'seed':>4} {'bound':>12} {'above':>7} {'first':>6} {'vector':>7} "
              f"{'0.1 dB':>6} {'bound':>6} {'then':>6}"]
    held = True
    control_seen = True
    for run in runs:
        for (name, _, _), result in zip(variants, run["results"]):
            first = result["first"] if result["first"] else "-"
            reached = f"{result['reached']:6.3f}" if result["reached"] is not None else f"{'-':>6}"
            lines.append(f"{run['mode']:5} {run['sign']:+4d} {run['seed']:4d} {name:>12} {result['above']:7d} "
                         f"{first:>6} {result['vector']:7d} {run['crossing'] or '-':>6} "
                         f"{result['crossing'] or '-':>6} {reached}")
        own = run["results"][0]
        if own["above"] or own["vector"] or (run["crossing"] or passes + 1) < (own["crossing"] or passes + 1):
            held = False
        if not run["results"][1]["above"]:
            control_seen = False
    lines.append("")

    jobs = [(mode, sign, tone, echo, SEARCH_PASSES) for mode in ("vdsl", "adsl") for sign in (1, -1)
            for echo in (False, True) for tone in SEARCH_TONES]
    found = slips.parallel(search, jobs)
    lines += [f"Every word of start magnitude {SEARCH_RING[0]} to {SEARCH_RING[1]} on tones {SEARCH_TONES.start} to "
              f"{SEARCH_TONES.stop - 1}, FEQ and echo, through the 50 ppm pattern",
              "of each sign from the start of the cycle; the first word past 0.1 dB and its pass.", "",
              f"{'mode':5} {'sign':>4} {'words':>5} {'tones':>5} {'past 0.1 dB':>11} {'earliest':>8} {'tone':>4} {'word':>14}"]
    searched = {}
    for mode in ("vdsl", "adsl"):
        for sign in (1, -1):
            for echo in (False, True):
                group = [f for f in found if (f["mode"], f["sign"], f["echo"]) == (mode, sign, echo)]
                crossed = [f for f in group if f["crossing"]]
                first = min(crossed, key=lambda f: f["crossing"]) if crossed else None
                if first:
                    searched[mode] = min(searched.get(mode, HORIZON), first["crossing"])
                    if first["crossing"] <= figures[(mode, SEARCH_RING[0])][0]:
                        held = False
                cells = (f"{first['crossing']:8d} {first['tone']:4d} {str(first['word']):>14}" if first
                         else f"{'-':>8} {'-':>4} {'-':>14}")
                lines.append(f"{mode:5} {sign:+4d} {'echo' if echo else 'FEQ':>5} {len(group):5d} {len(crossed):11d} {cells}")
    lines.append("")

    jobs = [(mode, sign, echo, variants) for mode in ("vdsl", "adsl") for sign in (1, -1) for echo in (False, True)]
    cases = slips.parallel(built, jobs)
    lines += [f"Words of start magnitude {BUILT_RING[0]} to {BUILT_RING[1]} that lie near a diagonal after one pass, "
              "turned on the tone of largest",
              "twiddle gain, against each bound after that pass; many round by nearly half a unit outward in both",
              "parts. Counts of words past each bound.", "",
              f"{'mode':5} {'sign':>4} {'part':>5} {'tone':>4} {'gain':>9} {'words':>6} "
              + " ".join(f"{name:>12}" for name, _, _ in variants)]
    gain_seen = True
    for case in cases:
        lines.append(f"{case['mode']:5} {case['sign']:+4d} {'echo' if case['echo'] else 'FEQ':>5} {case['tone']:4d} "
                     f"{case['gain']:9.7f} {case['words']:6d} " + " ".join(f"{count:12d}" for count in case["above"]))
        if case["above"][0]:
            held = False
        if not case["above"][2]:
            gain_seen = False
    lines.append("")
    for mode in ("vdsl", "adsl"):
        crossings = [run["crossing"] for run in runs if run["mode"] == mode and run["crossing"]]
        measured = (f"first word past 0.1 dB after {min(crossings)} passes ({min(crossings) / rate[mode]:.3f} s)"
                    if crossings else f"no word past 0.1 dB in {passes} passes")
        kept, reload, _ = figures[(mode, SMALLEST)]
        lines.append(f"{mode:5} bound: every word of at least {SMALLEST} within 0.1 dB for {kept} passes "
                     f"({kept / rate[mode]:.4f} s), {reload} after a reload ({reload / rate[mode]:.4f} s); measured: "
                     f"{measured}; searched: after {searched.get(mode, '-')} passes")
    lines.append("bound holds: no measured, searched or built word past its bound" if held
                 else "bound does not hold: a measured, searched or built word past its bound")
    lines.append("quarter-unit control exceeded in every run" if control_seen
                 else "quarter-unit control not exceeded in some run")
    lines.append("no-twiddle control exceeded by built words in every case" if gain_seen
                 else "no-twiddle control not exceeded by built words in some case")
    lines.append(f"run time {time.time() - started:.1f} s")
    return lines, figures, not (held and control_seen and gain_seen)
