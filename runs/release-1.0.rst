Release 1.0
===========

Release 1.0 is commit 931be64. Its RTL is the one frozen at commit 121a261
(slip revision with the stopped-pass fix), and its layout is the one that
121a261's flow builds, unchanged since. The commits after the freeze change
the limits (the die-area goal is now the 48% outline of 121a261, at most
5,178,100 µm²), the testbenches, the own checks, the model and the documents,
not the RTL, constraints or layout scripts. signoff/pending is gone: no row is
left in it.

Release run
-----------

The working checkout of 931be64 ran ``make signoff SIGNOFF_FLAGS="-j 8
--release"`` on 2026-12-21 at the flow's default of 4 threads. Its build
folder held the layout of the session before, so the flow stages were taken
from their stamps and the hand-off views, own checks and the whole sign-off
ran again. It took 41 minutes 3 seconds and ended with exit status 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 4 s
    PASS  slack        72 of 72 items passed, 365 s
    PASS  bench        18 of 18 items passed, 479 s
    PASS  coverage     8 of 8 items passed, 511 s
    PASS  mutants      2 of 2 items passed, 888 s
    PASS  drc          3 of 3 items passed, 1621 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS grenfell_cdr: 31 passed; not applicable: frozen, levels, faults

The other 22 checks passed as well. The record check found every main figure
within 2% of runs/signoff.csv, so the release run was not made with
``--record``: the bench change of this release only prints each coefficient
read during a pass, and moves no figure. Every own check passed:

======================================= =========================================
Own check                               Closing line
======================================= =========================================
``make checks``                         clock switch 18, pilot latency 2,
                                        four-state 4, FIFO latency 12 passed,
                                        0 failed
``make checks-selftest``                each of its 5 bad inputs fails
``make review-cases``                   9 passed, 0 failed
``make scan-shift``, ``scan-selftest``  10 passed, 0 failed; both bad inputs fail
``make clock-insertion``                PASS, and its bad input fails
``make check-floorplan-routed``         PASS, and both bad inputs fail
hand-off LEF and SDC checks             3 passed, 0 failed each
``make handoff-selftest``               the SDC, LEF and data-sheet bad inputs fail
``make clock-switch-gate``              21 passed, 0 failed at ss, tt and ff
``make scan-shift-gate``                10 passed, 0 failed at ss, tt and ff
``make gate-selftest``                  both bad inputs fail
======================================= =========================================

The bench logs show the coefficient reads during a pass: ``slip_adsl`` reads
FEQ tone 300 and ``slip_stream`` (VDSL2) tone 1000, and each read was answered
2,566 core cycles after its address, once the pass had ended. The ADSL2+ slip
run has read during a pass since commit 815d7c0, which placed the read in the
pass of its second planned symbol. A copy of the RTL with both of the register
file's pass holds removed (the window's take and the claim state) still waited
2,566 cycles, so another stage of the coefficient path also holds the bus
during a pass. That copy is no bad input for the bench, and no other was run.

Clean clone
-----------

A fresh clone of 931be64 inside the workspace, with an empty build folder,
ran ``make signoff SIGNOFF_FLAGS="-j 8 --release"`` at the flow's default of
4 threads. It synthesized the frozen RTL, built every layout stage to GDS and
the hand-off views, and ran the own checks, the whole sign-off and the checks
on the extraction's delays in 39 minutes 0 seconds, with exit status 0::

    PASS  rebuilt      10 of 10 items passed, 4 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS grenfell_cdr: 31 passed; not applicable: frozen, levels, faults

Of the 137 figures in the two runs' reports, 136 are equal to the last
digit. The one that differs is the bench's simulation time, 8.148 s in the
release run and 8.905 s in the clone, which is wall-clock time on a shared
machine. The 153 pass lines of the own checks are the same, the clock
insertion table among them. So every figure of the README's table repeats:

========================================== ======================= =======================
Figure                                     Release run             Clean clone
========================================== ======================= =======================
Setup at ss, vdsl / adsl / shift (ns)      +1.168 / +5.917 /       +1.168 / +5.917 /
                                           +5.029                  +5.029
Setup vdsl at tt / ff (ns)                 +3.898 / +4.602         +3.898 / +4.602
Hold at ss / tt / ff (ns)                  +0.548 / +0.243 /       +0.548 / +0.243 /
                                           +0.131                  +0.131
Core insertion at ss, mean / latest (ns)   2.996 / 3.152           2.996 / 3.152
Core insertion latest at tt / ff (ns)      1.720 / 1.142           1.720 / 1.142
Skew at ss, core / sample / aclk (ns)      0.472 / 0.257 / 0.242   0.472 / 0.257 / 0.242
aclk against the core's mean (ns)          0.123                   0.123
DRC markers, router markers                0, 0                    0, 0
IR drop, power (estimates)                 0.042%, 61.4 mW         0.042%, 61.4 mW
Synthesized / placed cells                 36,079 / 43,165         36,079 / 43,165
Utilization, routed                        51.1%                   51.1%
Die area (µm²)                             5,178,076               5,178,076
Coverage, lines / branches                 98.47% / 97.54%         98.47% / 97.54%
Mutants, all / control                     29 of 30, 17 of 20      29 of 30, 17 of 20
Tones per 1,000 cycles, latency (cycles)   1000, 8                 1000, 8
Pass cycles, vdsl / adsl                   2,582 / 2,582           2,582 / 2,582
Pilot bin to increment (cycles)            10, both modes          10, both modes
Clock switch, RTL / netlist                pass / 21 of 21 at      pass / 21 of 21 at
                                           each corner             each corner
Core mux phases at ss, high / low (ns)     6.432 / 6.148           6.432 / 6.148
Review cases, four-state                   9 passed, 4 passed      9 passed, 4 passed
Scan chains, shift simulation              8, 10 passed            8, 10 passed
Converter FIFO latency                     12 passed               12 passed
========================================== ======================= =======================

The hand-off products of the clone have the same SHA-256 as those listed in
the hand-off record: routed DEF (3e0e1870...), database (6b40285d...), both
netlists (1432434f..., 7d1551a0...) and the three SPEF files (8266116d...,
c34b3b46..., 782bad05...). The GDS differs (bc1d2c41... against
923b8038...), as in the earlier clean checkouts, where the differing bytes
lay in the date fields of the library and structure headers; this GDS was
not compared byte by byte.

What the release leaves open
----------------------------

The README lists the open items. The sign-off notes that bear on them: the
power figure and every path that touches a memory rest on the memories'
typical-only views and are estimates; equivalence of the routed netlist
leaves 222 of 21,716 compare points to 20,000 random cycles; the mutants
check set aside mutants 3 and 28 by its own rule; no bench run toggles
``scan_clk``; and the hold exceptions inside one clock at three lines of the
asynchronous constraints rest on the project's own proof and assertion
(constraints document, section 'Hold exceptions inside one clock').
