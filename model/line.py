import math
import time

import numpy as np

from . import farrow, rotation, tone
from .fixed import sat16
from .loop import LoopFilter, Nco

SETTINGS = {
    "vdsl": {"size": 4096, "prefix": 320, "cycles": 4.5, "pilot": 480, "monitor": 1800,
             "far": (40, 1850, 44), "echo": (40, 500, 20), "kp": 5, "ki": 0, "warm": 100},
    "adsl": {"size": 1024, "prefix": 64, "cycles": 9.0, "pilot": 64, "monitor": 450,
             "far": (33, 470, 11), "echo": (8, 128, 8), "kp": 8, "ki": 2, "warm": 150},
}
TAPS = 6
PATHS = ((0.0, 1.0), (1.7, 0.45), (3.9, -0.2))
ECHO_RESPONSE = (0.0, 0.5, 0.3, -0.12, 0.05)
FAR_AMPLITUDE = 400.0
ECHO_AMPLITUDE = 500.0
REFERENCE_AMPLITUDE = 8192
FFT_GAIN = 8.0
EQUALIZED = 2048
MU_START = 0x8000
TRANSMIT_LAG = 16
NOMINAL_ERROR = 0.005
SLIPS = 20


def previous_pass(words_re, words_im, mode, multiple):
    """the pass of the design before the slip revision: FEQ words turned, echo words written back unchanged"""
    words_re = np.array(words_re, dtype=np.int64)
    words_im = np.array(words_im, dtype=np.int64)
    tones = np.arange(rotation.FEQ_TONES)
    words_re[tones], words_im[tones] = rotation.rotate(words_re[tones], words_im[tones], multiple, tones, mode)
    return words_re, words_im


def qpsk(rng, count, amplitude=1):
    return amplitude * (rng.choice((-1, 1), count) + 1j * rng.choice((-1, 1), count))


def wrap_degrees(value):
    return (value + 180.0) % 360.0 - 180.0


