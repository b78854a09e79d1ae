Integration notes
=================

``grenfell_cdr`` sits between the converter and the FFT on the receive side,
and between the mapper, the IFFT and the converter on the transmit side. The
chip clock controller supplies its core and register-bus clocks and switches
them between VDSL2 and ADSL2+, and software reaches it over the register bus.
The ports, registers and arithmetic are specified in the interface document.
These notes give what the chip around the block must provide.

The layout figures below (clock insertion, port positions, converter data
sheet, hand-off views, power and IR drop) come from the final layout, built
by the flow of commit 121a261 from the RTL frozen at that commit.
`Sources of the figures`_ lists the run behind each.

Clocks
------

``clk_v`` and ``clk_a`` come from one PLL, and ``aclk`` must be exactly half the
selected core clock with rising edges aligned to it at the block's pins. The
block balances its ``aclk`` tree to the core tree, so the chip's skew between
the three pins adds to the block's own. ``afe_clk`` is asynchronous to all of
them.

Clock insertion
---------------

The block's trees add the insertion below from each clock pin to the register
and memory clock pins of its domains, and the chip balances its branches to
the mean. The spread from min to max is the block's own skew, which adds to the
chip's. The core domains (``clk_v``, ``clk_a``) pass the rate mux,
``afe_div4`` passes the divider behind ``afe_clk``, and ``aclk`` is balanced
to the core tree inside the block. The times count from an edge driven into
the pin by ``sky130_fd_sc_hd__buf_2``, as the constraints set it, which adds
about 0.06 ns at ss_100C_1v60. Rows marked \* hold memory clock pins, so their
figures rest on the memories' typical-only view and are estimates.

.. begin generated clock insertion

From ``make clock-tree`` on the final layout, recorded at commit b46c244 with local changes in the run record 'Clock insertion and skew'. Times in ns.

==== ======== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Clock domain        ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
------------------- ----------------- ----------------- -----------------
Mode Domain   Sinks min   mean  max   min   mean  max   min   mean  max
==== ======== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
vdsl clk_v\*  6531  2.771 3.059 3.336 1.497 1.668 1.800 0.971 1.102 1.200
vdsl afe_clk  379   2.283 2.589 2.736 1.242 1.414 1.502 0.816 0.947 1.007
vdsl aclk     121   2.804 2.934 2.995 1.536 1.606 1.644 1.022 1.072 1.098
adsl clk_a\*  6531  2.772 3.059 3.336 1.498 1.669 1.801 0.971 1.103 1.201
adsl afe_div4 377   4.286 4.374 4.519 2.279 2.333 2.420 1.496 1.534 1.594
adsl aclk     121   2.804 2.934 2.995 1.536 1.606 1.644 1.022 1.072 1.098
adsl afe_clk  2     2.283 2.296 2.310 1.242 1.252 1.261 0.816 0.822 0.829
==== ======== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

.. end generated clock insertion

Port budgets
------------

The budgets of the stream, scan and register-bus ports count from the clock
edge at the register clock pin nearest the tree's mean arrival, at every
corner, so they move with the block's insertion above. The converter ports
count from the ``afe_clk`` pin. An input budget is the latest arrival at the
pin after that edge. An output budget is the time that the chip may spend
from the pin to the neighbour's register, its setup included. In ``vdsl`` and
``adsl`` every minimum is 0 ns, so neither an input nor an output may change
before the edge. The setup uncertainty of the block's constraints (3% of
each period) and the hold uncertainty (50 ps) cover the block alone, and the
chip adds its own. Inputs are driven by ``sky130_fd_sc_hd__buf_2`` and outputs
carry 20 fF.

===================================================== =========== =============== ================ ================
Ports                                                 Clock       Counted from    Input, VDSL2 /   Output, VDSL2 /
                                                                                  ADSL2+ (ns)      ADSL2+ (ns)
===================================================== =========== =============== ================ ================
``fft_*``, ``rxs_*``, ``map_*``, ``ifft_*``, ``eq_*`` core        mean arrival    5.7 / 11.4       5.0 / 10.0
``scan_in``, ``scan_out``                             core        mean arrival    5.7 / 11.4       5.0 / 10.0
``s_axi_*``, ``irq``                                  ``aclk``    mean arrival    11.3225 / 22.645 11.3225 / 22.645
``adc_data``, ``dac_data``, ``dac_strobe``            ``afe_clk`` ``afe_clk`` pin 25.0 / 25.0      22.0 / 22.0
===================================================== =========== =============== ================ ================

