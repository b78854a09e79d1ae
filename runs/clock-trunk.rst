Scripted clock trunk
====================

The stock tree builder of layout ``layout-t4`` gave the core clock 4.67 ns of
mean insertion at ss_100C_1v60 against the cap of 3.5 ns. Its clock paths
showed where the time went: 1.6 ns to the test mux output, because the pin
buffer drove 0.9 mm of wire into the rate mux with a 0.43 ns edge; ten tree
levels, 2.3 ns, from the test mux to 22 clock gates that all lay within
0.9 mm of it; and up to 1.6 ns behind the largest gates, whose registers
spread up to 2.5 mm (a few registers of ``u_gate_tone`` sit near the west
column). Every stage at ss costs 0.25 to 0.6 ns, while a millimetre of met3
or met4 costs little more than its load on the driver, so the fix removes
stages rather than wire.

Changes, all in the flow's clock root and tree stages (commits 3f7c3b5 and
7f923e9):

- The rate mux and both test muxes sit right under the clock pins, and the
  select registers' buffer beside the pin buffer, so the pin buffer drives a
  short wire (test mux output at 0.86 to 0.97 ns, from 1.14 to 1.26).
- Each test mux drives a root buffer and one clkbuf_16 tap per group of about
  two gates, with a repeater each 1.2 mm, on met3 and met4.
- A gate whose registers span more than 700 µm is copied per group of them,
  every gate takes sdlclkp_4, and the tree builder builds only behind the
  gates (and on the raw converter clock).
- Delay cells ahead of the early gates balance every branch within 0.35 ns of
  the latest branch of the same clock.

Trials at the tree stage (placement wires, ss, late arrivals) decided the
settings: a trunk rooted at the centre of the core reached 5.7 ns, because
one clkbuf_16 drove four taps over 3 mm (0.49 pF, 0.77 ns) and the gates were
then balanced to the slowest branch; rooting at the pins, copying gates and
driving each tap straight to its group brought the latest branch to 3.95 ns
and then 3.88 ns. A larger test mux (mux2_8) in place of the root buffer was
slower (0.65 ns into 20 taps). Routed trials, midway arrivals from
``make clock-insertion``:

======================== ========== ========== ========== ============================
Tree, balance step       clk_v mean clk_v max  clk_v skew Other
======================== ========== ========== ========== ============================
stock (layout-t4)        4.673      4.904      0.423      all domains over 3.5 at ss
trunk, 0.25 ns, 3 gates  3.524      3.668      0.297      afe_clk skew 1.19
trunk, 0.35 ns, 2 gates  3.413      3.609      0.415      afe_clk skew 1.29
trunk, 0.45 ns, 2 gates  3.386      3.716      0.632      skew over 0.6, not kept
7f923e9, 0.35 ns         3.488      3.662      0.407      afe_clk skew 0.33
c2d8c2e, 0.35 ns         3.600      3.775      0.386      afe_clk skew 0.39
24d3aa9, 0.35 ns         3.602      3.784      0.394      final; afe_clk skew 0.37
======================== ========== ========== ========== ============================

The latest sinks after routing are branches that were balanced up at the tree
stage: their chains of clkbuf_2 come out slower on the routed wires than the
placement estimate, so the balance step also sets the maximum. A wider step
lowers the mean but breaks the 0.6 ns skew limit. The rows of commits
7f923e9 and c2d8c2e differ only by two kept port buffers and a buffer among
the rate mux's select registers, which move the placement, the gate groups
and the taps: the tree moves by about 0.1 ns with the placement. The core
tree of the final layout (commit 24d3aa9, unchanged by the routed repair of
82ae922) therefore still misses the 3.5 ns cap at ss by 0.28 ns at its
latest sink (5,280 of 6,318 sinks lie over 3.5 ns), and meets it at tt
(2.10 ns) and ff (1.42 ns); the aclk tree lies within 0.1 ns of the core's
mean. The miss stays listed in signoff/pending.
Figures at memory clock pins rest on the typical-only memory view and are
estimates.

Inverter trunk and balanced tap paths
-------------------------------------

