Placement at 4 taps
===================

``make place reports early equivalence check-floorplan`` at commit 0bf4abd
(4 threads): synthesis, floorplan, scan swap, pins, clock roots, taps, power
grid, global and detailed placement with timing repair at ss_100C_1v60, with
5% derates (10% on the macros), 3% setup uncertainty and 50 ps of hold
uncertainty. Clocks are ideal: no tree is built yet, so these slacks leave out
insertion delay and skew.

============ ========= ======== ============= ========================
Mode         WNS (ns)  TNS      Worst hold    Worst setup path
============ ========= ======== ============= ========================
vdsl         +0.994    0        +0.252        twiddle_cordic iteration 2 z to iteration 4 y
adsl         +6.346    0        +0.252        receive FIFO word to read register (bounded crossing)
shift        +3.338    0        +0.613        tester inputs on scan_clk
============ ========= ======== ============= ========================

The next clk_v paths in vdsl are the rotation multiplier (+1.000), the loop
filter's integral (+1.016) and the receive resampler's sub-filter sums
(+1.023). Worst hold in vdsl and adsl is the register-bus reset's removal at
``u_irq``.

The floorplan has a core of 2,783.9 by 1,860.5 µm at 48.0% starting
utilization, which rises to 50.8% after placement. 6,795 registers were
swapped to scan flip-flops and 13 on the raw clocks were kept off the chains.
The early sign-off (lock, sdc, constrained, exceptions, taps) passes, the
placed netlist is proved equivalent to the RTL with ``scan_en`` held at 0,
and the floorplan check passes (and fails, as it must, on a copy with
``u_echo`` turned R90).

Not yet checked here: clock tree, routing, parasitics, hold at the fast
corner, IR drop. Scan chains are swapped but not stitched.

Excerpt of the vdsl report::

    mode vdsl, corner ss_100C_1v60, placed, ideal clocks
    worst slack max 0.994
    wns max 0.000
    tns max 0.000
    worst slack min 0.252
    tns min 0.000
