import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import bound, cordic, farrow, framer, passes, review, rotation, system, tone
from model.fixed import round_shift, sat16, sat32, wrap
from model.loop import LoopFilter, Nco


def test_round_shift_floors():
    assert round_shift(-1, 1) == 0
    assert round_shift(1, 1) == 1
    assert round_shift(-3, 1) == -1
    assert round_shift(-7, 2) == -2
    assert round_shift(-11, 3) == -1
    assert round_shift(-13, 3) == -2
    values = np.array([-1, 1, -3, -7, -13], dtype=np.int64)
    shifts = [1, 1, 1, 2, 3]
    assert [int(round_shift(v, s)) for v, s in zip(values, shifts)] == [0, 1, -1, -2, -2]
    assert list(round_shift(np.array([-13, -12, -11, 12, 11]), 3)) == [-2, -1, -1, 2, 1]


def test_saturation_and_wrap():
    assert sat16(40000) == 32767
    assert sat16(-40000) == -32768
    assert sat16(-32768) == -32768
    assert list(sat16(np.array([32768, -32769, 5]))) == [32767, -32768, 5]
    assert sat32(1 << 40) == (1 << 31) - 1
    assert sat32(-(1 << 40)) == -(1 << 31)
    assert wrap(0x80000000, 32) == -(1 << 31)
    assert wrap(-(1 << 31) - 1, 32) == (1 << 31) - 1


def test_echo_subtraction():
    # 100 - 0.25*1000 = -150 and -100 - 0.25*4001 = -1100.25, which floors to -1100 where truncation gives -1099
    d_re, d_im = tone.echo_subtract(100, -100, 8192, 0, 1000, 4001)
    assert (d_re, d_im) == (-150, -1100)
    d_re, d_im = tone.echo_subtract(32767, -32768, -32768, -32768, -32768, -32768)
    assert (d_re, d_im) == (32767, -98304)


def test_equalizer_rounding_and_saturation():
    assert tone.equalize(8192, 0, -1100, 5)[2:] == (-1100, 5)
    assert tone.equalize(3, 0, -4100, 0)[2] == -2
    assert tone.equalize(3, 0, 4100, 0)[2] == 2
    assert tone.equalize(32767, 0, 98302, 0)[2] == 32767
    assert tone.equalize(32767, 0, -98303, 0)[2] == -32768


def test_pilot_error():
    z_re = 8192 * 100 + 5
    z_im = -8192 * 3 - 1
    assert tone.pilot_error(z_re, z_im, 0, 0) == -4 - 100
    assert tone.pilot_error(z_re, z_im, 1, 0) == 4 - 100
    assert tone.pilot_error(z_re, z_im, 0, 1) == -4 + 100
    assert tone.pilot_error(z_re, z_im, 1, 1) == 4 + 100


def test_loop_filter():
    loop = LoopFilter(kp=2, ki=1, nominal=1000)
    assert loop.update(-5) == 970 and loop.integral == -10
    assert loop.update(3) == 1008 and loop.integral == -4
    loop = LoopFilter(kp=15, ki=15, nominal=0x7FFFFF00)
    for _ in range(3):
        loop.update((1 << 23) - 1)
    assert loop.integral == (1 << 31) - 1
    assert loop.increment == wrap(0x7FFFFF00 + (1 << 31) - 1, 32)
    loop.enable = False
    assert loop.update(-7) == 0x7FFFFF00 and loop.integral == (1 << 31) - 1


def test_nco_slips():
    nco = Nco(0xFFFF0000)
    assert nco.advance(0x20000) == (1, 1, 65534)
    nco = Nco(0x00008000)
    assert nco.advance(-0x10000) == (-1, 0xFFFF, 0)
    nco = Nco(0x00010000)
    assert nco.advance(-0x10000) == (0, 0, 0xFFFF)
    block = Nco(0xF0000000)
    slips, mu, mu_tx = block.advance_block(0x01234567, 64)
    single = Nco(0xF0000000)
    assert [single.advance(0x01234567) for _ in range(64)] == list(zip(slips, mu, mu_tx))


