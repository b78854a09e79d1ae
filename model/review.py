import argparse
import contextlib
import math
import sys
import time

import numpy as np

from . import line, rotation, tone
from .loop import Nco

MODE = "vdsl"
PPM = 50.0
CONVERTER_RATE = 17.664e6
MER_DROP_DB = 10.0
PHASE_LIMIT_DEG = 5.0
ECHO_RISE_DB = 3.0
DESIGN_TAPS = 4


def true_increment(ppm):
    return -ppm * 1e-6 / (1 + ppm * 1e-6) * 2 ** 32


def office_offset(simulation, index, symbol):
    """office time of resampled sample index, from the start of the office's symbol (cyclic extension first)"""
    mu = simulation.mu[index] / 65536
    office = simulation.time_origin + (index - simulation.centre - mu) / (1 + simulation.epsilon)
    return office - symbol * simulation.length


def mer_db(reference, received):
    error = np.sum(np.abs(received - reference) ** 2)
    return 10 * math.log10(np.sum(np.abs(reference) ** 2) / max(error, 1e-12))


@contextlib.contextmanager
def design_taps():
    saved = line.TAPS
    line.TAPS = DESIGN_TAPS
    try:
        yield
    finally:
        line.TAPS = saved


@contextlib.contextmanager
def monitor_tone(mode, index):
    settings = line.SETTINGS[mode]
    saved = settings["monitor"]
    settings["monitor"] = index
    try:
        yield
    finally:
        settings["monitor"] = saved


