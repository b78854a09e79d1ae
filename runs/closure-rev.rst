Closure on the slip revision
============================

The RTL of the slip revision (frozen at commit 3478b90, ``FARROW_TAPS`` 4)
was laid out with the flow of commit 287fc0a, which holds the inverter trunk
of the first clock-tree attempt (record ``clock-trunk``) and the two fixes
below. ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` ran every stage, the
project's own checks and the whole sign-off on that layout. The sign-off
gave SIGNOFF OPEN: 29 checks passed and the only open item is the die-area
goal, which signoff/pending lists.

Size
----

=================================== ============== ==============
Figure                              eca89b3        3478b90
=================================== ============== ==============
Synthesized cells (4 taps)          34,451         36,085
Synthesized cells (5 taps)          39,230 [1]_    41,288 [2]_
Registers                           6,809          7,010
Standard-cell area at synthesis     384,391 µm²    400,325 µm²
Core at 48%, 3:2                    2724.58 x      2730.56 x
                                    1816.96 µm     1825.12 µm
Die, 20 µm margin                   5,144,300 µm²  5,178,076 µm²
Placed cells after routing          41,521         42,671
Routed utilization                  50.95%         51.07%
=================================== ============== ==============

.. [1] first count, record ``synth-farrow-taps``
.. [2] synthesis of the revised RTL at 5 taps in a scratch folder

Four taps come nearest the 37,000 cells of the plan. The model's delay range
(record ``model-slip-range``) does not call for more: at the range ends the
4-tap resampler is 4.3 dB worse than at mid-sample. The revised outline is
33,076 µm² over the goal of 5,145,000 µm², the outline of the RTL frozen at
eca89b3. A synthesis at higher effort in a scratch folder gave 396,749 µm²,
0.9% less, far from the 4% that the goal needs, so the goal stays listed.

Violations and their fixes
--------------------------

A first whole sign-off ran on this RTL with the flow of commit f4a1d48 in a
scratch checkout of commit 7e1e67d. It failed three checks::

    FAIL  electrical   25 of 28 items passed, 480 s
            fail slew/vdsl/ss_100C_1v60: 1 pins over; worst u_register_file/_1647_/B1 1.546 ns (at most 1.5)
    FAIL  clocks       29 of 30 items passed, 776 s
            fail port_skew/shift/ss_100C_1v60/scan_clk: 1.5115 ns (at most 1.2), ... 375 of 6996 port registers over
    FAIL  mutants      1 of 2 items passed, 1149 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)

Each was mended at its cause:

- ``clocks``: port skew in ``shift`` at ss was 1.51 ns against 1.2 ns. The
  375 sample-domain registers took ``scan_clk`` 1.5 ns after the core's,
  because the pin lies on the north edge and two of its test muxes in the
  west column, 1.9 mm away, and the repair had built that wire from a
  ``buf_1``, a ``clkbuf_4`` and two small inverters. Commit 5cb23ca gives
  ``scan_clk`` a pin buffer and a ``clkbuf_16`` pair of its own to the west
  muxes. Port skew in ``shift`` is now 0.873 ns, and shift setup went from
  +2.28 to +3.65 ns in the flow's reports.
- ``electrical``: one net (``u_register_file/_1647_/B1``, 422 µm, 0.38 pF)
  had 1.546 ns of slew at ss against 1.5 ns. The flow's routed repair read
  1.17 ns there, because it extracted with the platform's pattern rules while
  the sign-off uses the kit's maximum-RC rules. Commit 287fc0a makes the
  routed repair, the routed reports and the clock check extract with the
  sign-off's rules. The worst slew is now 0.975 ns at a memory address pin.
- ``mutants``: 25 of 30 over all modules against 26, on the bench of that
  checkout. The bench's later commits (framing checked in every run, entries
  of multiple 2) catch 26.

Results
-------

The run on the final layout ended::

    PASS  drc          3 of 3 items passed, 1579 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 5.1781e+06 (at most 5.145e+06) [open: ...]
    SIGNOFF OPEN grenfell_cdr (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

Sign-off figures (runs/signoff.csv, written by this run), ns:

====== ============ ============ ============ ============ ============ ============
Mode   Setup ss     Setup tt     Setup ff     Hold ss      Hold tt      Hold ff
====== ============ ============ ============ ============ ============ ============
vdsl   +0.653       +3.471       +4.563       +0.570       +0.252       +0.119
adsl   +4.753       +7.490       +8.575       +0.570       +0.252       +0.119
shift  +4.753       +7.277       +8.272       +0.653       +0.294       +0.163
====== ============ ============ ============ ============ ============ ============

The vdsl setup path runs from ``rxs_ready`` into the receive resampler's
ready register, so it is the port budget that binds. DRC 0, LVS clean,
antenna clean, no router marker, gatesim 20 of 20, equivalence and the RTL
comparison pass (221 of 21,716 compare points rest on random cycles).
Coverage is 98.47% of lines and 97.54% of branches, mutants 26 of 30 and
17 of 20. Power is 62.0 mW and static IR drop 0.044% (0.79 mV); both rest on
the typical-only memory views and are estimates.

Clock insertion (``make clock-insertion``, maximum-RC extraction, record
``clock-tree``): the core clock reaches its sinks at 3.003 ns mean and
3.212 ns latest at ss (an estimate at a memory pin), 1.800 ns at tt and
1.238 ns at ff, with 0.533 ns of skew; the ``aclk`` tree lies 0.071 ns from
the core's mean. Before the trunk of the first attempt the latest sink was
3.784 ns.

The own checks of this run passed, except ``review-cases``, whose model line
still expected the verdicts of the design before the revision while the
model was being switched (commit 344846c). ``make review-cases`` passes
since. The gate-level clock-switch and scan-shift simulations with the
extraction's delays passed at ss and ff (record ``gate-level-checks``).

A second ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on the same layout,
at commit f4d8674 with the bench's later tests and its shorter waits, gave the
same verdict (SIGNOFF OPEN, 29 checks passed, goals open) and the same layout
figures. Mutants rose to 29 of 30 over all modules (17 of 20 in control
logic), and the bench's ten runs took 10.0 s in the sign-off, against 42.4 s
in the first run. Every own check passed, the review cases included.

Not checked here: the memories' timing at other than the typical corner.