The core clock is ``clk_v`` in VDSL2 and ``clk_a`` in ADSL2+, and the
register-bus budgets are 45% of the ``aclk`` period each way. The stream
budgets take in the ports that the slip revision adds, since they match
``fft_*`` and ``rxs_*``. In ADSL2+ the converter registers run on ``afe_clk``
divided by 4, and the converter ports are also timed against that clock with
the same figures. Only the ``afe_clk`` edge that ends a ``dac_strobe`` cycle
then carries data. The scan ports join the streams in the functional modes
because the chain ends switch with the core. In ``shift`` the tester drives
``scan_en``, ``scan_in``, the resets and every stream, converter and bus input
2 to 4 ns after the ``scan_clk`` edge and strobes every output 8 ns before the
next one, at a period of 40 ns.

The other ports are asynchronous or static.

============================================== ==============================================================
Port                                           Constraint
============================================== ==============================================================
``core_rst_n``, ``afe_rst_n``, ``aresetn``     At most 10 ns from the pin to the reset synchronizers and the
                                               clock muxes' select registers, clock latency not counted, and no
                                               hold check. Each is released through a synchronizer on its
                                               domain's clock. In ``shift`` the
                                               bound to the clock muxes' select registers and the divider,
                                               which keep their raw clocks, is 20 ns from the ``scan_clk``
                                               edge.
``mode_adsl``                                  Held at 0 in ``vdsl`` and 1 in ``adsl``, entered through a
                                               two-flop synchronizer. In ``shift`` at most 10 ns to the
                                               synchronizer.
``mode_ack``                                   At most 10 ns from its register to the pin, clock latency not
                                               counted, and no hold check. The chip clock controller samples
                                               it through its own synchronizer.
``test_mode``                                  0 in ``vdsl`` and ``adsl``, 1 in ``shift``
``scan_en``                                    0 in ``vdsl`` and ``adsl``, a tester input in ``shift``
============================================== ==============================================================

Pins
----

Every signal pin lies on a die edge. The converter ports are on the west
edge, the register bus, clocks, resets, mode and test ports on the north edge,
and the five streams on the east edge. For a bus, the table gives the
positions of the two outermost bits. ``fft_tag``, ``rxs_first`` and
``rxs_tag`` have no pins in this layout. The final layout places them on the
east edge with the other stream ports, and the table is then written again
from its DEF. The supplies are described under `Supplies and power`_.

.. begin generated pin table

Written by ``make pin-table`` from the final DEF; die 2774.26 x 1865.92 um. Positions are pin centres in um, along the edge from its lower or left end (y on the west and east edges, x on the north and south edges).

====================== ========= ============ ===== ========================================================
Port                   Direction Edge         Layer Position (um)
====================== ========= ============ ===== ========================================================
``adc_data[15:0]``     input     west         met3  899.30 (adc_data[15]) to 940.10 (adc_data[0])
``afe_clk``            input     west         met3  942.82
``dac_strobe``         output    west         met3  945.54
``dac_data[15:0]``     output    west         met3  948.26 (dac_data[15]) to 989.06 (dac_data[0])
``s_axi_awaddr[15:0]`` input     north        met2  172.73 (s_axi_awaddr[15]) to 200.33 (s_axi_awaddr[0])
``s_axi_awvalid``      input     north        met2  202.17
``s_axi_awready``      output    north        met2  204.01
``s_axi_wdata[31:0]``  input     north        met2  205.85 (s_axi_wdata[31]) to 262.89 (s_axi_wdata[0])
``s_axi_wstrb[3:0]``   input     north        met2  264.73 (s_axi_wstrb[3]) to 270.25 (s_axi_wstrb[0])
``s_axi_wvalid``       input     north        met2  272.09
``s_axi_wready``       output    north        met2  273.93
``s_axi_bresp[1:0]``   output    north        met2  275.77 (s_axi_bresp[1]) to 277.61 (s_axi_bresp[0])
``s_axi_bvalid``       output    north        met2  279.45
``s_axi_bready``       input     north        met2  281.29
``s_axi_araddr[15:0]`` input     north        met2  283.13 (s_axi_araddr[15]) to 310.73 (s_axi_araddr[0])
``s_axi_arvalid``      input     north        met2  312.57
``s_axi_arready``      output    north        met2  314.41
``s_axi_rdata[31:0]``  output    north        met2  316.25 (s_axi_rdata[31]) to 373.29 (s_axi_rdata[0])
``s_axi_rresp[1:0]``   output    north        met2  375.13 (s_axi_rresp[1]) to 376.97 (s_axi_rresp[0])
``s_axi_rvalid``       output    north        met2  378.81
``s_axi_rready``       input     north        met2  380.65
``irq``                output    north        met2  382.49
``core_rst_n``         input     north        met2  384.33
``afe_rst_n``          input     north        met2  386.17
``aresetn``            input     north        met2  388.01
``mode_adsl``          input     north        met2  389.85
``mode_ack``           output    north        met2  391.69
``test_mode``          input     north        met2  393.53
``scan_en``            input     north        met2  395.37
``scan_in[7:0]``       input     north        met2  397.21 (scan_in[7]) to 410.09 (scan_in[0])
``scan_out[7:0]``      output    north        met2  411.93 (scan_out[7]) to 424.81 (scan_out[0])
``clk_v``              input     north        met2  1223.37
``clk_a``              input     north        met2  1225.21
``aclk``               input     north        met2  1227.05
``scan_clk``           input     north        met2  1228.89
``fft_valid``          input     east         met3  763.30
``fft_re[15:0]``       input     east         met3  766.02 (fft_re[15]) to 806.82 (fft_re[0])
``fft_im[15:0]``       input     east         met3  809.54 (fft_im[15]) to 850.34 (fft_im[0])
``fft_tone[10:0]``     input     east         met3  853.06 (fft_tone[10]) to 880.26 (fft_tone[0])
``fft_tag[2:0]``       input     east         met3  882.98 (fft_tag[2]) to 888.42 (fft_tag[0])
``fft_ready``          output    east         met3  891.14
``eq_valid``           output    east         met3  893.86
``eq_data[31:0]``      output    east         met3  896.58 (eq_data[31]) to 980.90 (eq_data[0])
``eq_tone[10:0]``      output    east         met3  983.62 (eq_tone[10]) to 1010.82 (eq_tone[0])
``eq_ready``           input     east         met3  1013.54
``map_valid``          input     east         met3  1016.26
``map_data[31:0]``     input     east         met3  1018.98 (map_data[31]) to 1103.30 (map_data[0])
``map_last``           input     east         met3  1106.02
``map_ready``          output    east         met3  1108.74
``ifft_valid``         input     east         met3  1111.46
``ifft_data[15:0]``    input     east         met3  1114.18 (ifft_data[15]) to 1154.98 (ifft_data[0])
``ifft_ready``         output    east         met3  1157.70
``rxs_valid``          output    east         met3  1160.42
``rxs_data[15:0]``     output    east         met3  1163.14 (rxs_data[15]) to 1203.94 (rxs_data[0])
``rxs_first``          output    east         met3  1206.66
``rxs_tag[2:0]``       output    east         met3  1209.38 (rxs_tag[2]) to 1214.82 (rxs_tag[0])
``rxs_ready``          input     east         met3  1217.54
``vccd1``              power     over the die met5  47 horizontal straps, 1.6 to 5 um wide, most 40 um apart
``vssd1``              ground    over the die met5  48 horizontal straps, 1.6 to 5 um wide, most 40 um apart
====================== ========= ============ ===== ========================================================

