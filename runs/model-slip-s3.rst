Model run: passes follow the tags through a slow FFT (S3, R15)
==============================================================

Command ``python3 -m model slip-s3`` at commit 85b1075 (model only). The FFT
presents a symbol's first bin 8,000 core cycles after the symbol's last sample
(1,778 samples in VDSL2, 889 in ADSL2+), so the next symbol's midpoint queues
its entry before the present symbol's bins are equalized. The loop is closed,
the far end sends the full tone set with echo, and the framer, tone path,
pass queue and passes run bit for bit with 4-tap resamplers. Each run covers
at least one realignment. As the control, 'head' passes every queued entry at
each symbol end, whatever the tag of the next bin.

The figures are the same as at commit 1466df7, because the model has since
changed only in its ``review`` command and its default of one BLAS thread a
process.

Result
------

====== ===== ===== ======= ===== ======== ============ ======= ======= ======== ========= =======
Mode   ppm   rule  symbols steps realign. turned early jitter  spread  at pass  tone N/4  quiet
====== ===== ===== ======= ===== ======== ============ ======= ======= ======== ========= =======
vdsl   +50   tags  272     60    1        0            0.903   0.515   0.541    3.100     3.851
vdsl   +50   head  272     60    1        39           5.735   60.868  68.106   90.905    11.546
vdsl   -50   tags  272     60    1        0            0.789   0.579   0.538    3.209     3.793
vdsl   -50   head  272     60    1        39           3.680   63.615  69.873   91.235    7.045
adsl   +50   tags  403     22    2        0            0.070   0.056   0.056    0.581     1.151
adsl   +50   head  403     22    2        15           2.109   113.925 151.025  90.086    11.311
adsl   -50   tags  403     22    2        0            0.098   0.070   0.070    0.526     1.141
adsl   -50   head  403     26    2        17           1.819   113.797 80.452   109.944   5.674
====== ===== ===== ======= ===== ======== ============ ======= ======= ======== ========= =======

Phases are in degrees. 'turned early' counts symbols whose rotation count M
differs from their window's displacement D, that is symbols captured before a
step but equalized with coefficients turned for it. 'jitter' is the largest
pilot change between two symbols with no pass between them, 'spread' the
largest equalized pilot phase after the warm-up, 'at pass' the largest pilot
change across a pass, and the last two columns the same for tone N/4 (1024 or
256) across a pass and between quiet symbols.

::

   S3 does not hold: no symbol captured before a step is turned, and the pilot moves
   across a pass by no more than twice its jitter (or 0.5 deg)

With the tags no symbol is turned early, and every symbol's pilot lies within
0.58 degree in VDSL2 and 0.07 in ADSL2+ of its reference, inside the loop's
own jitter between quiet symbols. Tone N/4, which a one-sample step turns by 90
degrees, moves across a pass by no more than it moves between quiet symbols.
The control turns 39 (VDSL2) and 15 to 17 (ADSL2+) symbols early, throws the
pilot by 60 to 114 degrees and tone N/4 by 90. This closes R15: the first R15
run left 1.3 to 23 degrees after a step and 36 to 46 on the symbol whose window
held the step (record ``model-r15-slips``); in the revision no window holds a
step.

Not checked
-----------

FFT latencies other than 0 (record ``model-slip-s1``) and 8,000 cycles,
dropped or repeated symbols in the FFT (the unit tests of the queue cover the
tag rule), and the pass's own duration, which the model adds to the first bin
as 2,700 cycles.
