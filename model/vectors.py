from pathlib import Path

import numpy as np

from . import cordic, farrow, rotation, tone
from .fixed import pack, round_shift, unsigned
from .loop import LoopFilter, Nco, mu_transmit

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
TONES = {"vdsl": 2048, "adsl": 512}
PILOTS = {
    "vdsl": [(64, 0, 0), (300, 1, 0), (1000, 0, 1), (2047, 1, 1)],
    "adsl": [(64, 0, 0), (100, 1, 0), (300, 0, 1), (511, 1, 1)],
}


def write_hex(name, values, bits, folder=CASES):
    digits = (bits + 3) // 4
    text = "".join(f"{unsigned(int(value), bits):0{digits}x}\n" for value in values)
    (folder / name).write_text(text)
    return len(values)


def extreme_tones(tones, count, rng):
    return np.sort(rng.choice(tones, size=count, replace=False))


def tone_vectors(mode, rng, summary):
    tones = TONES[mode]
    w_re, w_im = rng.integers(-6000, 6001, (2, tones))
    h_re, h_im = rng.integers(-12000, 12001, (2, 512))
    x_re, x_im = rng.integers(-12000, 12001, (2, 2, 512))
    y_re, y_im = rng.integers(-12000, 12001, (2, 2, tones))

    # full-scale corners on a few tones, low tones included so the 18-bit D range is reached
    corners = (-32768, 32767)
    for index, k in enumerate(extreme_tones(tones, 16, rng)):
        w_re[k], w_im[k] = corners[index & 1], corners[(index >> 1) & 1]
        for symbol in range(2):
            y_re[symbol, k], y_im[symbol, k] = corners[(index >> 2) & 1], corners[(index + symbol) & 1]
    for index, k in enumerate(extreme_tones(512, 8, rng)):
        h_re[k], h_im[k] = -32768, corners[index & 1]
        x_re[:, k], x_im[:, k] = corners[(index >> 1) & 1], -32768
        y_re[:, k], y_im[:, k] = 32767, -32768
        w_re[k], w_im[k] = 32767, corners[(index >> 2) & 1]

    write_hex(f"tone_{mode}_w.hex", pack(w_re, w_im), 32)
    write_hex(f"tone_{mode}_h.hex", pack(h_re, h_im), 32)
    write_hex(f"tone_{mode}_x.hex", pack(x_re, x_im).reshape(-1), 32)
    write_hex(f"tone_{mode}_y.hex", pack(y_re, y_im).reshape(-1), 32)

    results = {}
    for echo in (True, False):
        outputs = [tone.symbol(y_re[s], y_im[s], w_re, w_im, h_re, h_im, x_re[s], x_im[s], echo=echo)
                   for s in range(2)]
        results[echo] = outputs
        name = f"tone_{mode}_eq_{'echo' if echo else 'plain'}.hex"
        write_hex(name, np.concatenate([pack(out["e_re"], out["e_im"]) for out in outputs]), 32)
        saturated = 0
        for out in outputs:
            rounded = np.concatenate((round_shift(out["z_re"], 13), round_shift(out["z_im"], 13)))
            saturated += int(np.sum((rounded > 32767) | (rounded < -32768)))
        d_peak = max(int(np.max(np.abs(np.concatenate((out["d_re"], out["d_im"]))))) for out in outputs)
        summary.append(f"tone_{mode}_eq_{'echo' if echo else 'plain'}: {saturated} I or Q values saturate, "
                       f"largest |D| {d_peak}")

    pilot_lines = []
    for pilot_tone, ref_i_negative, ref_q_negative in PILOTS[mode]:
        pilot_lines.append(pilot_tone | ref_i_negative << 16 | ref_q_negative << 17)
        for echo in (True, False):
            for s in range(2):
                out = results[echo][s]
                pilot_lines.append(tone.pilot_error(out["z_re"][pilot_tone], out["z_im"][pilot_tone],
                                                    ref_i_negative, ref_q_negative))
    write_hex(f"tone_{mode}_pilot.hex", pilot_lines, 32)


ROTATION_OUTCOMES = {
    "p1": [1], "m1": [-1], "p2": [2], "m2": [-2], "p3": [3], "m3": [-3],
    "p1p1": [1, 1], "m1m1": [-1, -1], "p1m1": [1, -1], "m1p1": [-1, 1],
    "m32": [-32], "p33": [33], "m9": [-9], "p8": [8],
}