.. end generated pin table

Converter data sheet
--------------------

The figures below are measured on the routed layout with its extracted
parasitics, in one timing session for each mode and corner. Each is taken at
the pins. Setup and hold of ``adc_data`` count from the ``afe_clk`` rising
edge at its pin, and clock to output of ``dac_data`` and ``dac_strobe`` from
the ``afe_clk`` rising edge at its pin that launches them. In ADSL2+ the sample
registers run on ``afe_clk`` divided by 4, so their edge is the one that ends a
``dac_strobe`` cycle, while ``dac_strobe`` itself is launched on every edge.

The inputs are driven by ``sky130_fd_sc_hd__buf_2`` and the outputs carry
20 fF, as in the constraints, and the 5% on-chip derates apply. Clock
uncertainty is left out, because the chip adds its own. A positive hold means
that the data must stay that long after the edge, a negative one that it may
change that much before it. Each capacitance is the largest of a bus's bits:
for an input, the pins and wire inside the block, and for an output, the
block's own wire, which adds to the converter's load. No memory lies on these
paths, so none of the figures rests on the memories' typical-only view.

.. begin generated converter data sheet

Measured by ``make datasheet`` at commit 88941db on the final layout, which commit 74f9459's flow built, with an extraction in the layout session at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95.

============================================ ===== ===== ===== ===== ===== =====
Figure                                       VDSL2             ADSL2+
-------------------------------------------- ----------------- -----------------
Corner                                       ss    tt    ff    ss    tt    ff
============================================ ===== ===== ===== ===== ===== =====
``adc_data[15:0]`` setup (ns)                5.28  2.39  1.56  3.58  1.52  1.00
``adc_data[15:0]`` hold (ns)                 -3.34 -1.62 -1.11 -1.47 -0.66 -0.49
``dac_data[15:0]`` clock to output, min (ns) 3.34  1.78  1.18  5.03  2.65  1.74
``dac_data[15:0]`` clock to output, max (ns) 4.49  2.39  1.57  6.36  3.36  2.18
``dac_strobe`` clock to output, min (ns)     3.76  1.98  1.28  3.76  1.98  1.28
``dac_strobe`` clock to output, max (ns)     4.63  2.45  1.56  4.63  2.45  1.56
``afe_clk`` capacitance (fF)                 9.4   9.3   9.2   9.4   9.3   9.2
``adc_data[15:0]`` capacitance (fF)          4.4   4.4   4.3   4.4   4.4   4.3
``dac_data[15:0]`` capacitance (fF)          2.5   2.4   2.2   2.5   2.4   2.2
``dac_strobe`` capacitance (fF)              2.4   2.3   2.1   2.4   2.3   2.1
============================================ ===== ===== ===== ===== ===== =====

