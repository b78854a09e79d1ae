Final whole sign-off
====================

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` at commit 82ae922: every layout
stage, the project's own checks, then the whole sign-off, which wrote
runs/signoff.csv. The sign-off took 24 minutes, most of it DRC.

Verdict::

    SIGNOFF PASS grenfell_cdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks failed: clock-insertion

Every check of the sign-off passed: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals. The project's own checks
passed but one: scan chains (8 of 849 or 850 registers, 0 faults), the scan
shift simulation, the routed floorplan check, the clock-switch, pilot-latency
and four-state checks, each self-test on its bad input, and the second
review's cases as listed. ``make clock-insertion`` fails at ss::

    vdsl  ss_100C_1v60  clk_v*    6318   3.390     3.602      3.784     0.394      FAIL
    adsl  ss_100C_1v60  clk_a*    6318   3.372     3.584      3.766     0.394      FAIL

Figures of the sign-off (ns):

======= ============ ============ ============ ============ ============
Mode    Setup ss     Setup tt     Setup ff     Hold ss      Hold ff
======= ============ ============ ============ ============ ============
vdsl    +0.921       +3.794       +4.470       +0.554       +0.107
adsl    +5.918       +8.089       +8.983       +0.554       +0.107
shift   +5.847       +7.977       +8.708       +0.636       +0.169
======= ============ ============ ============ ============ ============

::

    synth_cells=34451 placed_cells=41521 registers=6809 utilisation_pct=50.95
    die 2765.06 x 1860.48 um, core 2724.58 x 1816.96 um, macro_area_um2=1991769
    coverage: lines 99.75%, branches 99.82%; mutants 93.3% and 85.0% (control)
    drc_violations=0 router_violations=0 power_mw=60.36 ir_drop_pct=0.053
    wire length 3.107 m (met1 0.90, met2 0.93, met3 0.84, met4 0.43, met5 0)

Power, IR drop and every path or clock figure that touches a memory rest on
the typical-only memory views and are estimates. The sign-off's own
``clock_latency_ns`` (4.41 ns) is the mean arrival of the divided sample
clock in ``adsl``, which passes the divider ahead of the sample mux; the
insertion cap is judged by ``make clock-insertion`` on the core domain.

Not signed off: the own insertion check fails, and the second review's cases
S1, S3 and S4 stay open (signoff/pending).

Repeat from a clean checkout
----------------------------

``make signoff SIGNOFF_FLAGS="-j 6"`` in a fresh clone of commit 40bcc04,
with an empty build folder, rebuilt every stage from synthesis, ran the own
checks and the sign-off in 37 minutes. It gave the same clock insertion table
and::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS grenfell_cdr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    own checks failed: clock-insertion

The lock check had nothing to compare there, since the clone lies outside the
project's working folder; it passed in the run above.
