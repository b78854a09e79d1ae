Model run: coefficient drift at the highest pass rate (R14)
===========================================================

Command ``python3 -m model slip-drift`` at commit 85b1075 (model only). At
±50 ppm a pass follows every step (883 a second in VDSL2, 221 in ADSL2+) and
every B steps a realignment turns the words back by -B, so the passes come in
cycles of B + 1: 32 of +1 and one of -32 in VDSL2, 8 of +1 and one of -8 in
ADSL2+ (911 and 248 passes a second at the reset bounds). The run turns 2,048
FEQ and 512 echo words of log-uniform magnitude (2,048 to 16,384, -12 to
+6 dB of unity) and random phase through up to 20,000 such passes with the
specified twiddles and write-back, and compares each word with its start
turned exactly. The one-sign passes of the first R14 run are the control, and
two other roundings are compared on the same words.

The figures are the same as at commit 1466df7, because the model has since
changed only in its ``review`` command and its default of one BLAS thread a
process.

Result
------

====== ==== ======== ========== ===== ========= ========= =========== ======== ========
Mode   m    pattern  rounding   seed  worst dB  99% dB    mean dB     0.1 dB   s
                                      at 20,000 at 20,000 at 20,000   after
====== ==== ======== ========== ===== ========= ========= =========== ======== ========
vdsl   +1   50 ppm   half up    24    0.829     0.122     +0.0007     160      0.18
vdsl   +1   50 ppm   half up    25    2.051     0.092     +0.0012     112      0.12
vdsl   +1   50 ppm   half up    26    1.106     0.118     -0.0003     114      0.13
vdsl   +1   50 ppm   half up    27    2.214     0.106     -0.0003     92       0.10
vdsl   +1   50 ppm   half even  24    0.829     0.125     +0.0008     160      0.18
vdsl   +1   one sign half up    24    1.028     0.395     -0.0040     765      -
vdsl   -1   50 ppm   half up    14    3.329     0.135     +0.0011     92       0.10
vdsl   -1   50 ppm   half up    15    1.056     0.099     -0.0000     124      0.14
vdsl   -1   50 ppm   half up    16    1.564     0.095     +0.0013     126      0.14
vdsl   -1   50 ppm   half up    17    1.724     0.091     -0.0014     150      0.16
vdsl   -1   50 ppm   half even  14    3.329     0.135     +0.0010     92       0.10
vdsl   -1   one sign half up    14    0.674     0.398     -0.0070     99       -
adsl   +1   50 ppm   half up    124   1.892     0.074     +0.0003     106      0.43
adsl   +1   50 ppm   half up    125   1.019     0.075     -0.0005     139      0.56
adsl   +1   50 ppm   half up    126   1.275     0.065     +0.0005     215      0.87
adsl   +1   50 ppm   half up    127   1.367     0.071     -0.0002     82       0.33
adsl   +1   50 ppm   half even  124   1.892     0.074     +0.0003     106      0.43
adsl   +1   one sign half up    124   0.444     0.296     -0.0024     903      -
adsl   -1   50 ppm   half up    114   1.342     0.068     +0.0007     120      0.48
adsl   -1   50 ppm   half up    115   1.131     0.063     -0.0000     171      0.69
adsl   -1   50 ppm   half up    116   0.954     0.051     -0.0001     84       0.34
adsl   -1   50 ppm   half up    117   1.147     0.063     +0.0003     105      0.42
adsl   -1   50 ppm   half even  114   1.342     0.068     +0.0007     120      0.48
adsl   -1   one sign half up    114   0.644     0.281     -0.0019     764      -
====== ==== ======== ========== ===== ========= ========= =========== ======== ========

'0.1 dB after' is the pass at which the first word passes 0.1 dB, and 's' the
time that it takes at 911 (VDSL2) or 248 (ADSL2+) passes a second.

::

   vdsl  design rounding, 50 ppm: first word past 0.1 dB after 92 passes (0.101 s)
   adsl  design rounding, 50 ppm: first word past 0.1 dB after 82 passes (0.330 s)
   twiddle magnitude alone, per pass in the 50 ppm pattern, dB per 1,000:
   vdsl  mean -0.00148  worst 0.02331
   adsl  mean -0.00139  worst 0.02259

Diagnosis
---------

The write-back rounding shows no bias. The mean signed error of all words stays
within ±0.0015 dB after 20,000 passes, which is the twiddles' own mean
(-0.0015 dB per 1,000 passes), and round half to even gives the same words as
round half up except on a few ties (about one product in 100,000). The rule
therefore stays round half up, ``floor((x + 2^17) / 2^18)``.

The drift per 1,000 passes is 0.04 to 0.07 dB for the 99th percentile word and
0.2 to 1.7 dB for the worst. The worst words are those that a pass turns by a
small angle or by a quarter turn plus a small angle (tones 1 to 3, 1,022 to
1,039 and 2,034 to 2,047 in VDSL2; 1, 2, 251 to 260 and 509 to 513 in ADSL2+).
The realignment brings such a word back over the same lattice points in every
cycle, so its rounding errors repeat and add up instead of averaging out. This
is why the realignment pattern reaches 0.1 dB sooner than one-sign passes
(about 100 against 100 to 900 passes), even though it keeps most words closer
(0.1 against 0.4 dB at the 99th percentile). The first word passes 0.1 dB after
92 passes at the earliest in VDSL2 and 82 in ADSL2+ over four sets of words,
so the coefficients must be reloaded every 0.10 s in VDSL2 and every 0.33 s in
ADSL2+ at 50 ppm. The integration notes state these intervals.

A trial outside the design added a uniform random value below 2^18 before the
shift (dithered rounding). It breaks the repetition and moved the first
crossing to 333 to 438 passes in both patterns (0.37 s and 1.34 s), at the
cost of a larger spread of all words (0.23 dB at the 99th percentile after
5,000 passes). It would need a pseudo-random sequence specified bit for bit
and a fixed pass order, and is not taken.

Not checked
-----------

Word sets other than log-uniform magnitudes, so the intervals are the worst of
four sets and not bounds. Passes at offsets between 0 and 50 ppm, which have
fewer passes a second and a longer interval. Saturation of words above
32,767 in magnitude.