.. end generated converter data sheet

.. begin generated converter FIFO latency

The FIFO latency runs from the edge that writes an entry to the reader's edge that takes it. The rule rows follow from the interface document's section 'Converter FIFOs'. The measured rows come from ``make fifo-latency`` at commit 88941db, an RTL simulation and not the layout, whose run ended with '12 passed, 0 failed'. The steady rows hold the NCO increment constant. In the tracking rows the timing loop follows the pilot of an office offset by +50 ppm from the converter, and the window holds an NCO wrap, the step after it and the increments that the pilot bins set.

============================= =========== ================== ================== ================== ==================
Setting                       Start level Receive (sample periods)              Transmit (sample periods)
----------------------------- ----------- ------------------------------------- -------------------------------------
``fifo_min_latency``                      VDSL2              ADSL2+             VDSL2              ADSL2+
============================= =========== ================== ================== ================== ==================
elastic (0), rule             8           7 and the crossing 7 and the crossing 8 and the crossing 9 and the crossing
elastic (0), steady                       7.44 to 7.67       7.22 to 7.33       10.11 to 10.33     11.56 to 11.67
elastic (0), tracking +50 ppm             7.44 to 7.67       7.22 to 7.33       9.94 to 10.34      11.45 to 11.67
minimum latency (1), rule     2           1 and the crossing 1 and the crossing 2 and the crossing 3 and the crossing
minimum latency (1), steady               1.44 to 1.67       1.22 to 1.33       4.11 to 4.33       5.56 to 5.67
============================= =========== ================== ================== ================== ==================

.. end generated converter FIFO latency

The crossing in the FIFO latency is the two-flop synchronizer that brings the
write pointer into the reader's clock and the reader's edge that takes the
entry: two to three core-clock cycles for the receive FIFO and two to three
sample-clock cycles for the transmit FIFO. At an NCO carry one transmit entry
is written a core cycle late, as the interface document's section 'Converter
FIFOs' states, so a tracking row may lie up to one core cycle below its rule
for that entry. The tracking runs cover one carry in each mode, in the
elastic setting only. The figure assumes that the writer keeps pace with the
reader once it has started.

Supplies and power
------------------

The block has one supply pair, ``vccd1`` and ``vssd1``, which feeds the
standard cells and the seven memories alike. The grid has met1 rails along the
cell rows, met4 straps running north to south and met5 straps running west to
east, each 1.6 µm wide at a pitch of 40 µm, and a 5 µm ring on met4 and met5 in
the die margin. Over the memories only met5 runs, joined to each memory's met4
``vccd1`` and ``vssd1`` pins. The abstract blocks met1 to met4 over the whole
die.

The supply pins are the met5 straps themselves. ``vccd1`` has 49 shapes and
``vssd1`` 48: the straps, the north and south sides of the ring and, for
``vccd1``, two short pieces at the ring's corners. The straps run from x =
6.24 µm to x = 2,764.8 µm across the die. The chip's grid must join them on
met5, either at their ends on the west and east edges or with straps of its
own on the same tracks.

The sign-off configuration names no feed points, so the sign-off fed each net
over all of its met5 shapes along their whole length. The IR drop below
therefore assumes a feed on every strap, and the drop in the chip's own grid
up to the straps comes on top of it.

============================= ================= =========== =================================================
Figure                        Value             Limit       Conditions
============================= ================= =========== =================================================
Power                         61.4 mW           none        ``vdsl`` at tt_025C_1v80, with 5 mW added for each
                                                            memory
Static IR drop, worse rail    0.04% (0.76 mV)   3% a rail   At that power, every strap fed
============================= ================= =========== =================================================

Both figures come from the whole sign-off of the record 'Closure on the
mended RTL'. They rest on the memories' typical-only views and on the 5 mW
assumed for each memory, so they are estimates.

FFT
---

Each framed symbol on ``rxs`` begins with ``rxs_first`` and carries its number
on ``rxs_tag``. It is S samples long (4,416 in VDSL2, 1,104 in ADSL2+) unless a
``FRAME_SHIFT`` write changes it, and the FFT takes its window from its last N
samples (4,096 or 1,024). At the reset extension, where L equals S - N (320
and 80), the window therefore starts L samples after ``rxs_first``. Steps,
drops and repeats happen at the midpoint of the extension, floor(L/2) samples
after ``rxs_first``, and never inside the window. A symbol that a
``FRAME_SHIFT`` write lengthens or shortens is S + F samples long, and its
window is still its last N samples.

