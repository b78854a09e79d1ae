Closure on the mended RTL
=========================

The RTL of the slip revision (frozen at 3478b90) had one fault, found by the
proof of mutant survivor 32: a mode change that stopped a running pass left up
to 17 of its operations in the rotation engine's pipeline, and a register-bus
coefficient access taken right after ``mode_ack`` was turned with one of their
results. Commit 121a261 makes the restart of a running pass cancel its
operations in flight (pipeline valid bits, port 1 read select, port 0 write
request). Draining the pipeline before the bus could go on was the other
choice, but it held ``fft_ready`` low past the streams' release 8 cycles after
``mode_ack``, which the bench's mode-change check caught in the first try.
The RTL is frozen again at 121a261.

The bench run ``mode_change_write`` (002c6c9) writes and reads back FEQ and
echo words from the first ``clk_a`` cycles after ``mode_ack``, leaves the
tones of the held symbol unchecked because the stopped pass leaves the table
undefined, and checks the next symbol on reloaded tones. It passes on
121a261 and fails on 3478b90 (``echo word of tone 40 written after the mode
change read back 0x00000000, written 0x0f1e2d3c``). It is now one of the
sign-off's bench runs, and the listed-miss target ``make known-faults`` is
gone.

Layout
------

The flow is that of 287fc0a, apart from the clock check's extraction rules
(85b1075), which do not touch the layout stages. ``make gds route-reports``
on 121a261 took 3 min 24 s on 4 threads (8 for routing). Synthesis gives
36,079 cells and 400,051 µm² of cell area, so the 48% outline is unchanged:
core 2730.56 x 1825.12 µm, die 2771.04 x 1868.64 µm = 5,178,076 µm².

====================================  ==================  ==================
Figure (sign-off's own)               287fc0a's layout    121a261's layout
====================================  ==================  ==================
Setup at ss, vdsl / adsl / shift      +0.653 / +4.753 /   +1.168 / +5.917 /
                                      +4.753 ns           +5.029 ns
Setup at tt / ff, vdsl                +3.471 / +4.563 ns  +3.898 / +4.602 ns
Hold at ss / tt / ff                  +0.570 / +0.252 /   +0.548 / +0.243 /
                                      +0.119 ns           +0.131 ns
Placed cells, routed utilization      42,671, 51.1%       43,165, 51.1%
Wire length                           3.225 m             3.210 m
Power, IR drop (estimates)            62.0 mW, 0.044%     61.4 mW, 0.042%
Core insertion at ss, latest (est.)   3.212 ns            3.152 ns
Core skew at ss                       0.533 ns            0.472 ns
====================================  ==================  ==================

The clock check now extracts tt with the kit's nominal rules and ff with its
minimum rules, as the sign-off does (85b1075), so its tt and ff figures are no
longer the pessimistic maximum-RC ones. At ss nothing changed in the method.

Sign-offs
---------

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` twice, on the same layout:

1. Started at 85b1075 (41 min 52 s), while two bench and record commits
   (43bbad7, 815d7c0) landed: SIGNOFF FAIL, 28 passed. ``rebuilt`` failed 10
   of 10, since views/ still held the views of 287fc0a's layout::

      views/grenfell_cdr.lef: differs from build/handoff/grenfell_cdr.lef
      views/grenfell_cdr_vdsl_ss_100C_1v60.lib: 1 entries differ from build/handoff/grenfell_cdr_vdsl_ss_100C_1v60.lib: (its groups)

   ``make handoff-views`` copied the new views, committed in 87d46ff with the
   data sheet and the pin and insertion tables.

2. At e3117f8 (40 min 10 s): SIGNOFF OPEN, 29 passed, only the die-area goal
   open::

      PASS  rebuilt      10 of 10 items passed, 5 s
      PASS  bench        18 of 18 items passed, 624 s
      PASS  slack        72 of 72 items passed, 687 s
      PASS  drc          3 of 3 items passed, 1740 s
      OPEN  goals        4 of 5 items passed, 0 s
      SIGNOFF OPEN grenfell_cdr (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

   Every own check passed in both runs, the gate-level clock switch and scan
   shift with the sign-off's extraction included (core mux: shortest high
   6.432 ns and low 6.148 ns at ss, the running clock's own phases).
   Coverage 98.47% of lines and 97.54% of branches, mutants 29 of 30 and 17
   of 20, bench 8.8 s, pass 2,582 cycles in both modes.

Mutant survivors 32, 94, 101 and 109 are all proved equivalent at df67ce7
(runs/bench-mutants.rst), so no survivor is left without a proof or a test.

Not done
--------

- The die-area goal stays open (signoff/pending): the outline of the mended
  RTL is that of 3478b90.
- The flow was not rerun from scratch after 85b1075 in this checkout. The
  clean-clone run of runs/signoff-clean.rst does that.
