Model run: offsets near zero with the delay at the wrap (V5)
============================================================

Command ``python3 -m model slip-v5`` at commit 85b1075 (model only). One second
of line time at 0 and ±0.001 ppm in each mode, with the NCO phase started at 0,
where the delay sits on the wrap. The loop is closed on a pilot with white
noise on the converter samples (standard deviation 800 in VDSL2 and 400 in
ADSL2+, which gives the equalized pilot a jitter of about 1.3 degrees), and the
framer, passes and 4-tap resampler run bit for bit. h = 0.1 is the design,
h = 0 the control, and two more runs put four times the noise on h = 0.1.

The figures are the same as at commit 1466df7, because the model has since
changed only in its ``review`` command and its default of one BLAS thread a
process.

Result
------

====== ======= ===== ===== ====== ======== ======== ======== ======== ========= ========
Mode   ppm     h     noise passes passes/s mu low   mu high  pilot sd drift dB  drift deg
====== ======= ===== ===== ====== ======== ======== ======== ======== ========= ========
vdsl   0       0.1   800   0      0        -0.034   0.025    1.331    0         0
vdsl   0       0     800   484    484      -0.012   1.008    1.331    0.0049    0.112
vdsl   +0.001  0.1   800   0      0        -0.044   0.024    1.331    0         0
vdsl   +0.001  0     800   265    265      -0.009   1.008    1.331    0.0046    0.115
vdsl   -0.001  0.1   800   0      0        -0.028   0.038    1.331    0         0
vdsl   -0.001  0     800   264    264      -0.007   1.009    1.331    0.0049    0.112
adsl   0       0.1   400   0      0        -0.056   0.071    1.385    0         0
adsl   0       0     400   502    502      -0.016   1.015    1.385    0.0042    0.021
adsl   +0.001  0.1   400   0      0        -0.058   0.067    1.385    0         0
adsl   +0.001  0     400   494    494      -0.019   1.017    1.386    0.0042    0.021
adsl   -0.001  0.1   400   0      0        -0.053   0.075    1.385    0         0
adsl   -0.001  0     400   496    496      -0.015   1.016    1.385    0.0042    0.021
vdsl   0       0.1   3200  1      1        -0.106   1.092    5.335    0.0010    0.008
adsl   0       0.1   1600  58     58       -0.151   1.138    5.564    0.0042    0.021
====== ======= ===== ===== ====== ======== ======== ======== ======== ========= ========

'pilot sd' is the standard deviation of the equalized pilot phase in degrees,
'drift' the worst FEQ word of the mode's tones against its trained word turned
by M at the end.

Without a margin the jitter carries the delay across the wrap and back, and a
pass follows at a few hundred a second, alternately +1 and -1. With h = 0.1
the delay's peak-to-peak excursion (0.08 in VDSL2, 0.13 in ADSL2+) stays inside
the margin and no pass runs at all. A pilot four times as noisy (5.3 to 5.6
degrees) reaches the margin at 1 pass a second in VDSL2 and 58 in ADSL2+, still
below the 883 and 221 steps a second of 50 ppm. Alternating passes undo each
other's rounding, so the coefficients move by 0.005 dB at most after 500 of
them.

Not checked
-----------

Pilot noise other than white noise on the converter samples, loop gains other
than kp 5, ki 0 (VDSL2) and kp 8, ki 2 (ADSL2+), runs longer than one second.

Review case over the bound's reload interval
--------------------------------------------

The review's V5 case (``python3 -m model review --case v5``) ran over the
drift record's reload intervals of 0.10 s and 0.33 s, which the drift bound
(record ``model-slip-bound``) showed to be unsafe. The case now takes its
interval from the bound itself: 31 passes after a reload, at the 50 ppm pass
rate of 911 a second in VDSL2 and 248 in ADSL2+. That gives 0.0340 s and
0.1248 s, run as 136 and 499 whole symbols, which cover the 0.034 s and
0.12 s that the integration notes state. The run before the
change is from commit 8b09c49, the run after from commit 6b98c37, both at a
load of about 1.5 with four worker processes.

========  ======  ========  ======  =======  ===============  ========
Commit    Mode    Seconds   ppm     Passes   mu low, high     Drift dB
========  ======  ========  ======  =======  ===============  ========
8b09c49   vdsl    0.100     0, ±1m  0        -0.026, 0.025    0
8b09c49   adsl    0.330     0, ±1m  0        -0.053, 0.054    0
6b98c37   vdsl    0.034     0, ±1m  0        -0.015, 0.014    0
6b98c37   adsl    0.125     0, ±1m  0        -0.034, 0.045    0
========  ======  ========  ======  =======  ===============  ========