Every bin carries on ``fft_tag`` the ``rxs_tag`` of the symbol that it was taken
from. The tones of a symbol go in ascending order up to 2047 in VDSL2 and 511
in ADSL2+, and the first bin of a symbol carries the previous symbol's tag
plus one, modulo 8. A bin with any other tag is equalized all the same and sets
``tag_error``, which an FFT that drops or repeats a symbol causes once. The
first bin after a core reset or a mode change may carry any tag.

A pass runs between two symbols. When the FFT presents the first bin of a
symbol and an entry of that symbol or an earlier one is queued, ``fft_ready``
stays low while the pass turns all 2,560 coefficients, which takes 2,560
cycles and the pipeline's depth. The FFT must present the bin without
waiting for ``fft_ready``, because the pass is decided on its tag, and must hold
it for up to 2,710 core cycles for each pass that runs before it. One pass
runs in operation, and up to four (10,840 cycles) after the FFT has dropped
symbols. Four passes at once take longer than an ADSL2+ symbol.

One symbol's bins and one pass take at most 4,758 of the 19,872 core cycles of
a VDSL2 symbol and 3,222 of the 9,936 of an ADSL2+ symbol, so the passes cost
no throughput, provided that the FFT keeps taking samples on ``rxs`` while it
holds a bin. Back-pressure on ``rxs`` is absorbed only by the 16-entry receive
FIFO (interface document, section 'Converter FIFOs').

The FFT's latency F counts from the transfer of a symbol's last sample on
``rxs`` to the presentation of its first bin. The pass queue holds four
entries and the tag test looks three symbols ahead, which covers F up to
3S + floor(L/2) samples, 60,336 core cycles in VDSL2 and 30,168 in ADSL2+ at
the reset extension. Beyond that, with an entry at every symbol, entries are
dropped and set ``slip_overflow``. F must be less than 4S + floor(L/2)
samples (80,208 core cycles in VDSL2 and 40,104 in ADSL2+ at the reset
extension), where a tag five symbols back reads as three ahead. A tighter
bound comes from the echo reference below.

Mapper and IFFT
---------------

The block keeps tones 0 to 511 of each transmit symbol from the mapper in one
of two reference banks, and the receive symbol with tag t uses transmit symbol
(t - offset) mod 8 as its echo reference, with offset from ``REFERENCE``.
Software sets offset at bring-up so that each receive symbol is paired with
the transmit symbol whose echo it holds. For every receive symbol, the mapper
must have sent ``map_last`` of the paired transmit symbol before the symbol's
first bin, and the symbol's last bin must be accepted before the mapper starts
the transmit symbol two later, which goes to the same bank. A mapper that is
late, or that has already overwritten the bank, leaves that symbol without
echo subtraction and sets ``ref_late``. An early one waits with ``map_ready``
low until the cycle after the symbol's last tone.

When the transmit and receive symbols are aligned at the converter, the
receive symbol that holds the echo of a transmit symbol ends about one symbol
after the IFFT's first sample of it, and the mapper starts the next symbol
for the same bank two symbols after this one. The IFFT's latency, the converter path,
one symbol, F, a pass and the symbol's bins must therefore fit in two symbols.
The IFFT's latency counts here from the mapper's first tone of a symbol to the
symbol's first sample on ``ifft``, and F as above. With one pass before the
first bin and ``eq_ready`` high:

=============================================== =========== ===========
Core cycles                                     VDSL2       ADSL2+
=============================================== =========== ===========
Symbol                                          19,872      9,936
Bins of one symbol, one a cycle                 2,048       512
One pass, at most                               2,710       2,710
IFFT and FFT latencies together, at most        15,114      6,714
=============================================== =========== ===========

The delays of the converter path (both FIFOs, the resamplers, the converter
and the echo's path on the line) come off the last row as well. These figures
follow from the rules of the interface document, not from a simulation.

Software
--------

Framing
~~~~~~~

At training, software finds the office's symbol boundary and writes
``FRAME_SHIFT`` with the shift F in samples that puts each window on its
trained place. A positive F delays the next ``rxs_first``. Only one symbol
changes length, and F must lie within ±(S-1). The write sets the displacement
D to 0 and clears a pending realignment, and it keeps M, the pass queue and
pending steps. It moves the windows but leaves the stored coefficients as
they are, so the coefficients are trained and loaded after the framing is
set.

Coefficient loading
~~~~~~~~~~~~~~~~~~~

Software reads and writes the coefficients in the trained frame, through the
FEQ window (``0x4000 + 4k``, tones 0 to 2047) and the echo window
(``0x6000 + 4k``, tones 0 to 511). The block turns each word by M on its way
in and by -M on its way out, with the pass arithmetic. Writes should carry
all four byte strobes, because a partial write turns the stored word back and
forth and rounds it twice. With M not 0 a word read back may differ from the
written one by one unit in I and Q. A bus access waits for a running pass, up
to 2,710 core cycles, and a pass waits for an access in flight, so loading
needs no pause in reception. Software must keep its own copy of the trained
words, because words read back carry the drift below.

Reload interval
~~~~~~~~~~~~~~~

Each pass rounds every stored word, so the words drift away from the trained
ones. The interval below is a bound. Each pass adds at most half a unit of
rounding in I and in Q, which the later passes carry along, and the
twiddles' gain scales the word. A word of at least 2,048 in magnitude (-12 dB
of unity in Q3.13) therefore stays within 0.1 dB of the trained word turned
by M for 31 passes after it was loaded, whatever the multiples, the offset
and B (``python3 -m model slip-bound``, record ``model-slip-bound``). The
count includes the rounding of the load itself, which turns the trained word
by M.