def test_farrow_coefficients():
    for taps in farrow.TAP_RANGE:
        exact = farrow.exact_coefficients(taps)
        assert [sum(row) for row in exact] == [1] + [0] * (taps - 1)
        # a cubic is interpolated exactly at any delay
        mu = Fraction(3, 7)
        delay = farrow.centre(taps) + mu
        value = sum(exact[m][k] * mu ** m * (7 - 2 * k + k ** 3)
                    for m in range(taps) for k in range(taps))
        assert value == 7 - 2 * delay + delay ** 3
    assert farrow.coefficients(4)[1] == (-5461, -8192, 16384, -2731)


def test_farrow_by_hand():
    samples = [0, 0, 0, 1000, 0]
    assert farrow.interpolate(samples, 0x8000, 4)[4] == 563
    assert list(farrow.interpolate(samples, 0, 4)) == [0, 0, 0, 0, 1000]
    rng = np.random.default_rng(5)
    values = rng.integers(-32768, 32768, 40)
    for taps in farrow.TAP_RANGE:
        output = farrow.interpolate(values, 0, taps)
        assert list(output[farrow.centre(taps):]) == list(values[:len(values) - farrow.centre(taps)])
    resampler = farrow.Resampler(6)
    joined = np.concatenate((resampler.run(values[:17], 0x4000), resampler.run(values[17:], 0x4000)))
    assert list(joined) == list(farrow.interpolate(values, 0x4000, 6))


def test_cordic_angle_zero_and_accuracy():
    assert cordic.twiddle(0) == (262144, 0), f"angle 0 gives {cordic.twiddle(0)}"
    assert cordic.twiddle(1024) == (0, -262144), f"angle 1024 gives {cordic.twiddle(1024)}"
    cosine_error, sine_error = cordic.error_against_rounding()
    assert np.abs(cosine_error).max() <= 1, f"cosine off by {np.abs(cosine_error).max()} LSB"
    assert np.abs(sine_error).max() <= 1, f"sine off by {np.abs(sine_error).max()} LSB"


def test_rotation_by_hand():
    assert tuple(map(int, rotation.rotate(100, 7, 1, 1024, "vdsl"))) == (7, -100)
    assert tuple(map(int, rotation.rotate(100, 7, 1, 256, "adsl"))) == (7, -100)
    assert tuple(map(int, rotation.rotate(100, 7, -1, 1024, "vdsl"))) == (-7, 100)
    assert tuple(map(int, rotation.rotate(-32768, -32768, 1, 512, "vdsl"))) == (-32768, 0)
    assert tuple(map(int, rotation.rotate(1234, -4321, 0, 77, "vdsl"))) == (1234, -4321)


def test_pass_turns_echo_by_the_conjugate():
    assert tuple(map(int, rotation.turn(100, 7, 1, 1024, "vdsl", echo=True))) == (-7, 100)
    assert tuple(map(int, rotation.turn(100, 7, 1, 256, "adsl", echo=True))) == (-7, 100)
    rng = np.random.default_rng(9)
    words = rng.integers(-20000, 20001, (2, rotation.POSITIONS))
    turned = rotation.run_pass(words[0], words[1], "vdsl", 3)
    tones = np.arange(rotation.ECHO_TONES)
    feq = rotation.turn(words[0][:rotation.FEQ_TONES], words[1][:rotation.FEQ_TONES], 3,
                        np.arange(rotation.FEQ_TONES), "vdsl")
    echo = rotation.turn(words[0][rotation.FEQ_TONES:], words[1][rotation.FEQ_TONES:], 3, tones, "vdsl", echo=True)
    assert np.array_equal(turned[0][:rotation.FEQ_TONES], feq[0])
    assert np.array_equal(turned[1][rotation.FEQ_TONES:], echo[1])
    exact = (words[0][rotation.FEQ_TONES:] + 1j * words[1][rotation.FEQ_TONES:]) * np.exp(2j * np.pi * 3 * tones / 4096)
    assert np.abs(turned[0][rotation.FEQ_TONES:] + 1j * turned[1][rotation.FEQ_TONES:] - exact).max() < 1.5
    back = rotation.run_pass(*turned, "vdsl", -3)
    assert np.abs(back[0] - words[0]).max() <= 2 and np.abs(back[1] - words[1]).max() <= 2
    same = rotation.run_pass(words[0], words[1], "adsl", 0)
    assert np.array_equal(same[0], words[0]) and np.array_equal(same[1], words[1])