The routed tree of commit 24d3aa9 reached the core registers at 3.602 ns on
the mean and at 3.784 ns at its latest sink (ss, midway arrivals from
``make clock-insertion``). Its latest path and a path at the mean, stage by
stage, with the arrival at the input of each stage in ns:

===========  ===================================  ====================================
Stage        Latest, ``u_txref1/clk1``            Mean, ``u_fifo_core_reset/stage1_q``
===========  ===================================  ====================================
test mux     mux2_2 at 0.570                      mux2_2 at 0.570
root buffer  clkbuf_16 at 0.891                   clkbuf_16 at 0.891
tap          clkbuf_16, one of 30, at 1.419       clkbuf_16, one of 30, at 1.420
repeater     clkbuf_16 at 1.971, after 728 µm     clkbuf_16 at 1.958, after 833 µm
delay cells  4 clkbuf_2 from 2.454, after 742 µm  2 clkbuf_2 from 2.363, after 622 µm
clock gate   sdlclkp_4 at 3.462                   sdlclkp_4 at 2.932
tree         none                                 inv_12 at 3.317, clkinv_16 at 3.478
sink         memory clock pin at 3.784            register at 3.600
===========  ===================================  ====================================

The root buffer drove 30 taps with a 0.43 ns edge, each tap and repeater
took about 0.55 ns for its 0.7 to 1 mm of wire, and the delay cells and the
deepest branches (up to five levels behind a gate with 503 registers) made up
the rest. The first attempt changes only the tree stage:

- The test mux takes the larger cell (mux2_8) and drives one root buffer for
  each four taps.
- A tap and its repeater are inverters (clkinv_16) on paths that must come
  early. On 1 mm of met3 or met4 an inverter stage costs about 0.3 ns against
  0.55 ns for a clkbuf_16.
- A gate is copied for each group of up to 150 registers within 600 µm, up to
  15 copies, so that most branches have two levels behind the gate.
- The trunk is built twice. Once the tree builder has built the branches, the
  gates are grouped for the taps by position and by the delay of their
  branch, and memory gates take taps of their own.
- Each tap path is balanced to the mean arrival of its clock. A path more
  than 0.15 ns early takes a slower pair of tap and repeater (clkinv_8, then
  clkbuf_16 down to clkbuf_4 pairs), and then a longer way past its gates. No
  delay cell is added in the core, sample or strobe trees.

The same two kinds of path after the first attempt, routed:

===========  =========================================  ===================================
Stage        Latest, ``u_tx_reference/rx_symbol_q[3]``  Mean, ``u_feq2_ctrl/din0_q[15]``
===========  =========================================  ===================================
test mux     mux2_8 at 0.623                            mux2_8 at 0.623
root buffer  clkbuf_16, one of 9, at 1.075              clkbuf_16, one of 9, at 1.075
tap          clkinv_16 at 1.535                         clkinv_8 at 1.539
repeater     clkinv_16 at 1.841, after 624 µm           clkinv_8 at 1.764, after 327 µm
clock gate   sdlclkp_4 at 2.185, after 765 µm           sdlclkp_4 at 2.136, after 1065 µm
tree         inv_6 at 2.591, clkinv_16 at 2.698,        inv_12 at 2.634, clkinv_16 at 2.793
             buf_12 at 2.863
sink         register at 3.130                          register at 2.906
===========  =========================================  ===================================

Counted from the test mux to each of the 6,318 core sinks, the paths held 6
to 12 cells before and 4 to 8 after. Of these sinks, 328 kept their count:
registers of ``u_rotation_engine`` and ``u_tone_path`` behind copies of 100
to 145 registers, which the tree builder gives four levels.

