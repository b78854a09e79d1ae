Model run: slip step and its cancellation at ±50 ppm (R15)
==========================================================

Command ``python3 -m model slips`` at commit 533c981, before the transmit
fraction was changed to ``2^16 - 1 - mu`` (the change does not touch the
receive path that this run measures). A far-end multitone with a fixed QPSK
pilot passes three paths, the local converter is offset by ±50 ppm, and the
tone path, resamplers (6 taps), NCO, loop and rotation run in fixed point as
specified. Loop gains are kp 5, ki 0 in VDSL2 and kp 8, ki 2 in ADSL2+, and the
FFT latency is 0 or 4,000 core cycles.

Result
------

====== ===== ========= ======= ========== ======== ========== ============ ======
Mode   ppm   latency   360k/N  no turn    turned   straddled  worst strad. wrong
====== ===== ========= ======= ========== ======== ========== ============ ======
vdsl   +50   0         42.19   43.48      1.271    20         42.94        0
vdsl   +50   4000      42.19   44.73      2.534    18         36.42        4
vdsl   -50   0         42.19   43.53      1.342    19         42.24        0
vdsl   -50   4000      42.19   44.53      2.351    20         42.00        1
adsl   +50   0         22.50   42.35      19.842   19         32.91        0
adsl   +50   4000      22.50   45.03      23.151   19         45.70        5
adsl   -50   0         22.50   42.38      19.871   20         32.82        0
adsl   -50   4000      22.50   44.67      23.236   20         38.24        6
====== ===== ========= ======= ========== ======== ========== ============ ======

Phases are in degrees. 'no turn' is the pilot step of the first fully stepped
symbol with the old coefficients, 'turned' the step that remains after the
pass, 'straddled' the number of symbols whose FFT window held the slip, and
'wrong' the symbols that were turned although their window ended before the
slip.

Diagnosis
---------

The rotation cancels the step on symbols captured wholly after the slip (1.3
to 2.5 degrees left in VDSL2, within the loop's own jitter of 1.6 to 2.2). It
does not cancel it on the symbol whose window contains the slip, which is
almost every slip, and with a 4,000-cycle FFT latency it turns up to six
symbols that were captured before the slip. In ADSL2+ the straddled symbol's
error kicks the loop back over the wrap, so slips chatter and about 20 degrees
remain. The case fails as the plan states it. A trial in the model that holds
each slip until the middle of the next cyclic prefix and turns from the first
window after it leaves 0.03 to 0.13 degrees; that is an architecture change,
recorded as open in the design review table (second review, cases S1 and S3).