============================================== =============== ===============
At 50 ppm, reset bounds                        VDSL2           ADSL2+
============================================== =============== ===============
Passes a second                                about 911       about 248
Passes within 0.1 dB, words of 2,048 or more   31              31
Reload the FEQ and echo words at least every   0.034 s         0.12 s
Earliest word past 0.1 dB found by a search    after 49 passes after 62 passes
Earliest word past 0.1 dB, four random sets    after 92 passes after 82 passes
============================================== =============== ===============

The search turned every word of magnitude 2,048 to 2,100 on tones 1 to 16,
and the four random sets are those of record ``model-slip-drift``. Both lie
above the bound, and the intervals that the random sets gave (0.10 s and
0.33 s) are not safe. The bound rests on the model, not on silicon. It also
takes words that never saturate at 32,767, as words of up to 16,384 do not
while they stay within 0.1 dB.

The bound counts passes, so the interval scales with the pass rate. At an
offset of p ppm and a bound B, steps come at 883·p/50 a second in VDSL2 and
221·p/50 in ADSL2+, and every B steps add a realignment, so the passes a
second are the steps times 1 + 1/B. Larger words keep longer in proportion to
the smallest word's magnitude: 64 passes at 4,096, 127 at 8,192 and 248 at
16,384. Near zero offset no pass runs at all (record ``model-slip-v5``). A
reload writes the trained words, which the block turns by M on their way in.

The coefficients must also be loaded again after every core reset and every
mode change, since M restarts at 0 while the memories keep their words turned
by the old M. This holds whether or not a pass was running. The load follows
the new framing.

Step margin, extension and bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== =================== ======================== ================= ==========================
Register            Field, bits         Reset, VDSL2             Reset, ADSL2+     Rule
=================== =================== ======================== ================= ==========================
``STEP_MARGIN``     h, 15:0, in units   ``0x199A`` (0.1 sample)  the same field    see below
                    of 2^-16 sample
``EXTENSION``       L, 9:0 and 25:16    320                      80                L <= S - N, taken at each
                                                                                   ``rxs_first``
``SLIP_BOUND``      B, 7:0 and 23:16    32                       8                 B <= ceil(L/2) - 3, 0 acts
                                                                                   as 1
=================== =================== ======================== ================= ==========================

B must not exceed ceil(L/2) - 3 of the same mode (157 and 37 at the reset
extensions), so that a realignment, which drops or repeats up to B + 2 samples
from the midpoint, ends inside the extension. The reset bounds leave an
allowance of 14.5 µs (256 samples in VDSL2, 64 in ADSL2+) for the channel's
spread before the window, from L >= A + 2B as the specification derives. A
smaller B realigns more often and adds passes, which shortens the reload
interval by the pass rate (see `Reload interval`_). The margin h keeps a
loop near zero offset from stepping at almost every symbol. At 0.1 sample the delay stays within -0.32 to 1.32
sample in VDSL2 and -0.16 to 1.16 in ADSL2+, inside the resampler's specified
range of -0.5 to 1.5 with 0.18 sample to spare (records ``model-slip-s1`` and ``model-slip-range``), and a larger h
widens the excursion by the same amount.

``DISPLACEMENT`` shows D and M, and ``STATE`` the entries in the pass queue.
``slip_overflow`` means that a pass entry was dropped, after which the stored
words no longer follow the windows.

Resets
------

The three resets may be asserted in any order. Hold each for at least four
cycles of its domain's clock. ``mode_adsl`` must be steady from the
assertion of ``core_rst_n`` until ``mode_ack`` follows it after the release,
because the muxes follow the pin directly while the core is in reset.
``mode_ack`` equals ``mode_adsl`` within 12 cycles of the requested core clock
after the release, and the stream outputs stay low until then. In ADSL2+
``mode_ack`` also waits until the sample mux runs on ``afe_div4``, up to 12
``afe_clk`` cycles after ``afe_rst_n`` is released, so with ``afe_rst_n``
released shortly before ``core_rst_n`` it follows within 30 core cycles of the
release of ``core_rst_n``.

