Sign-off from a clean checkout
==============================

A fresh clone of commit befcee3, inside the workspace, with an empty build
folder and an empty HOME, ran ``make signoff THREADS=4 SIGNOFF_FLAGS="-j 8"``.
It synthesized the RTL frozen at commit 3478b90, built every layout stage to
GDS, the hand-off views, ran the project's own checks, the whole sign-off and
the checks on the extraction's delays, in 43 minutes (wall clock).

The sign-off gave SIGNOFF OPEN: 30 checks passed and the die-area goal is
open, as signoff/pending lists it. The lock check compared the limits with
the locked copy and passed, the rebuilt check found the committed views equal
to the ones just built (10 of 10), and the record check found the main figures
within 2% of runs/signoff.csv (19 of 19)::

    OPEN  goals        4 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN grenfell_cdr (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

Every own check passed, among them the review cases (9 passed), the known
fault's run (``mode_change_write: FAIL as listed``), the clock insertion
check and the gate-level clock switch and scan shift at ss and ff.

========================================== ================== ==================
Figure                                     README (closure)   Clean checkout
========================================== ================== ==================
Setup at ss, vdsl / adsl / shift (ns)      +0.653 / +4.753 /  +0.653 / +4.753 /
                                           +4.753             +4.753
Hold, worst (ns)                           +0.119             +0.119
Die area (µm²)                             5,178,076          5,178,076
Synthesized cells                          36,085             36,085
Coverage, lines / branches                 98.47% / 97.54%    98.47% / 97.54%
Mutants, all / control                     29 of 30, 17 of 20 29 of 30, 17 of 20
Pass cycles, vdsl / adsl                   2,582 / 2,582      2,582 / 2,582
Power, IR drop (estimates)                 62.0 mW, 0.044%    62.0 mW, 0.044%
Bench time in the sign-off                 10.0 s             8.0 s
========================================== ================== ==================

The layout built from the clean checkout is the same layout: its routed DEF
has the same SHA-256 as the working build's (408ff0d5...), and the figures
above agree to the last digit shown.
