Layout to GDS at 4 taps
=======================

``make route gds check-scan reports cts-reports groute-reports route-reports``
on commit 3e67e60 with the flow's new stages (4 threads, 8 for detailed
routing): global placement, scan stitching, placement repair, clock tree with
hold repair in every mode, global and detailed routing on met1 to met4, fill,
and a GDS merged in KLayout. Slacks are in ns at ss_100C_1v60 for setup and at
ss_100C_1v60 and ff_n40C_1v95 for hold, with 5% derates, 10% on the memories
and the constraints' uncertainty. Routed figures come from the router's own
extraction rules, not from sign-off's.

========================= ======= ======= ======== ========= ========= ======= ======
Stage                     Mode    Setup   TNS      Hold ss   Hold ff   Cells   Util.
========================= ======= ======= ======== ========= ========= ======= ======
placed, ideal clocks      vdsl    +0.843  0        +0.252    -         38,861  50.4%
placed, ideal clocks      adsl    +5.914  0        +0.252    -
placed, ideal clocks      shift   +2.602  0        +0.530    -
tree and hold repair      vdsl    +0.845  0        +0.364    +0.150    39,976  50.7%
tree and hold repair      adsl    +5.848  0        +0.364    +0.150
tree and hold repair      shift   -2.639  -25.53   +0.364    +0.150
global route              vdsl    +1.067  0        +0.539    +0.151    40,210  50.9%
global route              adsl    +5.658  0        +0.539    +0.151
global route              shift   -3.093  -38.41   +0.455    +0.077
routed, extracted         vdsl    +1.065  0        +0.367    +0.096    40,344  50.9%
routed, extracted         adsl    +5.911  0        +0.367    +0.096
routed, extracted         shift   -2.643  -27.31   +0.367    +0.096
========================= ======= ======= ======== ========= ========= ======= ======

Cells leave out taps (37,421) and fill. Global routing ends without overflow:
with layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4, 1,181
gcell edges exceed the adjusted capacity by 2,143 tracks, and every one of
them still has free tracks. The router leaves no marker, and no antenna
violation after 149 diodes and 122 repeaters at global route and 858 jumpers
and 116 diodes in detailed routing. Wire is 2.98 m with 358,000 vias. The
``scan_en`` tree has about 415 buffers and inverters, at most 54 loads a net.
Eight chains of 849 or 850 registers are traced in the final netlist from
``scan_in`` to ``scan_out``, with four lockup latches in chain 7.

Clock tree
----------

============ ========== ======== ============ ==============
Clock        Mode       Sinks    Mean (ns)    Spread (ns)
============ ========== ======== ============ ==============
``clk_v``    vdsl       6,303    4.673        0.323
``aclk``     vdsl       117      4.742        0.062
``clk_a``    adsl       6,303    4.639        0.323
``aclk``     adsl       117      4.742        0.062
``afe_div4`` adsl       374      3.630        0.058
``scan_clk`` shift      6,795    5.404        1.299
============ ========== ======== ============ ==============

Arrivals are at register clock pins, routed and extracted, midway between
early and late. The raw ``afe_clk`` registers of the divider and the sample
mux are reached at 0.45 ns, ahead of the sample tree. The farthest memory
clock pin (``u_txref1/clk0``) is reached at 5.15 ns. The tree misses the 3.5
ns insertion budget of the clock plan by about 1.2 ns at the registers and 1.6
ns at the farthest memory. The builder's result moves with the placement: runs
of this flow gave means of 4.07 to 4.67 ns. Four settings of the tree builder
(``-max_skew`` 0.25 and 0.4, a slew aim of 0.25 ns, clusters of 30 sinks
within 80 µm, buffers up to 500 µm apart) all gave 4.2 to 4.6 ns, so the
budget needs the scripted trunk that the plan describes. Five ``clkbuf_2``
ahead of the bus test mux bring ``aclk`` to the core tree's mean.

Decisions
---------

Scan ports. The first stitched placement stopped at the flow's check for
untimed endpoints, since the scan ports had no delay in the functional modes.
They now share the core streams' port budgets in ``vdsl`` and ``adsl``.