============== =================================================================
Reset alone    What the chip and software must do
============== =================================================================
``core_rst_n`` Expect SLVERR on register-bus accesses to the core while it is
               asserted and until the fourth ``aclk`` edge after its release.
               After the release, write the registers again, since
               they return to their reset values, set the framing with
               ``FRAME_SHIFT``, since the framer restarts at i = 0 with tag 0,
               and load the coefficients, since M restarts at 0. Bins that the FFT still
               holds from before the reset are equalized with the words as
               stored, and the first symbol framed afterwards sets
               ``tag_error`` once unless its tag happens to follow theirs.
               Transmit symbols are numbered from 0 again, and the first
               ``offset`` receive symbols go without echo subtraction and
               without ``ref_late``.
``afe_rst_n``  The converter takes the sample phase from ``dac_strobe`` again,
               because the release sets the divider's phase. ``ifft_ready``
               falls at the second or third core clock edge after the
               assertion, and ``rxs_valid`` stays low until both sides are
               out of reset and the FIFOs have restarted. The framing slips
               against the office's symbols by the samples lost, so software
               sets it again with ``FRAME_SHIFT``. D, M and the pass queue are
               kept, and the stored words stay valid when the shift returns
               the windows to where they were before the reset. No error bit
               is set, so software must learn of this reset from the chip.
``aresetn``    The transaction in flight is dropped and the core is untouched,
               so the bus master repeats the transaction. A write taken before
               the assertion and not yet answered may or may not take effect.
============== =================================================================

Mode change
-----------

The chip clock controller changes ``aclk`` together with ``mode_adsl`` and keeps
the register bus idle until ``mode_ack`` follows. The old core clock must run
until ``mode_ack`` has changed. ``clk_v`` may be stopped only after ``mode_ack``
has risen, and must run for at least 64 of its cycles before ``mode_adsl``
falls again.

Once the core has seen the change through its synchronizer, it tops up the
transmit FIFO for at most 16 old-clock cycles, pulling IFFT samples at up to
one a cycle, then holds every stream ``valid`` and ``ready`` output low for
four old-clock cycles, and the core and sample muxes then switch. Each stops
its output low and restarts on the new clock with whole pulses. ``mode_ack``
takes the new mode once both run on their new clocks, and the stream outputs
are released eight new-clock cycles after it changes, so no neighbour sees a transfer while the core clock
is stopped. In the RTL the shortest core clock pulse across a switch was
6.290 ns against the limit of 6.29 ns, and no stream transfer was lost or
repeated (``make clock-switch``). On the routed netlist with the sign-off's
extracted delays no transfer was lost or repeated at ss_100C_1v60,
tt_025C_1v80 or ff_n40C_1v95, and no mux output phase after the first switch
was shorter than the running clock's own (``make clock-switch-gate`` at
commit cc0d2ac, record 'Gate-level clock switch and scan shift', section
'Duty cycle at three corners'). The cells between each clock pin and its mux
lengthen the high phase and shorten the low one by the distortion below, so
the check holds each phase to 6.29 ns (28.306 ns at the sample mux) or to the
running clock's own, whichever is shorter. The pins are driven as the
constraints assume, with equal phases. Through the divider the figure is
negative, and the low phase is the longer.

============================================ ============ ============ ============
Distortion, pin to mux output                ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
============================================ ============ ============ ============
``clk_v`` to core mux (VDSL2)                0.142 ns     0.097 ns     0.039 ns
``clk_a`` to core mux (ADSL2+)               0.127 ns     0.081 ns     0.021 ns
``afe_clk`` to sample mux (VDSL2)            0.194 ns     0.124 ns     0.062 ns
``afe_clk`` through the divider (ADSL2+)     -0.156 ns    -0.092 ns    -0.072 ns
Core mux phases on ``clk_v``, high / low     6.432 /      6.387 /      6.329 /
                                             6.148 ns     6.193 ns     6.251 ns
============================================ ============ ============ ============

Both core mux phases reach 6.29 ns only when the ``clk_v`` high time at the
pin is 6.29 ns less the distortion, within 0.5 ps, because the two phases add
up to the 12.5805 ns period. From the extracted delays of the path this is
6.1478 to 6.1483 ns (48.868% to 48.872%) at ss, 6.1930 to 6.1935 ns (49.227%
to 49.231%) at tt and 6.2507 to 6.2512 ns (49.686% to 49.690%) at ff, so no
duty cycle serves two corners and no clock source holds one to half a
picosecond. At ss a high time of 6.148 ns gave both core mux phases 6.290 ns
or more, before and after every switch, and 6.147 and 6.149 ns each left one
phase at 6.289 ns (``make clock-switch-gate-duty`` at commits cc0d2ac and
30e4137). The simulator's time step of 1 ps is coarser than the window, so
the run confirms one point inside it and not its edges.