def test_round_half_even():
    values = np.array([1 << 17, 3 << 17, (1 << 17) + 1, -(1 << 17), -(3 << 17), 5 << 16], dtype=np.int64)
    assert list(rotation.round_product(values, "half_even")) == [0, 2, 1, 0, -2, 1]
    assert list(rotation.round_product(values)) == [1, 2, 1, 0, -1, 1]


def test_drift_bound():
    feq = bound.Bound("vdsl")
    feq.step(1)
    assert feq.term[0] == 0 and feq.low[0] == 1 and feq.high[0] == 1, "tone 0 is turned exactly"
    assert abs(feq.term[1] - 0.5 ** 0.5) < 1e-12, f"one pass adds {feq.term[1]}"
    feq.step(1024)
    assert abs(feq.term[1] - 0.5 ** 0.5) < 1e-12, "a quarter turn adds no rounding"

    # the drift run's words stay within the bound, and a quarter-unit bound is exceeded
    variants = [("design", 0.5, True), ("quarter unit", 0.25, True)]
    run = bound.compare_run(("vdsl", 1, bound.seed_of("vdsl", 1, 3), 100, variants))
    design, quarter = run["results"]
    assert design["above"] == 0 and design["vector"] == 0, f"bound exceeded: {design}"
    assert quarter["above"] > 0 and quarter["vector"] > 0, "quarter-unit bound not exceeded"
    assert bound.passes_within("vdsl", bound.SMALLEST) == 32
    assert bound.passes_within("adsl", bound.SMALLEST, reload=True) == 31


def test_drift_bound_gain_term():
    # words built to round outward pass the bound without the twiddles' gain, never the bound itself
    variants = [("design", 0.5, True), ("no twiddle", 0.5, False)]
    for mode in ("vdsl", "adsl"):
        case = bound.built((mode, 1, False, variants))
        assert case["above"][0] == 0, f"{mode} bound exceeded by {case['above'][0]} built words"
        assert case["above"][1] > 0, f"{mode} bound without the gain term not exceeded"


def test_v5_drift_fault():
    # the narrow margin lets passes run below the highest rate, and the twiddles' gain moves the words
    fault = review.FAULTS["v5-drift"]["options"]
    for mode in ("vdsl", "adsl"):
        words = system.calibrate(mode)
        design = review.v5_job(mode, 0.0, words)
        assert review.v5_faults(mode, design) == [], f"{mode} design: {review.v5_faults(mode, design)}"
        faulty = review.v5_job(mode, 0.0, words, **fault)
        found = review.v5_faults(mode, faulty)
        assert faulty["passes"] > 0 and len(found) == 1 and found[0].startswith("drift"), f"{mode} fault: {found}"


def test_bus_access_turned_by_count():
    path = passes.TonePath("vdsl")
    path.bus_write(0x4000 + 4 * 1024, 0x12345678)
    assert path.bus_read(0x4000 + 4 * 1024) == 0x12345678
    path.count = 1
    path.bus_write(0x4000 + 4 * 1024, (100 << 16) | 7)
    assert (int(path.words_re[1024]), int(path.words_im[1024])) == (7, -100)
    assert path.bus_read(0x4000 + 4 * 1024) == (100 << 16) | 7
    path.count = 4
    path.bus_write(0x6000 + 4 * 256, (100 << 16) | 7)
    assert (int(path.words_re[2048 + 256]), int(path.words_im[2048 + 256])) == (-7, 100)
    assert path.bus_read(0x6000 + 4 * 256) == (100 << 16) | 7
    # a partial write merges in the trained frame
    path.count = 1
    path.bus_write(0x4000 + 4 * 1024, 0x00AB0000, strobe=0x4)
    assert path.bus_read(0x4000 + 4 * 1024) == (0xAB << 16) | 7
    rng = np.random.default_rng(4)
    path.count = 77
    for tone_index in rng.integers(0, 2048, 50):
        value = ((int(rng.integers(-20000, 20001)) & 0xFFFF) << 16) | (int(rng.integers(-20000, 20001)) & 0xFFFF)
        path.bus_write(0x4000 + 4 * int(tone_index), value)
        back = path.bus_read(0x4000 + 4 * int(tone_index))
        for shift in (16, 0):
            difference = ((back >> shift) - (value >> shift)) & 0xFFFF
            assert difference in (0, 1, 0xFFFF)


