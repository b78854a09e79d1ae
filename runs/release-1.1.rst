Release 1.1
===========

Release 1.1 is commit dbd99f8. It takes the power check's ``power_mw`` from
61.36 mW to 48.82 mW, against the new goal of at most 55.0 mW, by clock gates
that follow the data. Only the clock enables and the grouping of registers
behind them changed in the RTL, and every figure of release 1.0 still meets
its limit. Release 1.0 stays commit 931be64 and is rebuilt from a checkout of
that commit with ``make signoff``.

What changed
------------

The RTL gained 40 ``clk_gate`` instances beside the 26 of release 1.0, each
on the core trunk with ``scan_en`` on its test enable:

========================== ===== =========================================================
Unit                       Gates Registers behind them, and the enable
========================== ===== =========================================================
Each resampler             10    history (a take with a shift), one gate for each of the
                                 eight pipeline edges (the valid bit one edge ahead) and
                                 the output storage (a push or a restart)
Rotation engine            17    operands, angle products, angle, nine CORDIC stages, the
                                 twiddle, multiplier operands, carry-save rows, products
                                 and result, each by its own stage valid bit
Transmit FIFO              1     the 16 entries, by the resampler's output valid
Register file              2     configuration registers (a register write below word
                                 4,096 or reset), slip count (a framer delta or reset)
========================== ===== =========================================================

