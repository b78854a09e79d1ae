Sign-off from a clean checkout
==============================

A fresh clone of commit 7e0417f, inside the workspace, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS="-j 8"`` at the flow's default of 4
threads. It synthesized the RTL frozen at commit 121a261, built every layout
stage to GDS and the hand-off views, and ran the project's own checks, the
whole sign-off and the checks on the extraction's delays, in 42 minutes 25
seconds (wall clock).

The sign-off gave SIGNOFF OPEN: 30 checks passed and the die-area goal is
open, as signoff/pending lists it. The lock check compared the limits with
the locked copy and passed, the rebuilt check found the committed views equal
to the ones just built (10 of 10), and the record check found the main figures
within 2% of runs/signoff.csv (19 of 19)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 6 s
    OPEN  goals        4 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN grenfell_cdr (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

Every own check passed, among them the review cases (9 passed), the clock
insertion check, and the gate-level clock switch and scan shift at ss and ff.
The bench check ran ``mode_change_write`` among its 18 items.

========================================== =================== ===================
Figure                                     closure-fix         Clean checkout
========================================== =================== ===================
Setup at ss, vdsl / adsl / shift (ns)      +1.168 / +5.917 /   +1.168 / +5.917 /
                                           +5.029              +5.029
Hold, worst (ns)                           +0.131              +0.131
Die area (µm²)                             5,178,076           5,178,076
Synthesized cells                          36,079              36,079
Coverage, lines / branches                 98.47% / 97.54%     98.47% / 97.54%
Mutants, all / control                     29 of 30, 17 of 20  29 of 30, 17 of 20
Pass cycles, vdsl / adsl                   2,582 / 2,582       2,582 / 2,582
Power, IR drop (estimates)                 61.4 mW, 0.042%     61.4 mW, 0.042%
Bench time in the sign-off                 8.8 s               10.4 s
========================================== =================== ===================

The layout built from the clean checkout is the same layout. Its routed DEF,
database, both netlists and the three SPEF files have the same SHA-256 as the
working build's (DEF 3e0e1870...). The GDS differs in 2,454 bytes. The first
30 differing offsets lie in the date fields of the library and structure
headers, and the GDS was not compared further.
