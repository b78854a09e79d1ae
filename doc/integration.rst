Integration notes
=================

These notes are for the chip team that places ``grenfell_cdr`` beside the FFT,
IFFT, mapper, demapper, converter and chip clock controller. The ports and
registers are specified in the interface document.

Clocks and resets
-----------------

``clk_v`` and ``clk_a`` come from one PLL, and ``aclk`` must be exactly half the
selected core clock with rising edges aligned to it at the block's pins. The
block balances its ``aclk`` tree to the core tree, so the chip's skew between
the three pins adds to the block's own. ``afe_clk`` is asynchronous to all of
them.

The three resets may be asserted in any order. Hold each for at least four
cycles of its domain's clock. ``mode_adsl`` must be steady from the assertion of
``core_rst_n`` until ``mode_ack`` follows it after the release, because the
muxes follow the pin directly while the core is in reset. A core reset
abandons a rotation pass in progress, so the coefficients must be reloaded
after a core reset that meets a slip.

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

From ``make clock-insertion`` on the final layout, recorded at commit 40bcc04 in the run record 'Clock insertion and skew'. Times in ns.

==== ======== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Clock domain        ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
------------------- ----------------- ----------------- -----------------
Mode Domain   Sinks min   mean  max   min   mean  max   min   mean  max
==== ======== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
vdsl clk_v\*  6318  3.390 3.602 3.784 1.865 1.998 2.095 1.250 1.349 1.423
vdsl afe_clk  377   2.525 2.746 2.896 1.392 1.499 1.579 0.936 1.008 1.061
vdsl aclk     118   3.427 3.505 3.566 1.874 1.924 1.967 1.256 1.298 1.331
adsl clk_a\*  6318  3.372 3.584 3.766 1.859 1.992 2.088 1.246 1.345 1.419
adsl afe_div4 375   4.228 4.323 4.472 2.283 2.337 2.416 1.523 1.557 1.610
adsl aclk     118   3.427 3.505 3.566 1.874 1.924 1.967 1.256 1.298 1.331
adsl afe_clk  2     2.525 2.544 2.562 1.392 1.408 1.424 0.936 0.951 0.966
==== ======== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The record lists these domains as over the block's own limits: clk_v in vdsl at ss_100C_1v60, clk_a in adsl at ss_100C_1v60.

.. end generated clock insertion

Mode change
-----------

The chip clock controller changes ``aclk`` together with ``mode_adsl`` and keeps
the register bus idle until ``mode_ack`` follows. ``clk_v`` may be stopped only
after ``mode_ack`` has risen, and must run for at least 64 of its cycles before
``mode_adsl`` falls again. The neighbours see every stream handshake low from
four old-clock cycles after the change of ``mode_adsl`` until eight new-clock
cycles after ``mode_ack``.

Neighbour latencies
-------------------

The echo of transmit symbol s lies in a receive symbol whose bins arrive about
one symbol and the FFT's latency later. Receive symbol r is paired with
transmit symbol ``r - offset`` through the ``REFERENCE`` register, and the pairing
holds while the FFT and IFFT latencies together stay under about 17,300 core
cycles in VDSL2 and 8,900 in ADSL2+. Software sets the offset at bring-up from
the measured symbol counts.

The FFT must send each symbol's tones in ascending order, ending at tone 2047
in VDSL2 and 511 in ADSL2+, because the rotation engine follows the stream. A
pass that meets a stream slower than one tone a cycle takes longer than 2,600
cycles, and one that meets a stream stopped inside a symbol waits for it.

Coefficient drift
-----------------

Coefficients are turned in place at every pass, and each pass rounds the
16-bit words. At 50 ppm a pass follows every step and every realignment, 911
a second in VDSL2 and 248 in ADSL2+ at the reset bounds. The reference model's
drift run in that pattern (``python3 -m model slip-drift``, record
``model-slip-drift``) finds the first word 0.1 dB off after 92 passes in VDSL2
and after 82 in ADSL2+, so software must reload the FEQ and echo coefficients
at least every 0.10 s in VDSL2 and every 0.33 s in ADSL2+. The interval grows
in proportion as the offset falls, and near zero offset no pass runs at all.
A reload writes the trained words, which the block turns by M on their way
in. These figures come from the model, not from the design's timing, and are
not estimates of silicon.

Converter interface
-------------------

