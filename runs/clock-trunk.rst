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