def window_drift(mode=MODE, ppm=PPM):
    """the design's count, one resampled sample per converter sample, with the NCO at the exact rate and the
    coefficients turned by every slip before the next first bin; the loop is left open so that only the drift
    moves the equalized tones"""
    settings = line.SETTINGS[mode]
    size = settings["size"]
    length = size + settings["prefix"]
    per_slip = 1 / (abs(ppm) * 1e-6 * length)
    symbols = int(settings["warm"] + 2 * (settings["prefix"] + 16) * per_slip) + 2
    words_re, words_im = line.calibrate(mode, ppm)
    simulation = line.Simulation(mode, ppm, 0, (symbols + 2) * length)
    increment = int(round(true_increment(ppm)))

    # the interpolator's own error grows towards the band edge, so the check keeps to the lower half
    far = simulation.far_tones[simulation.far_tones < size // 4]

    applied = 0
    records = []
    for symbol in range(symbols):
        first_bin = simulation.window_end(symbol) + simulation.latency
        simulation.generate(first_bin, increment)
        while applied < len(simulation.slips) and simulation.slips[applied][0] < first_bin:
            words_re, words_im = line.previous_pass(words_re, words_im, mode, simulation.slips[applied][1])
            applied += 1

        y_re, y_im = simulation.bins(symbol)
        x = np.zeros(rotation.ECHO_TONES, dtype=complex)
        x[simulation.echo_tones] = simulation.reference_symbol(symbol)
        out = tone.symbol(y_re, y_im, words_re, words_im, words_re[rotation.FEQ_TONES:],
                          words_im[rotation.FEQ_TONES:], x.real.astype(np.int64), x.imag.astype(np.int64))

        start = simulation.window_end(symbol) - size
        sent = simulation.far_symbol(symbol)[simulation.far_tones < size // 4]
        received = out["e_re"][far] + 1j * out["e_im"][far]
        records.append({
            "symbol": symbol,
            "start": start,
            "slips": sum(1 for position, _ in simulation.slips if position < start),
            "step": any(start <= position < start + size for position, _ in simulation.slips),
            "offset": office_offset(simulation, start, symbol),
            "mer": mer_db(line.EQUALIZED * sent, received),
        })
        # stop once the clean symbols have lost the margin, or the window has crossed the whole extension
        clean = [r["mer"] for r in records[settings["warm"]:] if not r["step"]]
        if len(clean) > 60 and records[-1]["offset"] < 0:
            lost = np.median(clean[-5:]) < np.median(clean[:50]) - MER_DROP_DB
            if lost or records[-1]["offset"] < -settings["prefix"]:
                break
    return simulation, records


def report_window_drift():
    started = time.time()
    simulation, records = window_drift()
    settings = line.SETTINGS[MODE]
    warm = settings["warm"]
    spread = int(math.ceil(line.PATHS[-1][0])) + 2
    clean = [r for r in records[warm:] if not r["step"]]
    baseline = float(np.median([r["mer"] for r in clean[:50]]))
    lines = [f"S1 window drift, {MODE} {PPM:+.0f} ppm, NCO at the exact rate: window start in office samples from "
             f"the start of its symbol (the data starts at {settings['prefix']}, channel and interpolator spread "
             f"about {spread}); MER over the far-end tones below {settings['size'] // 4} of symbols with no step in "
             f"their window, resamplers of {DESIGN_TAPS} taps",
             f"{'symbol':>6} {'slips':>5} {'time s':>7} {'offset':>8} {'MER dB':>7}"]
    shown = [r for r in clean if r["symbol"] % 150 == 0 or r["offset"] < 2 * spread]
    for record in shown[:: max(1, len(shown) // 24)] + [clean[-1]]:
        lines.append(f"{record['symbol']:6d} {record['slips']:5d} {record['start'] / CONVERTER_RATE:7.3f} "
                     f"{record['offset']:8.2f} {record['mer']:7.2f}")

    leaving = next((r for r in clean if r["offset"] < spread), None)
    failed = next((clean[i] for i in range(4, len(clean))
                   if np.median([r["mer"] for r in clean[i - 4:i + 1]]) < baseline - MER_DROP_DB), None)
    final = float(np.median([r["mer"] for r in clean[-3:]]))
    drift = records[warm]["offset"] - records[-1]["offset"]
    slips = records[-1]["slips"] - records[warm]["slips"]
    generated = simulation.position
    lines.append(f"  window moved {drift:.1f} office samples over {slips} slips; the receive resampler gave "
                 f"{generated} samples for {generated} converter samples, and the transmit resampler gives one "
                 f"DAC sample per IFFT sample, so the office sees the same drift upstream")
    lines.append(f"  the far end loads {len(simulation.far_tones)} tones, so a tone takes a smaller share of the "
                 f"interference than on a fully loaded line, and the MER falls later than it would there")
    lines.append(f"  run time {time.time() - started:.1f} s")
    holds = leaving is not None and failed is not None
    figure = "window stays in the extension"
    if leaving is not None:
        figure = (f"window reaches the channel spread after {leaving['slips']} slips "
                  f"({leaving['start'] / CONVERTER_RATE:.3f} s), MER {baseline:.1f} -> {final:.1f} dB")
    if failed is not None:
        figure += f", {MER_DROP_DB:.0f} dB lost at slip {failed['slips']} ({failed['start'] / CONVERTER_RATE:.3f} s)"
    return lines, ("S1", "window start stays in the cyclic extension", figure,
                   f"MER within {MER_DROP_DB:.0f} dB", holds)


def report_captured_before(latency=8000, index=1024):
    started = time.time()
    settings = line.SETTINGS[MODE]
    lines = [f"S3 bins captured before the step, {MODE} {PPM:+.0f} ppm, {DESIGN_TAPS}-tap resamplers, "
             f"FFT latency {latency} core cycles, tone {index} (360*k/N = {360.0 * index / settings['size']:.1f} deg) "
             f"and the pilot {settings['pilot']}",
             f"{'rule':>9} {'slips':>5} {'captured before, turned':>24} {'worst pilot':>11} {'worst tone':>10} "
             f"{'straddled':>9} {'worst tone':>10}"]
    figures = {}
    with monitor_tone(MODE, index):
        words = line.calibrate(MODE, PPM)
        for variant, held in (("specified", False), ("held", True)):
            simulation, records, _ = line.simulate(MODE, PPM, latency, words, held)
            rows, _ = line.analyse(simulation, records, settings["warm"], held)
            wrong = [w for r in rows for w in r["wrong"]]
            wrong_tone = [w for r in rows for w in r["wrong_monitor"]]
            straddle_tone = [r["straddle_monitor"] for r in rows if r["straddle"] is not None]
            figures[variant] = (len(wrong), max(map(abs, wrong_tone), default=0.0), len(straddle_tone),
                                max(map(abs, straddle_tone), default=0.0))
            lines.append(f"{variant:>9} {len(rows):5d} {len(wrong):24d} {max(map(abs, wrong), default=0.0):11.2f} "
                         f"{figures[variant][1]:10.2f} {len(straddle_tone):9d} {figures[variant][3]:10.2f}")
    lines.append("  'specified' is the design: the wrap steps the stream where it falls and a pass turns every symbol "
                 "whose first bin follows it; 'held' steps in the cyclic extension and turns from the first window "
                 "after the step, and is run as the control of this check")
    lines.append(f"  run time {time.time() - started:.1f} s")
    count, worst, straddled, straddle_worst = figures["specified"]
    holds = (count > 0 and worst > PHASE_LIMIT_DEG) or (straddled > 0 and straddle_worst > PHASE_LIMIT_DEG)
    figure = (f"{count} symbols turned early, tone {index} off by up to {worst:.1f} deg; "
              f"{straddled} symbols hold the step, off by up to {straddle_worst:.1f} deg")
    return lines, ("S3", "symbols captured before a step keep their coefficients", figure,
                   f"{PHASE_LIMIT_DEG:.0f} deg", holds)


def echo_residual(ppm, slips=8, turn_echo=False, mode=MODE):
    """far end off; echo words as calibrated, written back unchanged by every pass unless turn_echo"""
    settings = line.SETTINGS[mode]
    size = settings["size"]
    length = size + settings["prefix"]
    per_slip = 1 / (abs(ppm) * 1e-6 * length)
    symbols = int((slips + 4) * per_slip) + 4
    words_re, words_im = line.calibrate(mode, ppm)
    h_re = words_re[rotation.FEQ_TONES:].copy()
    h_im = words_im[rotation.FEQ_TONES:].copy()
    simulation = line.Simulation(mode, ppm, 0, (symbols + 2) * length, far_on=False)

    # the fraction starts at the end of its range, so that a whole cycle of mu passes before the first slip
    simulation.nco = Nco(0xFFFF0000 if ppm > 0 else 0x00010000)
    increment = int(round(true_increment(ppm)))
    echo = simulation.echo_tones
    tones = np.arange(rotation.ECHO_TONES)
    turned = 0
    records = []
    for symbol in range(symbols):
        end = simulation.window_end(symbol)
        simulation.generate(end + 1, increment)
        if turn_echo:
            while turned < len(simulation.slips) and simulation.slips[turned][0] < end:
                h_re, h_im = rotation.rotate(h_re, h_im, simulation.slips[turned][1], tones, mode)
                turned += 1
        y_re, y_im = simulation.bins(symbol)
        x = np.zeros(rotation.ECHO_TONES, dtype=complex)
        x[echo] = simulation.reference_symbol(symbol)
        d_re, d_im = tone.echo_subtract(y_re[:rotation.ECHO_TONES], y_im[:rotation.ECHO_TONES], h_re, h_im,
                                        x.real.astype(np.int64), x.imag.astype(np.int64))
        echo_power = np.sum(y_re[echo].astype(float) ** 2 + y_im[echo].astype(float) ** 2)
        residual = np.sum(d_re[echo].astype(float) ** 2 + d_im[echo].astype(float) ** 2)
        start = end - size
        before = sum(1 for position, _ in simulation.slips if position < start)
        inside = any(start <= position < end for position, _ in simulation.slips)
        records.append({"slips": before, "inside": inside, "db": 10 * math.log10(max(residual, 1e-12) / echo_power)})
    return records


def report_echo():
    started = time.time()
    lines = [f"S5 residual echo on tones 0 to 511 across slips, {MODE}, {DESIGN_TAPS}-tap resamplers, far end off, "
             "echo words calibrated at 0 ppm; residual in dB against the echo before subtraction",
             f"{'ppm':>4} {'echo words':>10} {'slips':>5} {'before':>7} {'after, worst':>12} {'step inside':>11} "
             f"{'after 1':>7} {'after 4':>7}"]
    worst_rise = 0.0
    worst_inside = -math.inf
    for ppm in (PPM, -PPM):
        for turn_echo in (False, True):
            records = echo_residual(ppm, turn_echo=turn_echo)
            baseline = max(r["db"] for r in records if r["slips"] == 0 and not r["inside"])
            after = [r for r in records if r["slips"] > 0 and not r["inside"]]
            inside = [r["db"] for r in records if r["inside"]]

            def at(count):
                values = [r["db"] for r in after if r["slips"] == count]
                return f"{max(values):7.1f}" if values else f"{'-':>7}"

            worst_after = max(r["db"] for r in after)
            label = "turned" if turn_echo else "unchanged"
            lines.append(f"{ppm:+4.0f} {label:>10} {records[-1]['slips']:5d} {baseline:7.1f} {worst_after:12.1f} "
                         f"{max(inside, default=-math.inf):11.1f} {at(1)} {at(4)}")
            if not turn_echo:
                worst_rise = max(worst_rise, worst_after - baseline)
                worst_inside = max(worst_inside, max(inside, default=-math.inf))
    lines.append("  'unchanged' is the design's rule (the pass writes echo words back, the transmit resampler takes "
                 "mu_tx = 2^16 - 1 - mu); 'turned' turns them by 2*pi*k/N at each slip and is the control")
    lines.append(f"  run time {time.time() - started:.1f} s")
    holds = worst_rise > ECHO_RISE_DB
    figure = f"residual rises {worst_rise:.1f} dB after slips; symbols holding a step reach {worst_inside:.1f} dB"
    return lines, ("S5", "residual echo unchanged across slips", figure, f"{ECHO_RISE_DB:.0f} dB rise", holds)


REPORTS = {"s1": report_window_drift, "s3": report_captured_before, "s5": report_echo}


def main(cases=None):
    lines = []
    verdicts = []
    for name in cases or sorted(REPORTS):
        with design_taps():
            report_lines, verdict = REPORTS[name]()
        lines += report_lines + [""]
        verdicts.append(verdict)
    lines.append(f"{'case':4} {'check':54} {'verdict':13} figure (limit)")
    for case, check, figure, limit, holds in verdicts:
        lines.append(f"{case:4} {check:54} {'holds' if holds else 'does not hold':13} {figure} ({limit})")
    print("\n".join(lines))
    return 1 if any(verdict[4] for verdict in verdicts) else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(prog="python3 -m model.review")
    parser.add_argument("--case", action="append", choices=sorted(REPORTS))
    sys.exit(main(parser.parse_args().case))
