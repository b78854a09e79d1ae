Placement at 4 taps
===================

``make place reports early equivalence check-floorplan`` at commit 2163eea
(4 threads, 34,622 cells from synthesis): synthesis, floorplan, scan swap, pins, clock roots, taps, power
grid, global and detailed placement with timing repair at ss_100C_1v60, with
5% derates (10% on the macros), 3% setup uncertainty and 50 ps of hold
uncertainty. Clocks are ideal: no tree is built yet, so these slacks leave out
insertion delay and skew.

============ ========= ======== ============= ========================
Mode         WNS (ns)  TNS      Worst hold    Worst setup path
============ ========= ======== ============= ========================
vdsl         +1.117    0        +0.263        rotation twiddle to the multiplier's sum
adsl         +5.919    0        +0.263        receive FIFO word to read register (bounded crossing)
shift        +3.314    0        +0.616        tester inputs on scan_clk
============ ========= ======== ============= ========================

The next clk_v paths in vdsl are the slip count into the register file
(+1.132) and the CORDIC iterations (+1.137). Worst hold in vdsl and adsl is
the register-bus reset's removal at ``u_irq``.

An earlier run at commit 0bf4abd, before the reset fixes of commit 7b97c73,
gave +0.994 / +6.346 / +3.338 with the CORDIC first.

The floorplan has a core of 2,783.9 by 1,860.5 µm at 48.0% starting
utilization, which rises to 50.9% after placement. 6,795 registers were
swapped to scan flip-flops and 13 on the raw clocks were kept off the chains.
The early sign-off (lock, sdc, constrained, exceptions, taps) passes, the
placed netlist is proved equivalent to the RTL with ``scan_en`` held at 0,
and the floorplan check passes (and fails, as it must, on a copy with
``u_echo`` turned R90).

Not yet checked here: clock tree, routing, parasitics, hold at the fast
corner, IR drop. Scan chains are swapped but not stitched.

Excerpt of the vdsl report::

    mode vdsl, corner ss_100C_1v60, placed, ideal clocks
    worst slack max 1.117
    wns max 0.000
    tns max 0.000
    worst slack min 0.263
    tns min 0.000
