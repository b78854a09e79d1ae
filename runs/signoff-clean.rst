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

Rebuild at beaac93
------------------

The build folder was lost with the machine between sessions, so the working
checkout of commit beaac93 (the FIFO latency check and the documents it
corrected, with no change to the RTL, constraints or flow) ran ``make signoff
SIGNOFF_FLAGS="-j 8 --record"`` from an empty build folder at the flow's
default of 4 threads. It took 36 minutes 3 seconds and ended with exit status
0::

    PASS  rebuilt      10 of 10 items passed, 3 s
    PASS  slack        72 of 72 items passed, 610 s
    PASS  drc          3 of 3 items passed, 1295 s
    OPEN  goals        4 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN grenfell_cdr (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

The figures written to runs/signoff.csv are the committed ones, digit for
digit: setup +1.168, +5.917 and +5.029 ns at ss, hold +0.131 ns at ff, die
5,178,076 µm², 36,079 cells, 61.4 mW. Coverage read 98.47% of lines and
97.54% of branches, mutants 29 of 30 and 17 of 20, bench time 9.1 s, IR drop
0.042% (estimate). Every own check passed, now with ``make fifo-latency``
among them (8 passed, 0 failed), and the clock insertion table gave the
figures of the clock-tree record (3.152 ns latest at ss). The routed DEF,
database, both netlists and the three SPEF files have the same SHA-256 as in
the two runs above (runs/handoff.rst). The GDS has another SHA-256, and
was not compared this time (above, the difference lay in header dates).