The converter registers sit beside the west-edge pins and are timed against the
``afe_clk`` pin.

================ ============ ============================================================
Signal           Direction    Requirement at the pins
================ ============ ============================================================
``adc_data``     in           Valid 25 ns after the ``afe_clk`` rising edge that launches it,
                              until that edge (hold 0 ns); in ADSL2+ only the edge that ends
                              a ``dac_strobe`` cycle carries data
``dac_data``     out          Changes no earlier than 0 ns and settles no later than 22 ns
                              after the ``afe_clk`` rising edge
``dac_strobe``   out          As ``dac_data``
================ ============ ============================================================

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

Measured by ``make datasheet`` at commit 60978a3 on the final layout, which commit 82ae922's flow built, with the sign-off's extraction at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95.

============================================ ===== ===== ===== ===== ===== =====
Figure                                       VDSL2             ADSL2+
-------------------------------------------- ----------------- -----------------
Corner                                       ss    tt    ff    ss    tt    ff
============================================ ===== ===== ===== ===== ===== =====
``adc_data[15:0]`` setup (ns)                4.99  2.27  1.48  3.43  1.45  0.96
``adc_data[15:0]`` hold (ns)                 -3.16 -1.54 -1.04 -1.43 -0.64 -0.46
``dac_data[15:0]`` clock to output, min (ns) 4.18  2.22  1.44  5.74  3.03  1.96
``dac_data[15:0]`` clock to output, max (ns) 5.02  2.66  1.74  6.75  3.57  2.31
``dac_strobe`` clock to output, min (ns)     4.08  2.16  1.40  4.08  2.16  1.40
``dac_strobe`` clock to output, max (ns)     5.05  2.66  1.70  5.05  2.66  1.70
``afe_clk`` capacitance (fF)                 9.2   9.2   9.1   9.2   9.2   9.1
``adc_data[15:0]`` capacitance (fF)          4.3   4.3   4.2   4.3   4.3   4.2
``dac_data[15:0]`` capacitance (fF)          2.2   2.1   2.0   2.2   2.1   2.0
``dac_strobe`` capacitance (fF)              2.2   2.1   2.0   2.2   2.1   2.0
============================================ ===== ===== ===== ===== ===== =====

The FIFO figures follow from the rules of the interface document's section 'Converter FIFOs', not from a simulation.

==================== =========== =================================
``fifo_min_latency`` Start level Latency
==================== =========== =================================
elastic (0)          8           7 sample periods and the crossing
minimum latency (1)  2           1 sample period and the crossing
==================== =========== =================================

.. end generated converter data sheet

The crossing in the FIFO latency is the two-flop synchronizer that brings the
write pointer into the reader's clock: one to two core-clock cycles for the
receive FIFO and one to two sample-clock cycles for the transmit FIFO. The
figure assumes that the writer keeps pace with the reader once it has started.

Pins
----

Every signal pin lies on the die edge, and the supplies ``vccd1`` and
``vssd1`` are met5 straps across the die, which the chip joins from above.
For a bus, the table gives the positions of the two outermost bits.

.. begin generated pin table

Written by ``make pin-table`` from the final DEF; die 2765.06 x 1860.48 um. Positions are pin centres in um, along the edge from its lower or left end (y on the west and east edges, x on the north and south edges).

