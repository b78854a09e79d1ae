The first whole sign-off
========================

``signoff run signoff/grenfell_cdr.toml -j 6`` on the routed layout of record
``layout-t4`` (the flow of commit 41db8dc), with the shift constraints of
commit b204d44. It took 26 minutes; DRC alone took 25 of them.

Verdict::

    SIGNOFF FAIL grenfell_cdr (not signed off): 26 passed; failed: gatesim, antenna, slack, record

Passed: lock, design, bench, coverage, mutants, size, structure, equiv, rtl,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, electrical, sdc, constrained, exceptions, clocks and goals.
Coverage reaches the bar of 90% of lines and branches with the ten bench runs
as they stood.

Failures and their causes:

``gatesim``, 0 of 20::

    fail synth/test=workload: fails from ones: BENCH FAIL register bus: BVALID or RVALID high during reset (50.322 ns)
    fail final/test=workload: fails from seed2, seed3, ones: BENCH FAIL register bus: BVALID or RVALID high during reset (50.322 ns)

Every run fails the same way. The bus monitor judges ``BVALID`` and
``RVALID`` from the second ``aclk`` sample of reset on. From a start with
every register at one, the reset synchronizer of the register bus clears only
at its first clock edge in simulation, because the cell models see no falling
edge of the reset that is already low at time zero, and the response
registers clear one edge later. The monitor judges them before the reset has
acted, which the sign-off's gate-level rules exclude. The bench is at fault,
not the design.

``antenna``, 0 of 1::

    fail nets: 1 nets break an antenna rule: net5579 on met4 at u_txref1/din0[23] (ratio 2134.80, at most 400.00)

The memories' inputs are met4 pins with the gate area of 0.06 um2 that the
layout's LEF gives them, and the router ran a met4 wire to this one. The
router's own antenna check passed the same net. The next layout keeps the
memories' input nets on met1 to met3.

``slack``: the two pending rows for ``shift`` setup and recovery have nothing
under them any more, since the constraints of commit b204d44 time the
tester's inputs correctly (routed shift setup +3.626 ns in the flow's own
report). The rows are removed with the next layout.

``record``: runs/signoff.csv had no row; it is written by the run that closes
this layout.

Figures::

    synth_cells=34412 die_area_um2=5.1443e+06 core_area_um2=4.9505e+06 cell_area_um2=4.8229e+05
    power_mw=57.656 period_ns=12.581 setup_slack_ns=1.1068 hold_slack_ns=0.10754
    timed_endpoints=59065 exceptions=36 excepted_endpoints=584

Power and IR drop rest on the typical-only memory views and are estimates.
