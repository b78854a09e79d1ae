Model run: step margin and delay range of the receive resampler
================================================================

Command ``python3 -m model slip-range`` at commit 85b1075 (model only). With
the unwrapped delay the receive resampler interpolates outside [0, 1) from a
crossing of the step margin h to the next extension midpoint. The run gives the
Lagrange resampler's error against an ideal delay at the ends of that range
and in its middle, for ``FARROW_TAPS`` 4 (the design) and 5. The first three
columns are the exact response, worst over a band of VDSL2 tones (the same
fractions of the band hold in ADSL2+). The last is the integer resampler on a
16-bit multitone of the k <= 512 band, rounding included.

The figures are the same as at commit 1466df7, because the model has since
changed only in its ``review`` command and its default of one BLAS thread a
process.

Result
------

====== ====== ========== =========== =========== =========
Taps   mu     k <= 512   k <= 1024   k <= 1850   integer
====== ====== ========== =========== =========== =========
4      -0.50  -37.1      -14.6       +1.1        -46.5
4      -0.35  -39.3      -16.8       -0.9        -48.8
4      0.50   -41.4      -18.7       -2.2        -50.9
4      1.35   -39.3      -16.8       -0.9        -48.7
4      1.50   -37.1      -14.6       +1.1        -46.4
5      -0.50  -49.8      -21.6       -1.9        -59.9
5      -0.35  -51.2      -23.0       -3.3        -61.6
5      0.50   -49.8      -21.6       -1.9        -60.1
5      1.35   -45.1      -17.3       +1.4        -55.3
5      1.50   -42.5      -14.7       +3.6        -52.4
====== ====== ========== =========== =========== =========

Errors are in dB against the signal. At mu of 0 and 1 the resampler is exact.

At ±50 ppm one symbol drifts by 0.221 sample in VDSL2 and 0.055 in ADSL2+, so
with h = 0.1 the delay reaches -0.32 and 1.32 in VDSL2 and -0.16 and 1.16 in
ADSL2+ before the loop's jitter. The S1 run saw -0.321 to 1.321 in VDSL2 and
-0.155 to 1.155 in ADSL2+ (record ``model-slip-s1``), and the near-zero runs
with pilot noise added ±0.08 at most (record ``model-slip-v5``). The
specified range of -0.5 to 1.5 therefore holds the design's excursion with
0.18 sample to spare.

At the range ends the 4-tap resampler is 4.3 dB worse than at mid-sample
(-37.1 against -41.4 dB up to tone 512, -14.6 against -18.7 up to tone 1024).
Five taps are symmetric about mu = 0, not 0.5, so they gain 12 dB at the low
end but only 5 dB at the high end. The margin h stays at 0.1 (reset
``0x199A``): its swing of 0.2 sample between opposite steps is 2.5 times the
largest peak-to-peak delay jitter of the V5 runs at the nominal pilot noise.

Not checked
-----------

The error above tone 1024 is the 4-tap resampler's own at any delay (0 dB or
worse up to tone 1850) and is not a property of the revision. The resampler's
internal widths with an 18-bit delay are the RTL's; the model computes in 64
bits.
