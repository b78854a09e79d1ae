Model run: window held within the bound over 400 steps (S1)
============================================================

Command ``python3 -m model slip-s1`` at commit 85b1075 (model only). The loop is
closed on the pilot at ±50 ppm, the far end sends the pilot and one monitor
tone without noise or echo, and the receive front (NCO with the delay's
integer part, step rule, framer, realignment) and the 4-tap resampler run bit
for bit. Each window's office time is compared with its trained place, and
the tone path's rotation count M with the window's displacement D, for the
reset bound and for B = 4.

The figures are the same as at commit 1466df7, because the model has since
changed only in its ``review`` command and its default of one BLAS thread a
process. Only the run times differ, at most 17 s a run in VDSL2 and 25 s in
ADSL2+.

Result
------

====== ===== === ======= ===== ======== ========= ============ ======= ======== ======== =======
Mode   ppm   B   symbols steps realign. largest D largest off. samples mu low   mu high  M = D
====== ===== === ======= ===== ======== ========= ============ ======= ======== ======== =======
vdsl   +50   32  1,922   424   13       32        32.000       4416    -0.321   0.900    yes
vdsl   +50   4   1,922   424   106      4         4.000        4416    -0.321   0.900    yes
vdsl   -50   32  1,922   424   13       32        32.000       4416    0.100    1.321    yes
vdsl   -50   4   1,922   424   106      4         4.000        4416    0.101    1.321    yes
adsl   +50   8   7,434   410   51       8         8.000        1104    -0.155   0.900    yes
adsl   +50   4   7,434   410   102      4         4.000        1104    -0.155   0.900    yes
adsl   -50   8   7,434   410   51       8         8.001        1104    0.100    1.155    yes
adsl   -50   4   7,434   410   102      4         4.001        1104    0.100    1.155    yes
====== ===== === ======= ===== ======== ========= ============ ======= ======== ======== =======

::

   S1 does not hold: every window within B (+0.5 of loop error) of its trained place,
   every symbol 4416 or 1104 samples

Case S1 no longer holds on the revised design. A converter 50 ppm fast gives steps of
-1 (D falls to -B, then a realignment drops B samples), a slow one steps of +1.
The window's office time differs from D by at most 0.001 sample after the
warm-up, every framed symbol holds exactly S samples, and the run time is
17 s a run in VDSL2 and 26 s in ADSL2+. The excursion of the delay
(-0.321 to 1.321 in VDSL2) is h plus one symbol's drift, as the specification
derives.

Not checked
-----------

Noise on the pilot (record ``model-slip-v5`` covers it near zero offset),
commanded steps and frame shifts under the loop (the framer vectors and the
unit tests cover them in open loop), and offsets beyond ±50 ppm.