def rotation_vectors(mode, rng):
    words_re, words_im = rng.integers(-20000, 20001, (2, rotation.POSITIONS))
    echo_re, echo_im = rng.integers(-32768, 32768, (2, rotation.ECHO_TONES))
    words_re[rotation.FEQ_TONES:] = echo_re
    words_im[rotation.FEQ_TONES:] = echo_im

    # full-scale words that saturate at 45 degrees and on the axes
    corners = [(32767, 32767), (-32768, -32768), (-32768, 32767), (32767, -32768),
               (-32768, 0), (0, -32768), (32767, 0), (0, 32767)]
    for tone_index in range(0, rotation.FEQ_TONES, 64):
        words_re[tone_index], words_im[tone_index] = corners[(tone_index >> 6) % len(corners)]
    for tone_index in (512, 1536, 256, 768, 1280, 1792):
        words_re[tone_index], words_im[tone_index] = corners[tone_index % 5]
    write_hex(f"rot_{mode}_initial.hex", pack(words_re, words_im), 32)

    for name, passes in ROTATION_OUTCOMES.items():
        result = (words_re, words_im)
        for multiple in passes:
            result = rotation.run_pass(result[0], result[1], mode, multiple)
        write_hex(f"rot_{mode}_{name}.hex", pack(result[0], result[1]), 32)


FARROW_MU = (0x0000, 0x4000, 0xC123)
FARROW_NCO = (0xF0000000, 0x01234567)


def farrow_vectors(taps, rng):
    samples = rng.integers(-32768, 32768, 256)
    samples[64:80] = np.tile([32767, -32768], 8)
    samples[160:168] = 32767
    write_hex(f"farrow_t{taps}_input.hex", samples, 16)
    for mu in FARROW_MU:
        write_hex(f"farrow_t{taps}_rx_{mu:04x}.hex", farrow.interpolate(samples, mu, taps), 16)
        mu_tx = mu_transmit(mu)
        write_hex(f"farrow_t{taps}_tx_{mu:04x}.hex", farrow.interpolate(samples, mu_tx, taps), 16)

    nco = Nco(FARROW_NCO[0])
    _, mu, mu_tx = nco.advance_block(FARROW_NCO[1], len(samples))
    write_hex(f"farrow_t{taps}_nco_mu.hex", mu, 16)
    write_hex(f"farrow_t{taps}_nco_rx.hex", farrow.interpolate(samples, mu, taps), 16)
    write_hex(f"farrow_t{taps}_nco_tx.hex", farrow.interpolate(samples, mu_tx, taps), 16)


LOOP_CASES = [(0, 0, 0x00000000), (3, 1, 0x00034000), (8, 4, -0x00020000), (15, 15, 0x7FFFFF00),
              (12, 0, 0x00000000), (0, 12, -0x7FFFFFF0), (5, 9, 0x12345678), (15, 0, -0x00000001)]
LOOP_STEPS = 64
NCO_CASES = [(0x00000000, 0x00000000), (0xFFFF0000, 0x00003000), (0x00008000, -0x00003000),
             (0x7FFFFFFF, 0x7FFFFFFF), (0x80000000, -0x80000000), (0x12345678, 0x0BADCAFE)]
NCO_STEPS = 32


def loop_vectors(rng):
    settings, errors, integrals, increments = [], [], [], []
    for kp, ki, nominal in LOOP_CASES:
        settings += [kp | ki << 8, nominal]
        loop = LoopFilter(kp, ki, nominal)
        full_range = kp >= 12 or ki >= 12
        span = (1 << 23) if full_range else (1 << 12)
        sequence = rng.integers(-span, span, LOOP_STEPS)
        # a one-sided run drives the integral into saturation
        sequence[LOOP_STEPS // 2:LOOP_STEPS // 2 + 16] = np.abs(sequence[LOOP_STEPS // 2:LOOP_STEPS // 2 + 16])
        sequence[-4:] = [(1 << 23) - 1, -(1 << 23), 0, -1]
        for error in sequence:
            loop.update(int(error))
            errors.append(int(error))
            integrals.append(loop.integral)
            increments.append(loop.increment)
    write_hex("loop_settings.hex", settings, 32)
    write_hex("loop_error.hex", errors, 32)
    write_hex("loop_integral.hex", integrals, 32)
    write_hex("loop_increment.hex", increments, 32)

    settings, phases, slips, fractions = [], [], [], []
    for phase, increment in NCO_CASES:
        settings += [phase, increment]
        nco = Nco(phase)
        for _ in range(NCO_STEPS):
            slip, mu, mu_tx = nco.advance(increment)
            phases.append(nco.phase)
            slips.append(slip)
            fractions.append(mu << 16 | mu_tx)
    write_hex("nco_settings.hex", settings, 32)
    write_hex("nco_phase.hex", phases, 32)
    write_hex("nco_slip.hex", slips, 2)
    write_hex("nco_mu.hex", fractions, 32)


def cordic_vectors():
    cosine, sine = cordic.table()
    write_hex("cordic_cos.hex", cosine, 20)
    write_hex("cordic_sin.hex", sine, 20)


def generate(taps=6, seed=2024):
    CASES.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(seed)
    summary = []
    for mode in ("vdsl", "adsl"):
        tone_vectors(mode, rng, summary)
    for mode in ("vdsl", "adsl"):
        rotation_vectors(mode, rng)
    farrow_vectors(taps, rng)
    loop_vectors(rng)
    cordic_vectors()
    return summary
