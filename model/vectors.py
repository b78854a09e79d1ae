from pathlib import Path

import numpy as np

from . import cordic, farrow, framer, passes, rotation, tone
from .fixed import pack, round_shift, unpack, unsigned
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


BUS_COUNTS = (1, 4095, 2, 33, 4063, 1234)


def bus_vectors(mode):
    """rot_MODE_initial written over the bus with rotation count M, then read back"""
    words = np.array([int(line, 16) for line in (CASES / f"rot_{mode}_initial.hex").read_text().split()])
    for count in BUS_COUNTS:
        path = passes.TonePath(mode)
        path.count = count
        addresses = [0x4000 + 4 * k for k in range(rotation.FEQ_TONES)] + \
                    [0x6000 + 4 * k for k in range(rotation.ECHO_TONES)]
        for address, word in zip(addresses, words):
            path.bus_write(address, int(word))
        write_hex(f"bus_{mode}_m{count}_stored.hex", pack(path.words_re, path.words_im), 32)
        write_hex(f"bus_{mode}_m{count}_read.hex", [path.bus_read(address) for address in addresses], 32)


FRAME_CASES = {
    # mode: (symbols, ppm, phase, bound, commanded steps, frame shifts)
    "adsl": (24, 800.0, 0x80000000, 3, {5: (1, 0), 6: (0, 1), 9: (1, 1), 11: (1, 0), 12: (0, 1), 13: (0, 1)},
             {16: 7, 18: -50, 20: -1060}),
    "vdsl": (12, -200.0, 0x40000000, 2, {3: (0, 1), 4: (1, 0), 7: (1, 1)}, {9: 11, 10: -4000}),
}


def frame_vectors(mode, rng):
    symbols, ppm, phase, bound, commanded, shifts = FRAME_CASES[mode]
    size = framer.SYMBOL[mode]
    increment = int(round(-ppm * 1e-6 / (1 + ppm * 1e-6) * 2 ** 32))
    front = framer.ReceiveFront(mode, 4, phase, bound=bound)
    samples = symbols * size
    adc = rng.integers(-20000, 20001, samples)
    adc[size:size + 64] = np.tile([32767, -32768], 32)

    # a commanded step is written at the first sample of its symbol, a frame shift 100 samples into it
    waiting = dict(shifts)
    front.command(*commanded.get(0, (0, 0)))
    symbol = 0
    for position in range(samples):
        front.run(adc[position:position + 1], increment)
        if front.symbol != symbol:
            symbol = front.symbol
            front.command(*commanded.get(symbol, (0, 0)))
        if front.index == 100 and symbol in waiting:
            front.frame_shift(waiting.pop(symbol))
    first, tags = front.framing()
    _, _, mu, _, rxs = front.logs()
    settings = [phase, unsigned(increment, 32), framer.EXTENSION["vdsl"] | framer.EXTENSION["adsl"] << 16,
                (bound << 16 | bound), framer.MARGIN, samples]
    write_hex(f"frame_{mode}_settings.hex", settings, 32)
    write_hex(f"frame_{mode}_commands.hex",
              [k << 8 | plus | minus << 1 for k, (plus, minus) in sorted(commanded.items())], 32)
    write_hex(f"frame_{mode}_shifts.hex", [k << 16 | unsigned(value, 13) for k, value in
                                            sorted(FRAME_CASES[mode][5].items())], 32)
    write_hex(f"frame_{mode}_input.hex", adc, 16)
    write_hex(f"frame_{mode}_mu.hex", mu, 18)
    write_hex(f"frame_{mode}_rxs.hex", unsigned(rxs, 16) | first << 16 | tags << 17, 20)
    write_hex(f"frame_{mode}_midpoints.hex",
              [m["symbol"] << 24 | unsigned(m["step"], 2) << 22 | unsigned(m["commanded"], 2) << 20
               | int(m["realigned"]) << 19 | unsigned(m["move"], 9) << 10 | unsigned(m["displacement"], 10)
               for m in front.midpoints], 32)
    return front


def transmit_vectors(taps, rng):
    outputs = 256
    ifft = rng.integers(-32768, 32768, outputs + 8)
    ifft[100:116] = np.tile([32767, -32768], 8)
    wraps = np.zeros(outputs, dtype=np.int64)
    wraps[[20, 90, 91]] = 1
    wraps[[50, 140, 200, 201]] = -1
    mu_tx = rng.integers(0, 65536, outputs)
    mu_tx[[20, 50, 90]] = [0xFFFF, 0x0000, 0x8000]
    output, taken = framer.transmit(ifft, 0, wraps, mu_tx, taps)
    write_hex(f"farrow_t{taps}_txwrap_input.hex", ifft[:taken], 16)
    write_hex(f"farrow_t{taps}_txwrap_control.hex", unsigned(wraps, 2) << 16 | mu_tx, 20)
    write_hex(f"farrow_t{taps}_txwrap_output.hex", output, 16)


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
    for mode in ("vdsl", "adsl"):
        bus_vectors(mode)
    frame_rng = np.random.default_rng(seed + 1)
    for mode in ("adsl", "vdsl"):
        front = frame_vectors(mode, frame_rng)
        summary.append(f"frame_{mode}: {len(front.midpoints)} midpoints, moves "
                       f"{sorted({m['multiple'] for m in front.midpoints})}, "
                       f"{sum(1 for m in front.midpoints if m['realigned'])} realignments")
    transmit_vectors(taps, frame_rng)
    loop_vectors(rng)
    cordic_vectors()
    return summary
