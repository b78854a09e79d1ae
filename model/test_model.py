import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import cordic, farrow, rotation, tone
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


def test_joined_pass():
    rng = np.random.default_rng(9)
    words = rng.integers(-20000, 20001, (2, rotation.POSITIONS))
    joined = rotation.run_pass(words[0], words[1], "vdsl", [(0, 1), (700, 1)])
    double = rotation.run_pass(words[0], words[1], "vdsl", [(0, 2)])
    twice = rotation.run_pass(*rotation.run_pass(words[0], words[1], "vdsl", [(0, 1)]), "vdsl", [(0, 1)])
    order = rotation.position_index()
    late = order[700:]
    early = order[:700]
    assert np.array_equal(joined[0][late], double[0][late])
    assert np.array_equal(joined[0][early], twice[0][early])
    assert np.array_equal(joined[1][rotation.FEQ_TONES:], words[1][rotation.FEQ_TONES:])
    cancel = rotation.run_pass(words[0], words[1], "adsl", [(0, 1), (5, -1)])
    assert np.array_equal(cancel[0][order[5:]], words[0][order[5:]])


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