The control groups (valid bits, ready, output valid, pointers, occupancy,
head, marks, the rotation engine's queue and pass control) keep the released
enables, which is the fix of the design review's faults P1 and P2. The loop
filter was left as it is: its 136 registers take 0.06 mW in the whole run,
behind a gate that already opens only at samples, pilot errors and register
writes. The specification's section on clock gating states, for each group,
what it holds while its gate is closed and why no output depends on it, and
an assertion in the RTL checks each enable. ``make enable-assertions`` runs
the locked bench with them (11 passed), and its two bad inputs, a resampler
edge-0 enable and the rotation operand enable each narrowed too far, fail.

The layout flow changed in two places. The floorplan keeps release 1.0's core
as its largest, and the 48% outline of the new cell area (399,665 µm²) is
2,730.10 by 1,825.12 µm, one site narrower, at a starting utilization of
48.0%. The tree builder splits a gate's registers into copies above a span
of 500 µm instead of 600 µm. With 600 µm, one bank-control gate took two
copies of up to 575 µm with a four-level branch behind one of them, which
came 0.683 ns after the earliest memory clock pin at ss (over the 0.6 ns skew
limit). A second trial capped each trunk tap at four gates instead, which
left a lone gate near the root at the balancing's last notch and gave 0.813
ns; it was taken back. With 500 µm the core domain's skew is 0.529 ns at ss.

Release runs
------------

The record was written by a run of its own, since the sign-off refuses
``--record`` together with ``--release`` ("CI and releases compare figures
with the record; write it in a run of your own"). ``make signoff
SIGNOFF_FLAGS="-j 8 --record"`` at commit 39bdd42 took 44 minutes 58 seconds
with exit status 0, and gave SIGNOFF PASS (30 passed; frozen, levels, faults
and record not applicable) with every own check passing. Its runs/signoff.csv
is that of dbd99f8.

The working checkout of dbd99f8 then ran ``make signoff SIGNOFF_FLAGS="-j 8
--release"`` at the flow's default of 4 threads. Its build folder held the
record run's layout, so the flow and hand-off stages were taken from their
stamps, and the own checks, the whole sign-off, the checks on the extraction's
delays and the power runs ran again. It took 49 minutes 21 seconds, beside the
clean clone below, and ended with exit status 0::

    PASS  rebuilt      10 of 10 items passed, 5 s
    PASS  lock         3 of 3 items passed, 5 s
    PASS  bench        18 of 18 items passed, 243 s
    PASS  slack        72 of 72 items passed, 650 s
    PASS  mutants      2 of 2 items passed, 959 s
    PASS  drc          3 of 3 items passed, 1595 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS grenfell_cdr: 31 passed; not applicable: frozen, levels, faults

The other 22 checks passed as well, and nothing is pending. Every own check
passed:

======================================= =========================================
Own check                               Closing line
======================================= =========================================
``make checks``                         clock switch 18, pilot latency 2,
                                        four-state 4, FIFO latency 12, enable
                                        assertions 11 passed, 0 failed
``make checks-selftest``                each of its 7 bad inputs fails
``make review-cases``                   9 passed, 0 failed
``make scan-shift``, ``scan-selftest``  10 passed, 0 failed; both bad inputs fail
``make clock-insertion``                PASS, and its bad input fails
``make check-floorplan-routed``         PASS, and both bad inputs fail
``make handoff-selftest``               the SDC, LEF and data-sheet bad inputs fail
``make clock-switch-gate``              21 passed, 0 failed at ss, tt and ff
``make scan-shift-gate``                10 passed, 0 failed at ss, tt and ff
``make gate-selftest``                  both bad inputs fail
``make power-phases``                   load 46.53, stream 74.05, ADSL2+ 44.79 mW,
                                        each a passing power check
``make power-tables``, ``power-table-   tables written; the four bad tables are
bad``                                   refused
======================================= =========================================

Clean clone
-----------

A fresh clone of dbd99f8 inside the workspace, with an empty build folder,
ran the same ``make signoff SIGNOFF_FLAGS="-j 8 --release"`` beside the run
above. It synthesized the RTL, built every layout stage to GDS and the
hand-off views, and ran the own checks, the whole sign-off, the checks on the
extraction's delays and the power runs in 55 minutes 22 seconds, with exit
status 0 and SIGNOFF PASS (31 passed; frozen, levels and faults not
applicable; record 19 of 19). Of the 274 figures in the two runs' reports,
272 are equal to the last digit. The two that differ are the bench's wall
time (11.631 s in the working checkout, 9.681 s in the clone) under two
sign-offs at once. Every own-check line of the working checkout stands in
the clone's log as well, and the clone also ran the hand-off stage's
constraint and LEF checks (3 passed, 0 failed each), which the working
checkout took from its stamps. The power runs give the same 46.528, 74.047
and 44.789 mW. The clone's routed DEF (191348eb...), database (d3574d14...),
both netlists (24095895..., 0d00d6a8...) and the three SPEF files
(6f85b06e..., 9479ae2f..., f5653fd8...) have the SHA-256 of runs/handoff.rst;
the GDS differs in its header dates and was not compared byte by byte.

Before and after
----------------

The power figures come from the sign-off's power check (``workload``,
``vdsl``, tt_025C_1v80, routed netlist and its parasitics, 5 mW added for each
memory) for the whole run, and from the same check in the secondary
configurations of ``make power-phases`` for the coefficient load (up to
904,571.8 ns, ``afe_rst_n`` low), the stream (from there to the end) and the
ADSL2+ workload (``adsl_reference`` in mode ``adsl``). Before is release 1.0
(record ``power-recovery``), after is the record run at 39bdd42, whose layout
the release runs repeat. The memories have typical-only views, so every power
figure is an estimate. By class, in mW:

=========== ============= ============= ============= =============
Class       Whole         Load          Stream        ADSL2+
            before/after  before/after  before/after  before/after
=========== ============= ============= ============= =============
Registers   12.32 / 3.51  11.93 / 2.78  16.64 / 11.60 6.33 / 2.27
Clock tree  12.11 / 8.44  12.02 / 8.14  13.03 / 11.77 6.07 / 4.43
Other logic 1.04 / 0.99   0.33 / 0.34   8.87 / 8.14   1.27 / 1.20
Logic       25.48 / 12.94 24.29 / 11.25 38.55 / 31.51 13.67 / 7.90
Memories    35.89 / 35.89 35.28 / 35.28 42.53 / 42.53 36.89 / 36.89
Total       61.36 / 48.82 59.57 / 46.53 81.08 / 74.05 50.56 / 44.79
=========== ============= ============= ============= =============

By unit, each unit's registers, the clock tree that it alone uses and its
other logic, in mW (a dash is under 0.05 mW and counts in the other units):

======================= ============= ============= ============= =============
Unit                    Whole         Load          Stream        ADSL2+
                        before/after  before/after  before/after  before/after
======================= ============= ============= ============= =============
u_rx_farrow             5.27 / 1.00   5.18 / 0.84   6.37 / 2.85   2.66 / 0.56
u_tx_farrow             4.70 / 0.56   4.58 / 0.39   5.95 / 2.45   2.39 / 0.35
u_rotation_engine       4.17 / 1.62   4.53 / 1.71   0.25 / 0.69   1.62 / 0.71
u_tx_fifo               2.05 / 0.43   2.04 / 0.39   2.21 / 0.89   1.03 / 0.23
u_register_file         1.55 / 0.74   1.69 / 0.80   0.05 / -      0.59 / 0.28
u_tone_path             1.30 / 1.80   0.29 / 0.80   12.38 / 12.80 1.46 / 1.71
u_receive_framer        0.51 / 0.69   0.51 / 0.69   0.54 / 0.72   0.26 / 0.34
u_rx_fifo               0.25 / 0.29   0.21 / 0.24   0.69 / 0.86   0.14 / 0.17
u_loop_filter           0.06 / 0.06   0.05 / -      0.16 / 0.15   0.03 / -
clock trunk, shared     3.89 / 3.60   3.87 / 3.59   4.02 / 3.72   1.97 / 1.82
top level               0.71 / 0.90   0.53 / 0.73   2.65 / 2.85   0.59 / 0.69
other units             0.85 / 1.08   0.65 / 0.93   3.11 / 3.36   0.84 / 0.97
seven memories          36.05 / 36.05 35.41 / 35.42 42.69 / 42.71 36.96 / 36.96
total                   61.36 / 48.82 59.57 / 46.53 81.08 / 74.05 50.56 / 44.79
======================= ============= ============= ============= =============

The two resamplers, the rotation engine, the transmit FIFO and the register
file went from 17.74 to 4.35 mW in the whole run. Their datapath gates stay
closed through the coefficient load, and in the stream each stage is clocked
once a sample. The rotation engine's control group still runs on every cycle
of a bus turn, about 18 a turn. The tone path, receive framer and top level
read higher after the change, although their logic and gates did not
change: the tree builder now makes more gate copies (156 gate cells against
122), and a tree cell counts for a unit only where it drives that unit alone.
The receive framer's 117 registers still run on every cycle of the load,
behind the receive control gate, whose released enable holds it open while
the stream is not live.

Other figures
-------------

========================================== =========================== ===========================
Figure                                     Release 1.0 (931be64)       Release 1.1 (record run)
========================================== =========================== ===========================
Setup at ss, vdsl / adsl / shift (ns)      +1.168 / +5.917 / +5.029    +0.418 / +6.084 / +5.334
Setup vdsl at tt / ff (ns)                 +3.898 / +4.602             +3.285 / +4.387
Hold at ss / tt / ff (ns)                  +0.548 / +0.243 / +0.131    +0.556 / +0.243 / +0.129
Clock-gate enable setup at ss, vdsl /      not reported                +0.558 / +7.062 / +22.832
adsl / shift (ns)
Core insertion at ss, mean / latest (ns)   2.996 / 3.152               3.061 / 3.262
Core insertion latest at tt / ff (ns)      1.720 / 1.142               1.789 / 1.187
Core skew at ss (ns)                       0.472                       0.529
DRC markers, router markers, LVS, antenna  0, 0, clean, clean          0, 0, clean, clean
IR drop (estimate)                         0.042%                      0.047%
Power (estimate)                           61.36 mW                    48.82 mW
Synthesized / placed cells                 36,079 / 43,165             36,190 / 42,409
Cell area, synthesized (µm²)               400,051                     399,665
Starting / routed utilization              48.0% / 51.1%               48.0% / 51.0%
Die area (µm²)                             5,178,076                   5,177,217
Coverage, lines / branches                 98.47% / 97.54%             98.49% / 97.53%
Mutants, all / control                     29 of 30, 17 of 20          28 of 30, 17 of 20
Tones per 1,000 cycles, latency (cycles)   1000, 8                     1000, 8
Pass cycles, vdsl / adsl                   2,582 / 2,582               2,582 / 2,582
========================================== =========================== ===========================

The vdsl setup margin at ss fell by 0.75 ns. The sign-off's worst path at
ss runs from the ``map_valid`` port to the enable of ``u_gate_ref``, a gate of
release 1.0 whose enable takes the port through two gates (+0.418 ns). The
port's budget counts from the tree's mean arrival, which rose by 0.065 ns,
while the gate sits on the trunk ahead of the branches. The next paths are
the tone path's echo multiplier (+0.609 ns) and the rotation engine's
multiplier (+0.692 ns), neither of which changed in the RTL. All are met.

Mutants and proofs
------------------

The draw of the new RTL gives 28 of 30 and 17 of 20, with survivors 18, 32,
94, 101 and 109. Number 18 is new: the test enable of the CORDIC's stage 7
gate inverted, which holds that gate open in functional mode. The proofs of
the own equivalence runs are in runs/bench-mutants.rst. Numbers 94 and 109
are proved equivalent as before. Numbers 18 and 101 are proved in solver runs
joined to the top by an argument that is not a solver run. Number 32 is proved
with ``scan_en`` held low, as the sign-off's configuration holds it, but not
with ``scan_en`` free: the rotation engine's result group now has a gate of
its own, which ``scan_en`` opens, and whether the top can then write a
different word is not decided. It is listed as a miss in scan mode.

Seen and not mended
-------------------

- Setup repair in the placement stage replaces the port buffers of six
  ``adc_data`` bits with buffers about 240 µm inside the core, so the data
  sheet gives those pins up to 49.7 fF at ss (4.5 fF in release 1.0). Keeping
  the port nets from repair (``set_dont_touch``) did not stop it and was taken
  back. The port timing and the sign-off's electrical checks pass.
- The rotation engine's CORDIC valid bits are not cleared by a restart, so
  after a mode change that stops a pass, a CORDIC stage gate can stay open on
  every core cycle until the next turn or pass. It costs power only.
- ``--release`` and ``--record`` cannot run together, so the release runs
  compare their figures with the record of a run before them.
