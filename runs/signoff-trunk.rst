Whole sign-offs of the trunk layouts
====================================

Four whole runs of ``signoff run signoff/grenfell_cdr.toml -j 8`` on layouts
with the scripted clock trunk (record ``clock-trunk``), each after the fixes
that the run before it called for. Every item that failed was traced to the
layout, and the flow was changed before the next run.

First trunk layout (commits 3f7c3b5 to 25560f6, register-bus fix eca89b3)
--------------------------------------------------------------------------

Stopped during DRC, since every other check had reported. Gate-level
simulation now passes (20 of 20, from the synthesized and the final netlist,
three random starts and all ones), as does antenna with the memory input
nets kept below met4::

    FAIL  electrical  slew/vdsl/ss_100C_1v60: 23 pins over; worst u_gate_tone/u_icg/SCE 1.848 ns (at most 1.5)
                      port_buffers: 2 ports meet logic with no buffer or pad between: afe_clk, scan_en
    FAIL  clocks      tree/vdsl: afe_clk: drives 8 registers with no tree between
                      slew/vdsl/tt_025C_1v80: 437.59 ps (at most 150), u_afe_div_reset/sync_q$_DFF_P_/CLK
    FAIL  slack       pending/setup/shift/ss_100C_1v60: nothing fails under the pending row

The copied clock gates hung on one test-enable net, which the routed repair
did not mend because it ran without limit repair. The tree builder, told to
build only behind the gates, left the raw converter clock without a tree, and
a repair had taken the port buffer of ``scan_en``. Fixes (commit 7f923e9): the
routed repair also mends slew and load, the raw ``afe_clk`` net gets a tree,
port buffers are kept, and the shift pending rows are removed.

Second trunk layout (commit 7f923e9, ``make signoff``)
-------------------------------------------------------

``make signoff`` ran every own check and then the sign-off::

    SIGNOFF FAIL grenfell_cdr (not signed off): 26 passed; failed: drc, clocks, electrical
    FAIL  drc         rule/npc.2: 1 at (409.94, 1168.11)
    FAIL  clocks      slew/vdsl/tt_025C_1v80: 408.31 ps (at most 150), u_core_mux/sync0_q$_DFF_NN0_/CLK_N; 4 of 6813 pins over
    FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    own checks failed: clock-insertion

Slack passed in every mode and corner (72 of 72), with setup +0.953 ns and
hold +0.147 ns as the sign-off's figures. LVS, routing, antenna, grid, IR
drop, power, gate-level simulation, equivalence with the synthesized
netlist and with the RTL, crossings, coverage and mutants passed. The
``npc.2`` marker was a hold buffer of the routed repair abutting an
``and2_0``; the select registers of the rate mux had lost the buffer among
them when their buffer moved beside the pin buffer; and ``buffer_ports``
gives no buffer to inputs under case analysis, of which ``scan_en`` is one.
Fixes (commits a96e1ba and c2d8c2e): padding before the routed repair,
a second buffer among the select registers, and kept buffers on
``mode_adsl``, ``test_mode`` and ``scan_en``.

Third trunk layout (commit c2d8c2e, ``make signoff``)
------------------------------------------------------

::

    SIGNOFF FAIL grenfell_cdr (not signed off): 28 passed; failed: clocks
    FAIL  clocks      slew/vdsl/tt_025C_1v80: 209.05 ps (at most 150), u_smp_mux/sync1_q$_DFF_NN0_/CLK_N; 2 of 6813 pins over
    PASS  drc         3 of 3 items passed

DRC, electrical and slack (72 of 72) pass; setup +0.815 ns and hold
+0.133 ns are the sign-off's worst. The sample mux's select registers on the
divided clock had no tree, since the tree builder builds only the nets it is
given. Fix (commit 24d3aa9): the divider's output joins that list.

Fourth trunk layout (commit 24d3aa9, ``make signoff``)
-------------------------------------------------------

Stopped once electrical had failed, with clocks, slack, gate-level
simulation, IR drop and the function checks passed::

    FAIL  electrical  capacitance/vdsl/ss_100C_1v60: 1 pins over; worst hold10627/X 82.41 fF (at most 81.49)
                      slew/vdsl/ss_100C_1v60: 3 pins over; worst u_feq0/din0[17] 1.579 ns (at most 1.5)

A hold buffer of the routed repair (a clkbuf_1) drove a long wire, which the
repair's own extraction kept inside the limits and the sign-off's
maximum-RC extraction did not. A 20% margin on slew and load alone still
left 82.41 fF and 1.52 ns (``signoff --only electrical``); leaving clkbuf_1
and buf_1 out of the repair as well passed (commit 82ae922).

Power (60.2 and 60.3 mW) and IR drop rest on the typical-only memory views
and are estimates.