class Simulation:
    def __init__(self, mode, ppm, latency_cycles, total_samples, far_on=True, echo_on=True, borrows=None,
                 held=False, seed=15):
        settings = SETTINGS[mode]
        self.mode = mode
        self.size = settings["size"]
        self.tones = self.size // 2
        self.prefix = settings["prefix"]
        self.length = self.size + self.prefix
        self.cycles = settings["cycles"]
        self.pilot = settings["pilot"]
        self.epsilon = ppm * 1e-6
        self.far_on = far_on
        self.echo_on = echo_on
        self.latency = int(round(latency_cycles / self.cycles))
        self.far_tones = np.union1d(np.arange(*settings["far"]), [self.pilot, settings["monitor"]])
        self.echo_tones = np.union1d(np.arange(*settings["echo"]), [self.pilot])
        self.centre = farrow.centre(TAPS)
        self.time_origin = self.centre + MU_START / 65536

        # borrows move the window towards the start of the cyclic prefix, carries towards its end
        spread = int(math.ceil(PATHS[-1][0])) + 2
        if borrows is None:
            borrows = ppm > 0
        self.window_offset = self.prefix - 4 if borrows else spread + 4
        echo_spread = len(ECHO_RESPONSE) + 2
        self.transmit_offset = self.window_offset - 2 * self.centre - 1 - echo_spread - (self.prefix - echo_spread) // 2

        self.rng = np.random.default_rng(seed)
        self.far_symbols = {}
        self.reference = {}
        self.nco = Nco(MU_START << 16)
        self.held = held
        self.phase_total = MU_START << 16
        self.taken = 0
        self.receive = farrow.Resampler(TAPS)
        self.transmit = farrow.Resampler(TAPS)
        self.mu = np.zeros(total_samples, dtype=np.int64)
        self.dac = np.zeros(total_samples, dtype=np.int64)
        self.rxs = np.zeros(total_samples, dtype=np.int64)
        self.position = 0
        self.slips = []

    def far_symbol(self, index):
        if index not in self.far_symbols:
            symbols = qpsk(self.rng, len(self.far_tones))
            symbols[self.far_tones == self.pilot] = 1 + 1j
            self.far_symbols[index] = symbols
        return self.far_symbols[index]

    def reference_symbol(self, index):
        if index not in self.reference:
            self.reference[index] = qpsk(self.rng, len(self.echo_tones), REFERENCE_AMPLITUDE)
        return self.reference[index]

    def multitone(self, times, symbol, tones, weights):
        index = np.floor(times / self.length).astype(np.int64)
        offset = times - index * self.length - self.prefix
        total = np.zeros(len(times))
        for value in np.unique(index):
            member = index == value
            phases = np.exp(2j * np.pi * np.outer(offset[member], tones) / self.size)
            total[member] = np.real(phases @ (weights * symbol(int(value))))
        return total

    def generate(self, stop, increment):
        start = self.position
        count = stop - start
        if count <= 0:
            return
        indices = np.arange(start, stop)
        if self.held:
            mu = self.held_fraction(indices, increment)
        else:
            slips, mu, _ = self.nco.advance_block(increment, count)
            for offset in np.nonzero(slips)[0]:
                self.slips.append((start + int(offset), int(slips[offset])))
        self.mu[start:stop] = mu

        samples = np.zeros(count)
        if self.far_on:
            times = self.time_origin + indices / (1 + self.epsilon)
            for delay, gain in PATHS:
                samples += gain * self.multitone(times - delay, self.far_symbol, self.far_tones, FAR_AMPLITUDE)

        transmit = self.multitone((indices - self.transmit_offset).astype(np.float64), self.reference_symbol,
                                  self.echo_tones, ECHO_AMPLITUDE / REFERENCE_AMPLITUDE)
        transmit = sat16(np.round(transmit).astype(np.int64))
        lagged = indices - TRANSMIT_LAG
        mu_lagged = np.where(lagged >= 0, self.mu[np.maximum(lagged, 0)], MU_START)
        mu_transmit = 65535 - mu_lagged
        self.dac[start:stop] = self.transmit.run(transmit, mu_transmit)
        if self.echo_on:
            for delay, gain in enumerate(ECHO_RESPONSE):
                if gain:
                    source = indices - delay
                    samples += gain * np.where(source >= 0, self.dac[np.maximum(source, 0)], 0)

        adc = sat16(np.round(samples).astype(np.int64))
        self.rxs[start:stop] = self.receive.run(adc, mu)
        self.position = stop

    def held_fraction(self, indices, increment):
        """the wrap waits for the middle of the next cyclic prefix, and mu runs past [0, 1) meanwhile"""
        totals = self.phase_total + increment * np.arange(1, len(indices) + 1, dtype=np.int64)
        taken = np.full(len(indices), self.taken, dtype=np.int64)
        first = indices[0] - self.window_offset + self.prefix // 2
        symbol = -(-first // self.length)
        while True:
            point = symbol * self.length + self.window_offset - self.prefix // 2
            if point >= indices[-1] + 1:
                break
            offset = point - indices[0]
            wraps = int(totals[offset] // (1 << 32))
            if wraps != self.taken:
                self.slips.append((int(point), wraps - self.taken))
                self.taken = wraps
            taken[offset:] = self.taken
            symbol += 1
        self.phase_total = int(totals[-1])
        return (totals >> 16) - taken * 65536

    def window_end(self, symbol):
        return symbol * self.length + self.window_offset + self.size

    def bins(self, symbol):
        end = self.window_end(symbol)
        spectrum = np.fft.fft(self.rxs[end - self.size:end])[:self.tones] * (2 * FFT_GAIN / self.size)
        return (sat16(np.round(spectrum.real).astype(np.int64)),
                sat16(np.round(spectrum.imag).astype(np.int64)))


def calibrate(mode, ppm):
    """feq and echo words measured at 0 ppm with the loop off, far end and echo apart, on the run's window"""
    estimates = {}
    for part in ("far", "echo"):
        symbols = 12
        simulation = Simulation(mode, 0.0, 0, (symbols + 2) * SETTINGS[mode]["size"] * 2,
                                far_on=part == "far", echo_on=part == "echo", borrows=ppm > 0)
        simulation.generate(simulation.window_end(symbols) + 1, 0)
        tones = simulation.far_tones if part == "far" else simulation.echo_tones
        total = np.zeros(len(tones), dtype=complex)
        for symbol in range(2, symbols):
            y_re, y_im = simulation.bins(symbol)
            sent = simulation.far_symbol(symbol) if part == "far" else simulation.reference_symbol(symbol)
            total += (y_re[tones] + 1j * y_im[tones]) / sent
        estimates[part] = (tones, total / (symbols - 2))
    tones_total = SETTINGS[mode]["size"] // 2
    feq = np.full(tones_total, 8192 + 0j)
    far_tones, gain = estimates["far"]
    feq[far_tones] = 8192 * EQUALIZED / gain
    echo = np.zeros(rotation.ECHO_TONES, dtype=complex)
    echo_tones, response = estimates["echo"]
    echo[echo_tones] = response * 32768
    if np.abs(feq).max() > 32767 or np.abs(echo).max() > 32767:
        raise ValueError("calibrated words out of range")
    words_re = np.full(rotation.POSITIONS, 8192, dtype=np.int64)
    words_im = np.zeros(rotation.POSITIONS, dtype=np.int64)
    words_re[:tones_total] = np.round(feq.real)
    words_im[:tones_total] = np.round(feq.imag)
    words_re[rotation.FEQ_TONES:] = np.round(echo.real)
    words_im[rotation.FEQ_TONES:] = np.round(echo.imag)
    return words_re, words_im


def phase_of(value):
    return float(np.degrees(np.angle(value * (1 - 1j))))


def simulate(mode, ppm, latency_cycles, words, held=False):
    settings = SETTINGS[mode]
    size = settings["size"]
    length = size + settings["prefix"]
    per_slip = 1 / (abs(ppm) * 1e-6 * length)
    symbols = int(settings["warm"] + (SLIPS + 3) * per_slip) + 2
    simulation = Simulation(mode, ppm, latency_cycles, (symbols + 2) * length, held=held)
    true_increment = -ppm * 1e-6 / (1 + ppm * 1e-6) * 2 ** 32
    nominal = int(round(true_increment * (1 + NOMINAL_ERROR)))
    loop = LoopFilter(settings["kp"], settings["ki"], nominal)
    words_re, words_im = words[0].copy(), words[1].copy()
    pilot = settings["pilot"]
    monitor = settings["monitor"]
    pilot_delay = int(math.ceil((pilot + 11) / settings["cycles"]))

    increment = nominal
    update = None
    applied = 0
    before = (words_re.copy(), words_im.copy())
    records = []
    for symbol in range(symbols):
        first_bin = simulation.window_end(symbol) + simulation.latency
        if update is not None and update[0] < first_bin:
            simulation.generate(update[0], increment)
            increment = update[1]
            update = None
        simulation.generate(first_bin, increment)

        deadline = simulation.window_end(symbol) - size if held else first_bin
        while applied < len(simulation.slips) and simulation.slips[applied][0] < deadline:
            before = (words_re.copy(), words_im.copy())
            words_re, words_im = previous_pass(words_re, words_im, mode, simulation.slips[applied][1])
            applied += 1

        y_re, y_im = simulation.bins(symbol)
        reference = simulation.reference_symbol(symbol)
        x = np.zeros(rotation.ECHO_TONES, dtype=complex)
        x[simulation.echo_tones] = reference
        h_re, h_im = words_re[rotation.FEQ_TONES:], words_im[rotation.FEQ_TONES:]
        out = tone.symbol(y_re, y_im, words_re, words_im, h_re, h_im,
                          x.real.astype(np.int64), x.imag.astype(np.int64))
        unturned = tone.symbol(y_re, y_im, before[0], before[1], h_re, h_im,
                               x.real.astype(np.int64), x.imag.astype(np.int64))
        error = tone.pilot_error(out["z_re"][pilot], out["z_im"][pilot], 0, 0)
        update = (first_bin + pilot_delay, loop.update(error))

        sent = simulation.far_symbol(symbol)[simulation.far_tones == monitor][0]
        records.append({
            "pilot": phase_of(out["e_re"][pilot] + 1j * out["e_im"][pilot]),
            "pilot_unturned": phase_of(unturned["e_re"][pilot] + 1j * unturned["e_im"][pilot]),
            "monitor": phase_of((out["e_re"][monitor] + 1j * out["e_im"][monitor]) / sent * (1 + 1j)),
            "start": simulation.window_end(symbol) - size,
            "end": simulation.window_end(symbol),
            "first_bin": first_bin,
            "error": error,
        })
    return simulation, records, loop


def analyse(simulation, records, warm, held=False):
    slips = [slip for slip in simulation.slips if slip[0] >= records[warm]["start"]][:SLIPS]
    rows = []
    for position, multiple in slips:
        key, limit = ("start", position) if held else ("first_bin", position)
        turned = next(j for j, r in enumerate(records) if r[key] > limit)
        stepped = next(j for j, r in enumerate(records) if r["start"] >= position)
        before = turned - 1
        straddle = [j for j in range(turned, stepped) if records[j]["start"] < position < records[j]["end"]]
        wrong = [j for j in range(turned, stepped) if records[j]["end"] <= position]
        following = [slip for slip in simulation.slips if slip[0] > position]
        last = len(records)
        if following:
            last = next(j for j, r in enumerate(records) if r[key] > following[0][0]) - 1
        base = records[before]

        def step(j, key="pilot"):
            return wrap_degrees(records[j][key] - base[key])

        after = [abs(step(j)) for j in range(stepped, last)]
        rows.append({
            "position": position,
            "multiple": multiple,
            "in_window": position - records[straddle[0]]["start"] if straddle else None,
            "unturned": wrap_degrees(records[stepped]["pilot_unturned"] - base["pilot"]),
            "turned": step(stepped),
            "after": max(after) if after else 0.0,
            "straddle": step(straddle[0]) if straddle else None,
            "straddle_monitor": step(straddle[0], "monitor") if straddle else None,
            "wrong": [step(j) for j in wrong],
            "wrong_monitor": [step(j, "monitor") for j in wrong],
        })
    quiet = []
    positions = np.array([slip[0] for slip in simulation.slips])
    for j in range(warm + 1, len(records)):
        low = records[j - 1]["start"]
        high = records[j]["first_bin"]
        if not np.any((positions >= low) & (positions <= high)):
            quiet.append(abs(wrap_degrees(records[j]["pilot"] - records[j - 1]["pilot"])))
    return rows, max(quiet) if quiet else float("nan")


def format_run(mode, ppm, latency_cycles, variant, simulation, records, loop, rows, jitter):
    settings = SETTINGS[mode]
    size = settings["size"]
    pilot = settings["pilot"]
    monitor = settings["monitor"]
    theory = 360.0 * pilot / size
    lines = [f"{mode} {ppm:+.0f} ppm, {variant}, first bin {simulation.latency} samples ({latency_cycles} core cycles) "
             f"after the window end, pilot tone {pilot}, monitor tone {monitor}, kp {settings['kp']}, "
             f"ki {settings['ki']}, final integral {loop.integral}",
             f"{'slip':>4} {'m':>3} {'in window':>9} {'no turn':>8} {'turned':>8} {'after':>7} "
             f"{'straddle':>9} {'monitor':>8} {'wrong':>8} {'monitor':>8}"]
    for index, row in enumerate(rows):
        in_window = f"{row['in_window']:9d}" if row["in_window"] is not None else f"{'prefix':>9}"
        straddle = f"{row['straddle']:9.2f} {row['straddle_monitor']:8.2f}" if row["straddle"] is not None \
            else f"{'-':>9} {'-':>8}"
        wrong = f"{row['wrong'][0]:8.2f} {row['wrong_monitor'][0]:8.2f}" if row["wrong"] else f"{'-':>8} {'-':>8}"
        lines.append(f"{index + 1:4d} {row['multiple']:+3d} {in_window} {row['unturned']:8.2f} {row['turned']:8.3f} "
                     f"{row['after']:7.3f} {straddle} {wrong}")
    straddles = [abs(r["straddle"]) for r in rows if r["straddle"] is not None]
    wrongs = [abs(w) for r in rows for w in r["wrong"]]
    summary = {
        "mode": mode, "ppm": ppm, "latency": latency_cycles, "variant": variant, "theory": theory,
        "unturned": max(abs(r["unturned"]) for r in rows),
        "turned": max(abs(r["turned"]) for r in rows),
        "after": max(r["after"] for r in rows),
        "straddle_count": len(straddles), "straddle": max(straddles) if straddles else 0.0,
        "straddle_monitor": max((abs(r["straddle_monitor"]) for r in rows if r["straddle"] is not None),
                                default=0.0),
        "wrong_count": len(wrongs), "wrong": max(wrongs) if wrongs else 0.0,
        "jitter": jitter, "slips": len(rows),
    }
    lines.append(f"  step without turning {summary['unturned']:.2f} deg (360*k/N = {theory:.2f}), "
                 f"with turning {summary['turned']:.3f} deg, jitter between symbols with no slip {jitter:.3f} deg")
    return lines, summary


def main(folder):
    lines = ["R15 slip step and cancellation. Far end: multitone with a fixed QPSK pilot through three paths",
             f"{PATHS} at the office rate; local converter offset by the stated ppm; echo of the local",
             f"transmitter through {ECHO_RESPONSE} on the local grid; both {TAPS}-tap resamplers, the NCO, loop,",
             "tone path and rotation in fixed point as specified; FFT in floating point rounded to 16 bits.",
             "Feq and echo words are measured at 0 ppm. Phases in degrees against the last symbol read before",
             "the slip's pass: 'no turn' is the first fully stepped symbol equalized with the words before",
             "the pass, 'turned' the same symbol as read, 'after' the largest deviation of later symbols up to",
             "the next slip, 'straddle' a symbol whose window holds the step, 'wrong' a symbol whose window",
             "ended before the slip but whose first bin came after it. 'specified' takes the slip at the NCO",
             "wrap and turns every symbol whose first bin follows it. 'held' is a trial outside the",
             "specification: the wrap waits for the middle of the next cyclic prefix (mu runs past [0, 1)",
             "meanwhile) and the turn applies from the first window that starts after the slip.", ""]
    summaries = []
    variants = (("specified", 0, False), ("specified", 4000, False), ("held", 4000, True))
    for mode in ("vdsl", "adsl"):
        for ppm in (50.0, -50.0):
            words = calibrate(mode, ppm)
            for variant, latency_cycles, held in variants:
                start = time.time()
                simulation, records, loop = simulate(mode, ppm, latency_cycles, words, held)
                rows, jitter = analyse(simulation, records, SETTINGS[mode]["warm"], held)
                run_lines, summary = format_run(mode, ppm, latency_cycles, variant, simulation, records, loop,
                                                rows, jitter)
                lines += run_lines
                lines.append(f"  run time {time.time() - start:.1f} s")
                lines.append("")
                summaries.append(summary)
    lines.append(f"{'mode':5} {'ppm':>4} {'slip':>9} {'latency':>7} {'slips':>5} {'360k/N':>7} {'no turn':>8} {'turned':>7} "
                 f"{'after':>6} {'jitter':>6} {'straddled':>9} {'worst':>7} {'monitor':>7} {'wrong':>5} {'worst':>7}")
    for s in summaries:
        lines.append(f"{s['mode']:5} {s['ppm']:+4.0f} {s['variant']:>9} {s['latency']:7d} {s['slips']:5d} {s['theory']:7.2f} "
                     f"{s['unturned']:8.2f} {s['turned']:7.3f} {s['after']:6.3f} {s['jitter']:6.3f} "
                     f"{s['straddle_count']:9d} {s['straddle']:7.2f} {s['straddle_monitor']:7.2f} "
                     f"{s['wrong_count']:5d} {s['wrong']:7.2f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    (folder / "r15_slips.txt").write_text(text)