A mode change clears the pass queue, D and M and restarts the framer at tag
0, as a core reset does. The FIFOs keep their contents, and every converter
sample crosses a change once in each direction with no FIFO error bit set,
while the FFT takes ``rxs`` at once and the IFFT offers a sample at every pull.
The top-up makes each change take up to 16 old-clock cycles longer to reach
``mode_ack``. In 60 changes each way at drawn phases of ``mode_adsl`` against
``afe_clk`` and ``afe_div4``, two runs in each FIFO setting (``make
mode-change`` at commit c81a7fc), no sample was lost or repeated and no error
bit was set. The receive FIFO's writer saw at most 14 of its 16 entries in the
elastic setting and 8 in the minimum-latency setting, and the transmit FIFO's
reader at least 5 and 3 entries at a turn.

After the change software sets the framing with ``FRAME_SHIFT`` and loads the new mode's
coefficients. ``EXTENSION`` and ``SLIP_BOUND`` hold a field for each mode, and
the framer takes the new mode's L at its first ``rxs_first``.

A pass that the change stops leaves part of the table turned, so the new
mode's tables are loaded whole. The first coefficient access after
``mode_ack`` changes is served normally.

Hand-off views
--------------

``make handoff`` builds the views below from the final layout into
build/handoff. ``make handoff-views`` copies the LEF, the timing models and the
constraints to views/, where they are committed, and the sign-off compares the
committed copies with the ones just built. The GDS, the database, the netlists
and the parasitics stay build products, and the run record 'Hand-off to chip
integration' lists them with their sizes and checksums.

=================== =================================== ==========================================================
View                File                                Content
=================== =================================== ==========================================================
GDS                 ``grenfell_cdr.gds``                Final layout with the kit's cells and the memories merged,
                                                        pin shapes on the drawing layers
Routed database     ``grenfell_cdr.odb``,               Copies of the final layout
                    ``grenfell_cdr.def``
Netlist             ``grenfell_cdr.v``                  Routed netlist without fill, decap, taps and antenna
                                                        diodes, for timing and simulation
Physical netlist    ``grenfell_cdr_physical.v``         Every cell with its supply connections, for LVS
Parasitics          ``spef/grenfell_cdr_CORNER.spef``   ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
LEF                 ``grenfell_cdr.lef``                Abstract: signal pins on the die edges, li1 to met4
                                                        blocked over the die, supplies on met5
Timing models       ``grenfell_cdr_MODE_CORNER.lib``    ``vdsl`` and ``adsl`` at each corner
Constraints         ``grenfell_cdr_MODE.sdc``           ``vdsl``, ``adsl`` and ``shift``
=================== =================================== ==========================================================

The parasitics are extracted in the hand-off with the kit's max, nom and min
rules at ss, tt and ff, the rules that the sign-off extracts with.

Each constraint file holds its mode's constraints as the timer reads them on
the final layout. Every variable and procedure is resolved, so the file reads
without the sign-off's helper, and the port budgets refer to the register
clock pin nearest the tree's mean arrival at all three corners. Each command
keeps the comment above its source line, which gives the reason for every case
analysis and exception, as the constraints document does in its Exceptions
section. ``make handoff`` reads each file back and fails unless the timer then
holds exactly the constraints of the mode's own files.

Each timing model is written in a session with one corner loaded, because with
several the fast view takes the slow corner's clock-to-output. The models are
made without the input drivers and without clock uncertainty: a driver on a
clock port would be counted into every arc, and the chip gives its clocks its
own uncertainty. The model writer leaves out exceptions that end at a pin or
pass through one, so the arcs to ``mode_ack`` are held to the clock rather
than to the 10 ns bound. In ADSL2+ the sample registers' arcs refer to
``afe_clk``, because the divided clock has no pin. Arcs through the memories
rest on their typical-only view and are estimates.

Sources of the figures
----------------------

======================================== ============================================ ===================== ====================
Figures                                  Run                                          Layout                Estimates
======================================== ============================================ ===================== ====================
Clock insertion                          ``make clock-insertion``, record 'Clock      final, flow of        rows with memory
                                         insertion and skew', commit d7c46a7          commit 121a261        clock pins
Pins                                     ``make pin-table`` on the final DEF          final                 none
Converter data sheet                     ``make datasheet``, commit d7c46a7           final                 none
Hand-off views                           ``make handoff``, record 'Hand-off to chip   final                 arcs through the
                                         integration'                                                       memories
Power and IR drop                        record 'Closure on the mended RTL'           final                 both
Clock switch                             ``make clock-switch``, ``make                RTL, and final with   none
                                         clock-switch-gate``                          extracted delays
Reload interval                          ``python3 -m model slip-bound``, record      model, commit 96714c6 not of silicon
                                         ``model-slip-bound``
Delay range and step margin              records ``model-slip-s1``,                   model, commit 85b1075 not of silicon
                                         ``model-slip-range``, ``model-slip-v5``
Port budgets                             the constraints and the sign-off's limits    not a layout figure   none
Pass hold and latency bounds             the interface document and the               not a layout figure   none
                                         specification
======================================== ============================================ ===================== ====================