def test_queue_and_tags():
    path = passes.TonePath("adsl")
    path.accept(5, True)
    path.accept(5, False)
    assert path.entry(6, 1) and path.entry(7, -1) and path.entry(0, 1) and path.entry(1, 2)
    assert not path.entry(2, 1) and path.slip_overflow
    assert path.present(5) == []
    assert path.present(6) == [1]
    path.accept(6, True)
    assert not path.tag_error
    # the FFT dropped symbol 7: both the entry of 7 and of 0 pass before symbol 0
    assert path.present(0) == [-1, 1]
    path.accept(0, True)
    assert path.tag_error
    assert path.count == 1 and path.queue == [(1, 2)]
    path.tag_error = False
    path.accept(0, True)
    assert path.tag_error


RAMP = 4


def ramp_front(mode, increment, samples, phase=0x80000000, bound=None, actions=()):
    front = framer.ReceiveFront(mode, 4, phase, bound=bound)
    position = 0
    for at, action in sorted(actions, key=lambda item: item[0]) + [(samples, None)]:
        if at > position:
            front.run(np.arange(position, at) * RAMP - 32000, increment)
            position = at
        if action:
            action(front)
    return front


def test_framer_steps_and_realignment():
    size = framer.SYMBOL["adsl"]
    # the converter 800 ppm slow: the delay grows, every step is +1, B = 3
    increment = int(8e-4 * 2 ** 32)
    front = ramp_front("adsl", increment, 9 * size, bound=3)
    first, tags = front.framing()
    starts = np.nonzero(first)[0]
    assert np.all(np.diff(starts) == size)
    assert list(tags[starts][:9]) == [0, 1, 2, 3, 4, 5, 6, 7, 0]
    _, _, mu, copies, rxs = front.logs()
    middles = [m for m in front.midpoints if m["multiple"]]
    assert {m["step"] for m in middles} <= {0, 1}
    assert all(abs(m["displacement"]) <= 3 for m in front.midpoints)
    realigned = [m for m in middles if m["realigned"]]
    assert realigned and all(m["multiple"] == -3 and m["move"] == -3 - m["step"] for m in realigned)
    assert mu.min() >= -framer.MARGIN - 1 and mu.max() < 2 * 65536
    # on a ramp the resampler is exact, so every sample shows the time that it carries
    source = front.source()
    carried = (rxs + 32000) / RAMP
    expected = source - 1 - mu[source] / 65536
    assert np.abs(carried[8:] - expected[8:]).max() < 0.3
    # a window's first sample carries the time of the trained place moved by the displacement
    window = starts[:-1] + size - 1024
    moved = carried[window] - window
    displacement = [m["displacement"] for m in front.midpoints][:len(window)]
    drift = moved - np.array(displacement)
    assert np.abs(np.diff(drift) + 8e-4 * size).max() < 0.3
    assert front.count == sum(m["step"] + m["commanded"] for m in front.midpoints)


def test_step_margin_bounds():
    front = framer.ReceiveFront("adsl", 4, 0)
    mu = np.zeros(1, dtype=np.int64)
    front._test(65536 + framer.MARGIN - 1)
    assert front.pending == 0
    front._test(-framer.MARGIN)
    assert front.pending == 0
    front._test(65536 + framer.MARGIN)
    assert front.pending == 1
    front._test(-framer.MARGIN - 1)
    assert front.pending == 1
    front.pending = 0
    front._test(-framer.MARGIN - 1)
    assert front.pending == -1
    del mu


