Model run: rotation drift over 100,000 passes (R14)
===================================================

Command ``python3 -m model drift`` at commit 533c981 (model only, no RTL). The
run turns 2,048 FEQ words of log-uniform magnitude (2,048 to 16,384 in Q3.13,
random phase) by 100,000 passes of one sign in each mode, with the specified
CORDIC twiddles and rounding, and compares each word with the exact rotation.
Echo words are written back unchanged and keep an error of 0.

Result
------

====== ==== ============ ============= ============ =============
Mode   m    dB at 1,000  deg at 1,000  dB per 1,000 deg per 1,000
====== ==== ============ ============= ============ =============
vdsl   +1   0.1075       2.945         0.0241       1.788
vdsl   -1   0.1453       2.926         0.0241       1.778
adsl   +1   0.1003       1.711         0.0158       1.617
adsl   -1   0.1130       1.077         0.0166       1.573
====== ==== ============ ============= ============ =============

The worst word passes 0.1 dB after 366 passes in VDSL2 (0.41 s at 883 slips a
second, 50 ppm of 17.664 MHz) and after 429 passes in ADSL2+ (1.9 s at 221
slips a second). The 20-bit twiddle alone would reach 0.1 dB only after about
4,200 passes (4.7 s and 19 s).

Diagnosis
---------

Rounding the 16-bit coefficient word back into the memory on every pass
dominates the drift, not the twiddle. The plan's fix (20-bit twiddles) is
therefore not enough for the reload interval that the plan expected. The
integration notes state the reload interval that the model gives. A lasting
fix needs more coefficient precision or a rotation from a stored original by
the cumulative multiple; neither is in the design, and the finding stays open
in the design review table.
