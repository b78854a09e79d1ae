Sign-off on the routed layout, in part
======================================

Two partial runs of ``signoff run signoff/grenfell_cdr.toml`` on the routed
layout of record ``layout-t4`` (commit 4f8e703's flow). The whole sign-off,
with coverage, gate-level simulation and equivalence, has not been run.

``--only timing,layout,structure,drc,lvs``, on the layout before the last two
changes (``and2_0`` padding, a moved clock buffer): LVS, routing, antenna,
grid, placement, macros, power, IR drop, parasitics, electrical, constrained,
exceptions and sdc passed. Slack failed in ``shift`` alone, clocks failed on
the select registers' slew, and drc on one npc.2 marker; the two changes that
followed cleared both of the last.

``--only clocks,slack,electrical`` on the final layout::

    FAIL  slack   recovery/shift/ss_100C_1v60: -1.3313 ns, afe_rst_n to u_afe_div4/count_q[1]/RESET_B;
                  11 of 878 endpoints miss
                  setup/shift/ss_100C_1v60: -2.6731 ns, afe_rst_n to u_dac_strobe/strobe_q/D;
                  2 of 23223 endpoints miss
    PASS  clocks
    PASS  electrical

Figures of that run (ns):

======= ============== ============= ============= ============= =============
Mode    Setup ss       Setup tt      Setup ff      Hold ss       Hold ff
======= ============== ============= ============= ============= =============
vdsl    +1.107         +3.804        +4.698        +0.469        +0.108
adsl    +5.911         +8.111        +9.016        +0.469        +0.108
shift   -2.673         +1.422        +3.081        +0.469        +0.108
======= ============== ============= ============= ============= =============

Clock latency up to 5.53 ns, clock slew 109 ps at tt. The misses are listed in
signoff/pending with their cause.

``--only crossings,structure`` on the final netlist (commit 0f2d9e1)::

    PASS  structure    7 of 7 items passed
    PASS  crossings    18 of 18 items passed
          note: listed with a reason, and not verified: other/core_rst_n, other/u_afe_div4.count_q