def test_commanded_steps():
    size = framer.SYMBOL["adsl"]
    middle = framer.EXTENSION["adsl"] // 2
    plus = ramp_front("adsl", 0, 3 * size, actions=[(10, lambda f: f.command(1, 0))])
    minus = ramp_front("adsl", 0, 3 * size, actions=[(10, lambda f: f.command(0, 1))])
    both = ramp_front("adsl", 0, 3 * size, actions=[(10, lambda f: f.command(1, 1))])
    pair = ramp_front("adsl", 0, 3 * size, actions=[(10, lambda f: f.command(1, 0)), (20, lambda f: f.command(0, 1))])
    twice = ramp_front("adsl", 0, 3 * size, actions=[(10, lambda f: f.command(1, 0)), (20, lambda f: f.command(1, 0))])
    assert plus.count == 1 and minus.count == -1 and both.count == 0 and pair.count == 0 and twice.count == 1
    assert [m["multiple"] for m in plus.midpoints] == [1, 0, 0]
    assert [m["multiple"] for m in both.midpoints] == [0, 0, 0]
    assert plus.displacement == 1 and minus.displacement == -1
    # the drop leaves out the midpoint sample, the repeat sends it twice
    assert list(plus.source()[middle - 1:middle + 2]) == [middle - 1, middle + 1, middle + 2]
    assert list(minus.source()[middle - 1:middle + 3]) == [middle - 1, middle, middle, middle + 1]
    assert np.array_equal(np.nonzero(plus.framing()[0])[0], [0, size, 2 * size])
    _, _, mu, _, _ = plus.logs()
    assert np.all(mu == 0x8000)


def test_frame_shift():
    size = framer.SYMBOL["adsl"]
    later = ramp_front("adsl", 0, 3 * size, actions=[(100, lambda f: f.frame_shift(7))])
    earlier = ramp_front("adsl", 0, 3 * size, actions=[(100, lambda f: f.frame_shift(-50))])
    deferred = ramp_front("adsl", 0, 3 * size, actions=[(100, lambda f: f.frame_shift(-1050))])
    ignored = ramp_front("adsl", 0, 3 * size, actions=[(100, lambda f: f.frame_shift(size))])
    negative = ramp_front("adsl", 0, 3 * size, actions=[(100, lambda f: f.frame_shift((1 << 13) - 50))])
    def starts(front):
        return list(np.nonzero(front.framing()[0])[0][:3])

    assert starts(later) == [0, size + 7, 2 * size + 7]
    assert starts(earlier) == [0, size - 50, 2 * size - 50]
    assert starts(negative) == [0, size - 50, 2 * size - 50]
    assert starts(deferred) == [0, size, size + 54]
    assert starts(ignored) == [0, size, 2 * size]
    shifted = ramp_front("adsl", 0, 3 * size, bound=4,
                         actions=[(10, lambda f: f.command(1, 0)), (1200, lambda f: f.frame_shift(3))])
    assert shifted.displacement == 0 and shifted.count == 1


def test_transmit_resampler_wraps():
    rng = np.random.default_rng(3)
    ifft = rng.integers(-30000, 30001, 300)
    mu_tx = rng.integers(0, 65536, 200)
    plain, taken = framer.transmit(ifft, 0, np.zeros(200, dtype=np.int64), mu_tx, 4)
    assert taken == 200 and np.array_equal(plain, farrow.interpolate(ifft[:200], mu_tx, 4))
    wraps = np.zeros(200, dtype=np.int64)
    wraps[50] = 1
    wraps[120] = -1
    stepped, taken = framer.transmit(ifft, 0, wraps, mu_tx, 4)
    assert taken == 200
    assert np.array_equal(stepped[:50], plain[:50])
    shifted = np.zeros(121, dtype=np.int64)
    shifted[51:121] = mu_tx[50:120]
    assert np.array_equal(stepped[50:120], farrow.interpolate(ifft[:121], shifted, 4)[51:121])
    assert np.array_equal(stepped[120:], plain[120:])
    # split calls give the same samples
    head, middle = framer.transmit(ifft, 0, wraps[:80], mu_tx[:80], 4)
    tail, _ = framer.transmit(ifft, middle, wraps[80:], mu_tx[80:], 4)
    assert np.array_equal(np.concatenate((head, tail)), stepped)
    # on a ramp the delay stays continuous across a carry with mu_tx = 2^16 - 1 - phase[31:16]
    ramp = np.arange(400) * 64
    phases = (0xF0000000 + np.arange(1, 301) * 0x00400000) % (1 << 32)
    carries = np.diff(np.concatenate(([0], (0xF0000000 + np.arange(1, 301) * 0x00400000) >> 32)))
    output, _ = framer.transmit(ramp, 10, carries, framer.mu_transmit(phases), 4)
    assert np.abs(np.diff(output / 64) - (1 + 0x00400000 / 2 ** 32)).max() < 0.02


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