'±1m' stands for the three runs at 0, +0.001 and -0.001 ppm, and the mu
columns give the extremes over the three. The verdict is the same, and the
case took 3.0 s against 6.2 s before::

   V5  passes near zero offset exceed the highest rate        does not hold 0 passes a second at most, drift 0.0000 dB (911 and 248 a second, 0.1 dB over the reload)
   run time 3.0 s

All four review cases (``python3 -m model review``) at commit 6b98c37 do not
hold, as listed, in 8.9 s. ``make model`` passes with 21 tests.

The case's check was seen to fail on a bad input. A scratch run of the same
case with no step margin (h = 0, the control of the run above) ends with
exit 1 at both commits, because ADSL2+ then passes above the highest rate:

========  ======  ========  ==========  ===============  ========
Commit    Mode    Seconds   Passes      Passes a second  Drift dB
========  ======  ========  ==========  ===============  ========
8b09c49   vdsl    0.100     30 to 38    300 to 380       0.0049
8b09c49   adsl    0.330     166 to 170  503 to 515       0.0042
6b98c37   vdsl    0.034     13 to 17    382 to 500       0.0037
6b98c37   adsl    0.125     66 to 68    529 to 545       0.0042
========  ======  ========  ==========  ===============  ========

::

   V5  passes near zero offset exceed the highest rate        holds         adsl +0 ppm: 545 passes a second; adsl +0.001 ppm: 529 passes a second; adsl -0.001 ppm: 545 passes a second (911 and 248 a second, 0.1 dB over the reload)

The scratch run prints h = 0.1 in its title, which it takes from the design's
constant. In VDSL2 the control stays below both limits over the shorter
interval, so the drift limit of the check was not seen to fail in this case.

Bad input for the drift limit
-----------------------------

With the design margin no pass runs near zero offset, so a fault in the
write-back or the twiddles never reaches the words, and the drift limit cannot
fail on such a fault alone. The case's bad input for the limit therefore
changes two things. The step margin is narrowed to h = 0.01 (655), where
passes run in both modes but below the highest rate, and the twiddle table
comes from a CORDIC start value scaled by 1.004, so every pass adds 0.035 dB
to every word. Command ``python3 -m model review --case v5 --fault v5-drift``
at commit ac8c428 (the fault was added at 1f58a60) exits 1 in 3.2 s, with the
drift figure alone:

::

   V5  passes near zero offset exceed the highest rate        holds         vdsl +0 ppm: drift 0.176 dB; vdsl +0.001 ppm: drift 0.176 dB; vdsl -0.001 ppm: drift 0.176 dB; adsl +0 ppm: drift 0.909 dB; adsl +0.001 ppm: drift 0.980 dB; adsl -0.001 ppm: drift 0.909 dB (911 and 248 a second, 0.1 dB over the reload)

Neither change alone makes the case hold. The two single changes were run
with a scratch script that replaces the fault's options before calling the
review, at the same commit:

==================== ====== ========== =============== ============== =============
Input                Mode   Passes     Passes a second Drift dB       Verdict
==================== ====== ========== =============== ============== =============
design (h = 0.1)     vdsl   0          0               0              does not hold
design (h = 0.1)     adsl   0          0               0              does not hold
h = 0.01             vdsl   5          147             0.0027         does not hold
h = 0.01             adsl   22 to 24   176 to 192      0.0042         does not hold
gain 1.004           vdsl   0          0               0              does not hold
gain 1.004           adsl   0          0               0              does not hold
h = 0.01, gain 1.004 vdsl   5          147             0.176          holds (drift)
h = 0.01, gain 1.004 adsl   26 to 28   208 to 224      0.909 to 0.980 holds (drift)
==================== ====== ========== =============== ============== =============

The ranges cover 0 and ±0.001 ppm. The faulty twiddles raise the ADSL2+ pass
rate to 224 a second, 10 % below its limit of 248. The fault run still
prints h = 0.1 in the case's title, which comes from the design's constant;
the fault's own line above it gives h = 0.01.

The self-test runs the case at 0 ppm in each mode with and without the fault
(``test_v5_drift_fault``) and expects no finding from the design and the
drift alone from the fault. With the fault's gain set to 1 it failed
(``FAIL test_v5_drift_fault vdsl fault: []``, 21 passed, 1 failed). At
ac8c428 ``make model`` passes with 23 tests in 6.0 s, and ``python3 -m model
review`` still finds that none of S1, S3, S5 and V5 holds, exit 0 in 8.3 s.

A biased or truncating write-back was not tried as the fault. The smallest
FEQ word is 3,768, which 0.1 dB moves by 44 units, and at most 28 passes run
in the interval, so a rounding fault of one unit a pass cannot reach the limit.
