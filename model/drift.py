import time

import numpy as np

from . import cordic, rotation
from .fixed import round_shift

SLIP_RATE = {"vdsl": 17.664e6 * 50e-6, "adsl": 4.416e6 * 50e-6}
LIMIT_DB = 0.1
LIMIT_DEG = float(np.degrees(np.arctan(10 ** (LIMIT_DB / 20) - 1)))
SAMPLE_EVERY = 1000
CLASSES = ((2048, 4096), (4096, 8192), (8192, 16385))


def initial_words(rng):
    """feq words of 2048 tones, magnitude log-uniform from 2048 to 16384 (-12 to +6 dB of unity)"""
    magnitude = 2048 * 2 ** rng.uniform(0, 3, rotation.FEQ_TONES)
    phase = rng.uniform(-np.pi, np.pi, rotation.FEQ_TONES)
    return (np.round(magnitude * np.cos(phase)).astype(np.int64),
            np.round(magnitude * np.sin(phase)).astype(np.int64))


def twiddle_only(mode, multiple):
    """passes until the twiddle magnitude error alone moves the worst tone by the limit"""
    cosine, sine = cordic.table()
    angles = rotation.angle(multiple, np.arange(rotation.FEQ_TONES), mode)
    per_pass = np.abs(20 * np.log10(np.hypot(cosine[angles], sine[angles]) / cordic.ONE))
    return int(np.ceil(LIMIT_DB / per_pass.max())), per_pass.max() * 1000


def run(mode, multiple, passes, rng):
    cosine, sine = cordic.table()
    tones = np.arange(rotation.FEQ_TONES, dtype=np.int64)
    angles = rotation.angle(multiple, tones, mode)
    t_re = cosine[angles]
    t_im = -sine[angles]
    w0_re, w0_im = initial_words(rng)
    w0 = w0_re + 1j * w0_im
    w_re, w_im = w0_re.copy(), w0_im.copy()
    size = rotation.SYMBOL_SIZE[mode]
    magnitude0 = np.abs(w0)
    members = [(magnitude0 >= low) & (magnitude0 < high) for low, high in CLASSES]
    magnitude_crossing = [None] * len(CLASSES)
    phase_crossing = [None] * len(CLASSES)
    samples = []
    for count in range(1, passes + 1):
        w_re, w_im = (np.clip(round_shift(w_re * t_re - w_im * t_im, 18), -32768, 32767),
                      np.clip(round_shift(w_re * t_im + w_im * t_re, 18), -32768, 32767))
        checking = None in magnitude_crossing or None in phase_crossing
        if checking or count % SAMPLE_EVERY == 0:
            turns = (count * multiple * tones) % size
            ratio = (w_re + 1j * w_im) / (w0 * np.exp(-2j * np.pi * turns / size))
            magnitude_db = 20 * np.log10(np.abs(ratio))
            phase_deg = np.degrees(np.angle(ratio))
            for index, member in enumerate(members):
                if magnitude_crossing[index] is None and np.abs(magnitude_db[member]).max() > LIMIT_DB:
                    magnitude_crossing[index] = count
                if phase_crossing[index] is None and np.abs(phase_deg[member]).max() > LIMIT_DEG:
                    phase_crossing[index] = count
            if count % SAMPLE_EVERY == 0:
                samples.append((count, np.abs(magnitude_db).max(), np.abs(phase_deg).max(),
                                [np.abs(magnitude_db[member]).max() for member in members],
                                [np.abs(phase_deg[member]).max() for member in members]))
    return samples, magnitude_crossing, phase_crossing


def main(passes, folder):
    rng = np.random.default_rng(14)
    lines = [f"R14 rotation drift: {passes} passes of one sign over the 2048 feq words; the 512 echo words",
             "are written back unchanged and keep an error of 0. Feq magnitudes are log-uniform from 2048 to",
             "16384 (Q3.13, -12 to +6 dB of unity) with random phase. Error against W0*exp(-j*2*pi*P*m*k/N).",
             f"Phase limit {LIMIT_DEG:.3f} deg is the error vector of {LIMIT_DB} dB.", ""]
    report_points = {1000, 2000, 5000, 10000, 20000, 50000, 100000, passes}
    csv = ["mode,multiple,passes,worst_magnitude_db,worst_phase_deg"]
    summary = []
    for mode in ("vdsl", "adsl"):
        for multiple in (1, -1):
            start = time.time()
            samples, magnitude_crossing, phase_crossing = run(mode, multiple, passes, rng)
            lines.append(f"{mode} m={multiple:+d}  worst |magnitude| dB and |phase| deg by initial |W| class")
            lines.append(f"{'passes':>7} {'all dB':>8} {'all deg':>8}   " +
                         "   ".join(f"{f'[{low},{high})':>13} dB / deg" for low, high in CLASSES))
            for count, magnitude, phase, class_magnitude, class_phase in samples:
                csv.append(f"{mode},{multiple},{count},{magnitude:.6f},{phase:.6f}")
                if count in report_points:
                    cells = "   ".join(f"{m:13.4f} / {p:7.3f}" for m, p in zip(class_magnitude, class_phase))
                    lines.append(f"{count:7d} {magnitude:8.4f} {phase:8.3f}   {cells}")
            lines.append(f"  run time {time.time() - start:.1f} s")
            lines.append("")
            twiddle_passes, twiddle_rate = twiddle_only(mode, multiple)
            summary.append((mode, multiple, samples, magnitude_crossing, phase_crossing, twiddle_passes,
                            twiddle_rate))

    lines.append("per 1,000 passes (worst at 1,000 passes, and worst at the end divided by the thousands)")
    lines.append(f"{'mode':5} {'m':>3} {'dB at 1k':>9} {'deg at 1k':>10} {'dB per 1k':>10} {'deg per 1k':>11} "
                 f"{'twiddle dB per 1k':>18}")
    for mode, multiple, samples, _, _, _, twiddle_rate in summary:
        first, last = samples[0], samples[-1]
        thousands = last[0] / 1000
        lines.append(f"{mode:5} {multiple:+3d} {first[1]:9.4f} {first[2]:10.3f} {last[1] / thousands:10.4f} "
                     f"{last[2] / thousands:11.3f} {twiddle_rate:18.4f}")
    lines.append("")
    lines.append("passes until the limit is first exceeded, by initial |W| class, and seconds at the slip rate")
    lines.append(f"{'mode':5} {'m':>3} {'slips/s':>8} {'class':>14} {'0.1 dB':>8} {'s':>6} "
                 f"{f'{LIMIT_DEG:.2f} deg':>9} {'s':>6} {'twiddle alone':>14} {'s':>6}")
    for mode, multiple, _, magnitude_crossing, phase_crossing, twiddle_passes, _ in summary:
        rate = SLIP_RATE[mode]
        for (low, high), magnitude, phase in zip(CLASSES, magnitude_crossing, phase_crossing):
            magnitude_text = f"{magnitude:8d} {magnitude / rate:6.1f}" if magnitude else f"{'>' + str(passes):>8} {'-':>6}"
            phase_text = f"{phase:9d} {phase / rate:6.1f}" if phase else f"{'>' + str(passes):>9} {'-':>6}"
            lines.append(f"{mode:5} {multiple:+3d} {rate:8.1f} {f'[{low},{high})':>14} {magnitude_text} "
                         f"{phase_text} {twiddle_passes:14d} {twiddle_passes / rate:6.1f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    (folder / "r14_drift.txt").write_text(text)
    (folder / "r14_drift.csv").write_text("\n".join(csv) + "\n")