Lockup latches. The chains run on the core domain except chain 7, which
holds the last 357 core registers, the 374 sample registers, the 117 bus
registers and the converter strobe. Placed with ideal clocks, ``vdsl`` then
failed by 3.05 ns from a lockup latch into the sample domain's scan input and
by 0.47 ns from the strobe register to ``scan_out[7]``. Paths from the
latches are now bounded as crossings in the functional modes, and chain 7
starts and ends in the core domain. ``vdsl`` then passed at +0.997 ns.

Memory antenna view. The memory LEF with gate area on its inputs is made by
a file rule, so an older copy stood and the antenna repair saw none of the
413 memory inputs. With the copy remade, global route found 351 violations
in place of 306, and the floorplan stage now depends on that LEF.

Rate mux inputs. In ``adsl`` the core tree came 0.59 ns later than in
``vdsl``, since in ``vdsl`` the tree builder sees ``clk_a`` only at the mux's
select registers and put four cells on it ahead of the rate mux. With only
the mux inputs moved to the pin buffers, ``shift`` failed a clock gating
check at the rate mux by 0.20 ns: the tree builder had balanced the select
registers with the core tree and clocked them at 4.75 ns. The tree cells on
the raw ``clk_v`` and ``clk_a`` nets are now removed. The mux input takes the
pin buffer's wire, and the select registers hang on one ``clkbuf_8`` placed
among them, since the bare wire gave them a slew of 341 ps at tt against the
150 ps limit, and 330 ps with the buffer beside the mux, 750 µm from them.
``clk_a`` then came within 0.04 ns of ``clk_v`` and within 0.11 ns of
``aclk``, and the gating check passed by 3.3 ns.

Hold in other modes. The tree stage repairs hold with the ``vdsl``
constraints only. ``adsl`` then missed hold by 2.16 ns at ss, from the
divider's ``count_q[1]`` on the raw ``afe_clk`` (0.45 ns) to the strobe
register at the end of the sample tree (3.7 ns), with 15 ends in all, and
``shift`` missed hold at 58 ends behind the other two repairs. Two stages
now repair hold in ``adsl`` and in ``shift`` with a 0.15 ns margin.

Port buffer. Sign-off found ``mode_adsl`` without an input buffer, since
``buffer_ports`` leaves out inputs under case analysis. The placement stage
now inserts one and keeps it from later repairs.

npc.2. Sign-off's DRC found one npc.2 marker where an ``o21ai_0`` abutted an
``and2_0``, whose poly cut layers reach their cell edges at different
heights. ``and2_0`` now gets the padding of ``conb_1`` (132 cells).

Sign-off checks. On the layout before the last two changes (``--only
timing,layout,structure,drc,lvs``) LVS, routing, antenna, grid, placement,
macros, power, drop, parasitics, electrical, constrained, exceptions and sdc
passed. Slack failed in ``shift`` alone (setup -2.32 ns, recovery -0.99 ns),
clocks on the select registers' slew, and drc on the npc.2 marker. With
``and2_0`` padded, drc passed (no marker) and slack still failed in
``shift`` alone. On the final layout clocks (slew, port skew) and
electrical pass, and slack fails in ``shift`` alone (setup -2.67 ns,
recovery -1.33 ns). Sign-off's own figures there: setup +1.107 ns in
``vdsl`` and +5.911 ns in ``adsl`` at ss, hold +0.108 ns at ff in every mode,
clock slew 109 ps, latency up to 5.53 ns.

Open
----

``shift`` fails setup on its bounded crossings: the tester's resets into
``u_dac_strobe/strobe_q`` and ``u_mode_switch/u_smp_reset_sync`` (-2.64 ns)
and to the raw-clock registers' resets (about -1.2 ns). Their input delays
count from the mean ``scan_clk`` arrival, which the tree puts at 5.4 ns, so with
the tester's 4 ns more than 9 ns of the 10 ns bound are spent at the port.
Either the tree's insertion or the constraint's reference for these bounds
must change. The strobe register is also the one port register of
``scan_clk`` that can fall outside the port-skew window (4.20 ns against a
mean of 5.41 ns, 12 ps over in one sign-off check), since it sits alone
behind its own test mux. The insertion budget of the clock plan is missed
as described above.