======  =====================================  =============  =====================  =====================  =====================  ======  ======================
Try     Change                                 Tree stage     ss mean / max / skew   tt mean / max / skew   ff mean / max / skew   aclk    vdsl setup, hold at ff
======  =====================================  =============  =====================  =====================  =====================  ======  ======================
before  commit 24d3aa9                         3.665 / 3.883  3.602 / 3.784 / 0.394  1.998 / 2.095 / 0.229  1.349 / 1.423 / 0.174  −0.097  +0.861, +0.108
1       inverter trunk, balanced tap paths     3.020 / 3.191  2.908 / 3.130 / 0.527  1.622 / 1.764 / 0.310  1.107 / 1.210 / 0.222  −0.063  +0.452, +0.135
2       spaced trunk wires, forecast estimate  2.852 / 3.063  2.931 / 3.215 / 0.568  1.632 / 1.785 / 0.312  1.112 / 1.223 / 0.230  −0.129  +0.505, +0.137
3       strong pairs on longer ways            2.949 / 3.124  2.919 / 3.124 / 0.511  1.629 / 1.763 / 0.297  1.112 / 1.216 / 0.222  −0.067  +0.831, +0.134
======  =====================================  =============  =====================  =====================  =====================  ======  ======================

The tree-stage column gives the clk_v mean and maximum at ss on the placement
estimate of each attempt, from the clock check run on the tree stage's
database. The other columns are routed, the aclk column is the aclk mean less
the clk_v mean at ss, and the slacks come from the flow's routed reports. The sign-off checks
clocks, slack and electrical passed on the first attempt's layout, with setup
at +0.549 ns and hold at +0.122 ns.

The first attempt meets the cap at every corner with 0.37 ns to spare at ss,
but vdsl setup lost 0.41 ns and the skew rose by 0.12 ns on the routed wires.
The routed arrivals came 0.0 to 0.28 ns earlier than the estimate that
balanced them, and most so on the slowed tap paths. The taps leave the mux
side by side, and their wires took 0.20 pF/mm against 0.14 to 0.15 pF/mm for
the repeaters' wires out in the core (``core_trunk_tap_11_net``, 812 µm,
0.170 pF), while the estimate takes every clock wire as met3 at 0.215 pF/mm.
The worst vdsl setup path runs between two ``u_rotation_engine`` branches that
came out 0.29 ns apart.

The second attempt spaced the trunk wires at twice the least spacing,
balanced on the router's forecast of the extraction, and copied gates at 100
registers, so that 136 of the 142 trees behind the gates kept to two levels.
The spacing took tap wires near the mux from about 0.20 to 0.17 pF/mm, but
the forecast took long trunk wires at about half their routed capacitance,
and a clkinv_8 pair on 0.9 mm came out 0.35 ns later than balanced
(``core_trunk_tap_6_net``, routed over 1133 µm for 911 µm between its ends).
The maximum rose to 3.215 ns and the skew to 0.568 ns.

The third attempt kept the spacing and the copies, estimated clock wires as
met3 across and met4 along the core (0.02 ns mean error against the second
attempt's routed arrivals, where the plain estimate erred by 0.10 ns and the
forecast by 0.08 ns), and slowed tap paths only by strong pairs on longer
ways past their gates, clear of the memories: a repeater aimed at a memory
had landed on its far side. It met the cap with 0.38 ns to spare and brought
vdsl setup back to within 0.03 ns of the layout before. The sign-off's slack
and clocks checks passed on it (setup +0.616 ns, hold +0.121 ns), but its
electrical check failed: two repair buffers below the mux saw a 1.715 ns edge
against the limit of 1.5 ns. Their nets were routed over 2666 and 2809 µm for
284 and 381 µm between their ends. They are two of 33 signal nets whose
routes ran more than three times the distance between their ends (one on the
first attempt, five before), all where the spaced trunk wires leave the mux.

The first attempt therefore stands. The third attempt's tree stage without
the spacing rule is the next step: the spacing rule cost the signal nets
near the mux their tracks, while strong pairs on longer ways, gates copied at
100 registers and the estimate by trunk layers held the skew at 0.511 ns and
the setup slack. What limits the first attempt is the estimate that balances
the tap paths. Weak tap and repeater cells on long wires came out up to
0.28 ns away from it on the routed wires, which sets the skew of 0.527 ns
and the 0.29 ns between the two ``u_rotation_engine`` branches on the worst
setup path. Memory clock pins have a typical view only, so their arrivals are
estimates.