====================== ========= ============ ===== ========================================================
Port                   Direction Edge         Layer Position (um)
====================== ========= ============ ===== ========================================================
``adc_data[15:0]``     input     west         met3  896.58 (adc_data[15]) to 937.38 (adc_data[0])
``afe_clk``            input     west         met3  940.10
``dac_strobe``         output    west         met3  942.82
``dac_data[15:0]``     output    west         met3  945.54 (dac_data[15]) to 986.34 (dac_data[0])
``s_axi_awaddr[15:0]`` input     north        met2  169.05 (s_axi_awaddr[15]) to 196.65 (s_axi_awaddr[0])
``s_axi_awvalid``      input     north        met2  198.49
``s_axi_awready``      output    north        met2  200.33
``s_axi_wdata[31:0]``  input     north        met2  202.17 (s_axi_wdata[31]) to 259.21 (s_axi_wdata[0])
``s_axi_wstrb[3:0]``   input     north        met2  261.05 (s_axi_wstrb[3]) to 266.57 (s_axi_wstrb[0])
``s_axi_wvalid``       input     north        met2  268.41
``s_axi_wready``       output    north        met2  270.25
``s_axi_bresp[1:0]``   output    north        met2  272.09 (s_axi_bresp[1]) to 273.93 (s_axi_bresp[0])
``s_axi_bvalid``       output    north        met2  275.77
``s_axi_bready``       input     north        met2  277.61
``s_axi_araddr[15:0]`` input     north        met2  279.45 (s_axi_araddr[15]) to 307.05 (s_axi_araddr[0])
``s_axi_arvalid``      input     north        met2  308.89
``s_axi_arready``      output    north        met2  310.73
``s_axi_rdata[31:0]``  output    north        met2  312.57 (s_axi_rdata[31]) to 369.61 (s_axi_rdata[0])
``s_axi_rresp[1:0]``   output    north        met2  371.45 (s_axi_rresp[1]) to 373.29 (s_axi_rresp[0])
``s_axi_rvalid``       output    north        met2  375.13
``s_axi_rready``       input     north        met2  376.97
``irq``                output    north        met2  378.81
``core_rst_n``         input     north        met2  380.65
``afe_rst_n``          input     north        met2  382.49
``aresetn``            input     north        met2  384.33
``mode_adsl``          input     north        met2  386.17
``mode_ack``           output    north        met2  388.01
``test_mode``          input     north        met2  389.85
``scan_en``            input     north        met2  391.69
``scan_in[7:0]``       input     north        met2  393.53 (scan_in[7]) to 406.41 (scan_in[0])
``scan_out[7:0]``      output    north        met2  408.25 (scan_out[7]) to 421.13 (scan_out[0])
``clk_v``              input     north        met2  1214.17
``clk_a``              input     north        met2  1216.01
``aclk``               input     north        met2  1217.85
``scan_clk``           input     north        met2  1219.69
``fft_valid``          input     east         met3  768.74
``fft_re[15:0]``       input     east         met3  771.46 (fft_re[15]) to 812.26 (fft_re[0])
``fft_im[15:0]``       input     east         met3  814.98 (fft_im[15]) to 855.78 (fft_im[0])
``fft_tone[10:0]``     input     east         met3  858.50 (fft_tone[10]) to 885.70 (fft_tone[0])
``fft_ready``          output    east         met3  888.42
``eq_valid``           output    east         met3  891.14
``eq_data[31:0]``      output    east         met3  893.86 (eq_data[31]) to 978.18 (eq_data[0])
``eq_tone[10:0]``      output    east         met3  980.90 (eq_tone[10]) to 1008.10 (eq_tone[0])
``eq_ready``           input     east         met3  1010.82
``map_valid``          input     east         met3  1013.54
``map_data[31:0]``     input     east         met3  1016.26 (map_data[31]) to 1100.58 (map_data[0])
``map_last``           input     east         met3  1103.30
``map_ready``          output    east         met3  1106.02
``ifft_valid``         input     east         met3  1108.74
``ifft_data[15:0]``    input     east         met3  1111.46 (ifft_data[15]) to 1152.26 (ifft_data[0])
``ifft_ready``         output    east         met3  1154.98
``rxs_valid``          output    east         met3  1157.70
``rxs_data[15:0]``     output    east         met3  1160.42 (rxs_data[15]) to 1201.22 (rxs_data[0])
``rxs_ready``          input     east         met3  1203.94
``vccd1``              power     over the die met5  47 horizontal straps, 1.6 to 5 um wide, most 40 um apart
``vssd1``              ground    over the die met5  47 horizontal straps, 1.6 to 5 um wide, most 40 um apart
====================== ========= ============ ===== ========================================================

.. end generated pin table

Hand-off views
--------------

``make handoff`` builds the views below from the final layout into
build/handoff. ``make handoff-views`` copies the LEF, the timing models and the
constraints to views/, where they are committed, and the sign-off compares the
committed copies with the ones just built. The GDS, the database, the netlists
and the parasitics stay build products, and the run record 'Hand-off to chip
integration' lists them with their sizes and checksums. The committed views
come from the layout that commit 82ae922's flow built.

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

The parasitics are the sign-off's extraction when the sign-off read this
layout's DEF, and are otherwise extracted in the hand-off with the kit's max,
nom and min rules. The run record says which.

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
