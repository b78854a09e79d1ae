Power recovery: the release 1.0 baseline
========================================

Release 1.0 (commit 931be64) takes 61.36 mW in the sign-off's power check:
the bench's ``workload`` run on the routed netlist in vdsl at tt_025C_1v80,
with the extraction's parasitics and 5.0 mW added to each of the seven
memories beside their own Liberty power. Logic takes 25.48 mW of it. Release
1.1 is to bring the total to at most 55.0 mW on the same run, window and
corner, that is logic to at most 19.1 mW, by clock gating that follows the
data. This record splits the baseline by unit, class and clock gate, over the
whole window and over the workload's two phases, gives the ADSL2+ figure
before the change, and budgets the saving by register group.

All figures come from ``signoff run ... --only power`` (signoff 1.6d) on a
copy of the build that a clean clone of 931be64 made (its DEF checksum is the
release run's), at commit 318c012, whose RTL, constraints and layout scripts
are those of 931be64. The whole window is that build's own sign-off power
check, whose instance table equals the release run's. Runs of 2026-12-21. The
memories have typical views only, so every figure is an estimate.

Workload phases
---------------

The ``workload`` run powers on, loads all 2,560 coefficients over the bus with
``afe_rst_n`` low, releases the converter and streams three symbols with echo,
converter and IFFT running. The bench prints no figure at the release, so the
edges were printed by a scratch top module that instantiates the bench
unchanged (not part of the project). The check's own activity agrees: it has
``afe_rst_n`` high for 0.0833658 of the run, which puts the release at
904,570.9 ns.

====================================== ============ ===========
Event                                  Time (ns)    Core cycles
====================================== ============ ===========
``core_rst_n`` released                306.2        24
``afe_rst_n`` released                 904,571.8    71,903
first receive sample (``rxs_valid``)   905,506.6    71,977
first transmit tone (``map_valid``)    905,657.6    71,989
first FFT bin (``fft_valid``)          906,915.7    72,089
end of the run                         986,840.6    78,442
====================================== ============ ===========

The load window runs from 0 to 904,571.8 ns (91.66% of the run) and the
stream window from there to the end (82,268.8 ns, 8.34%). The whole-window
figure is the time-weighted mean of the two: 0.9166 x 59.57 + 0.0834 x
81.08 = 61.36 mW, and the two runs' energies (53,884.4 and 6,670.5 nJ) add up
to the whole run's 60,554.7 nJ within 0.2 nJ.

Configurations
--------------

``signoff/grenfell_cdr.toml`` has no ``[power]`` key and is unchanged. Each
secondary configuration includes it and sets ``[power]`` alone. No key
clashes, because the main file and its limits set only
``power.macro_mw``.

=========================================== ======================================== ============ ========
Configuration                               ``[power]``                              Output       Run time
=========================================== ======================================== ============ ========
``signoff/grenfell_cdr_power_load.toml``    ``to_ns = 904571.8``                     power_load   214 s
``signoff/grenfell_cdr_power_stream.toml``  ``from_ns = 904571.8``                   power_stream 219 s
``signoff/grenfell_cdr_adsl_power.toml``    ``workload = "test=adsl_reference"``,    power_adsl   222 s
                                            ``mode = "adsl"``
=========================================== ======================================== ============ ========

With ``--only power`` the check exports the final database, extracts the
typical corner's parasitics and runs the workload on the final netlist
itself. It reports 213, 218 and 221 s, and the run times above are wall
clock. The ADSL2+ run ran alone, the load and stream runs side by side, each
at about 1.7 cores. The ADSL2+ configuration takes ``adsl_reference``,
the bench's ADSL2+ counterpart of ``workload``: it powers on in ADSL2+, loads
the 512 FEQ and 512 echo words with ``afe_rst_n`` low, releases the converter
and streams with echo, converter and IFFT running (ten receive symbols in
line order, with a late and a stopped mapper, then a core reset and one more
symbol). The other ADSL2+ runs stream for other purposes (sample resets and
FIFO events, slips, mode changes). In it ``clk_v`` stops after power-on,
``clk_a`` runs at 25.161 ns and ``aclk`` at 50.322 ns, and ``afe_rst_n`` rises
at 726,809.3 ns of 1,040,810.9 ns. Every run annotates 100% of 163,740 pins
and passes the check's period items.

By class
--------

Each cell that the clock passes from a clock port to a register or memory
clock pin counts as clock tree. Its buffers and inverters include 295
``clkinv_16``. The check's own groups agree: sequential 12.32 mW, clock 12.11
mW (the traced tree is within 0.001 mW of it) and combinational 1.04 mW in the
whole window. Power in mW:

=======================  =======  =====  =====  ======  ======
Class                    Cells    Whole  Load   Stream  ADSL2+
=======================  =======  =====  =====  ======  ======
registers                7,014    12.32  11.93  16.64   6.33
clock tree               817      12.11  12.02  13.03   6.07
  buffers and inverters  689      11.36  11.29  12.21   5.69
  clock gates            122      0.70   0.69   0.78    0.36
  clock mux cells        6        0.04   0.04   0.05    0.02
other logic              377,247  1.04   0.33   8.87    1.27
logic                    385,078  25.48  24.29  38.55   13.67
memories                 7        35.89  35.28  42.53   36.89
total                    385,085  61.36  59.57  81.08   50.56
=======================  =======  =====  =====  ======  ======

By unit
-------

A tree cell belongs to the unit whose clock pins it alone drives. Cells that
drive more than one unit are the shared trunk. The memory rows hold the 35.0
mW added by the configuration. Register, tree and other power is for the
whole window, and the last four columns are each run's total, all in mW:

=====================  =========  ===========  =====  =====  =====  =====  ======  ======
Unit                   Registers  Register mW  Tree   Other  Whole  Load   Stream  ADSL2+
=====================  =========  ===========  =====  =====  =====  =====  ======  ======
u_rx_farrow            983        3.32         1.89   0.07   5.27   5.18   6.37    2.66
u_tx_farrow            852        2.90         1.72   0.08   4.70   4.58   5.95    2.39
u_rotation_engine      1,209      2.41         1.71   0.04   4.17   4.53   0.25    1.62
u_tx_fifo              348        1.18         0.87   0.00   2.05   2.04   2.21    1.03
u_register_file        343        0.83         0.67   0.05   1.55   1.69   0.05    0.59
u_tone_path            1,283      0.47         0.49   0.34   1.30   0.29   12.38   1.46
u_receive_framer       117        0.44         0.07   0.00   0.51   0.51   0.54    0.26
u_rx_fifo              338        0.22         0.03   0.00   0.25   0.21   0.69    0.14
u_loop_filter          136        0.04         0.02   0.00   0.06   0.05   0.16    0.03
(clock trunk, shared)  0          0.00         3.89   0.00   3.89   3.87   4.02    1.97
(top level)            40         0.13         0.22   0.36   0.71   0.53   2.65    0.59
43 other units         1,365      0.42         0.38   0.07   0.85   0.65   3.11    0.84
seven memories         0          0.00         0.13   0.00   36.05  35.41  42.69   36.96
total                  7,014      12.32        12.11  1.04   61.36  59.57  81.08   50.56
=====================  =========  ===========  =====  =====  =====  =====  ======  ======

The Farrows, the rotation engine, the transmit FIFO and the register file
take 17.74 mW of the 25.48 mW of logic in the whole window, and 18.02 of 24.29
mW in the load. In the stream the tone path leads (12.38 mW) and the rotation
engine and register file are all but idle.

By clock gate
-------------

Each branch holds the registers behind a gate, the gate's own cells (the
layout's copies included) and the tree between the gate and its registers.
The core trunk is the tree from the clock ports through the muxes to the gate
inputs, and stays clocked whatever the gates do. Open is the fraction of core
cycles on which the gate passes an edge, from the check's activity. In mW:

========================  ================================================  =========  =====  =====  ======  ======  ===================
Gate                      Registers behind it                               Registers  Whole  Load   Stream  ADSL2+  Open, load / stream
========================  ================================================  =========  =====  =====  ======  ======  ===================
u_gate_rx                 u_rx_farrow 983, u_receive_framer 117             1,100      6.01   5.98   6.33    3.00    1.00 / 0.99
u_gate_tx                 u_tx_farrow 852                                   852        4.52   4.48   4.89    2.27    1.00 / 1.00
(core trunk)              core clock ahead of the gates                     0          4.20   4.20   4.20    2.10    1.00 / 1.00
u_gate_rot                u_rotation_engine 1,209                           1,210      3.93   4.29   0.04    1.50    0.64 / 0.00
u_gate_core               u_tx_fifo 301, u_rx_fifo 50, top 36               416        2.63   2.63   2.71    1.32    1.00 / 1.00
u_gate_regs               u_register_file 343                               343        1.50   1.63   0.04    0.58    0.82 / 0.02
u_gate_tone               u_tone_path 1,283                                 1,283      0.69   0.03   7.97    0.77    0.00 / 0.94
u_gate_loop               u_loop_filter 136, u_nco 38, u_pilot_detector 25  199        0.12   0.10   0.30    0.06    0.07 / 0.23
u_gate_smp                u_rx_fifo 288, u_tx_fifo 47, others 40            375        0.05   0.00   0.58    0.04    0.00 / 0.22
18 other gates, 11 roots                                                    1,236      0.78   0.62   2.62    0.76
total                                                                       7,014      24.43  23.96  29.68   12.40
========================  ================================================  =========  =====  =====  ======  ======  ===================

The receive gate also clocks the receive framer. ``u_gate_rot`` is open 64%
of the load, 18.0 cycles for each of the 2,560 bus turns, and closed through
the stream. The transmit FIFO's core side sits behind ``u_gate_core`` with the
receive FIFO's core side and the top's own registers.

Budget
------

Logic must fall from 25.48 to at most 19.1 mW in the whole window, by 6.38 mW.
The estimate below takes the register groups that release 1.1 is to gate, and
scales each group's register power and its share of its branch's tree and gate
cells (by register count) with the cycles it is clocked. The Farrow datapath (all registers but the
valid bits, pointers, occupancy, head, marks and repeat control, 105 in
receive and 43 in transmit) is closed through the load and clocked once per
sample in the stream, one cycle in 4.5 (the sample gate is open 0.22 of the
stream). The rotation engine's stages (all but queue, pass control, stage
valid bits, positions and tags, 134 registers) are clocked once per turn. The
transmit FIFO's memory is clocked on writes only, none in the load and one
per sample in the stream. The register file's data and setting groups are
clocked once per bus access: today their gate is open 23 cycles for each of
the load's 2,560 accesses. The loop filter (0.06 mW whole) is left out.
Load, stream and whole are the group's power today with its tree share;
budget is each group's part of the 6.38 mW, in proportion to its estimate:

========================  =========  ======================  =====  =====  ======  =====  =====  =====  ======
Group                     Registers  Clocked, load / stream  Load   Saved  Stream  Saved  Whole  Saved  Budget
========================  =========  ======================  =====  =====  ======  =====  =====  =====  ======
u_rx_farrow datapath      878        closed / 1 in 4.5       4.73   4.73   5.05    3.93   4.75   4.66   1.97
u_tx_farrow datapath      809        closed / 1 in 4.5       4.24   4.24   4.61    3.59   4.27   4.18   1.77
u_rotation_engine stages  1,075      once a turn             3.77   3.56   0.03    0.03   3.46   3.27   1.38
u_tx_fifo memory          256        closed / 1 in 4.5       1.64   1.64   1.68    1.30   1.64   1.61   0.68
u_register_file groups    322        once an access          1.53   1.46   0.04    0.04   1.41   1.34   0.57
total                     3,340                              15.90  15.63  11.41   8.89   15.53  15.07  6.38
========================  =========  ======================  =====  =====  ======  =====  =====  =====  ======

The estimate gives 15.07 mW in the whole window, 2.4 times what is needed,
which would leave logic near 10.4 mW and the total near 46.3 mW. It counts
neither the new gates (today's 122 gate cells take 0.70 mW, 5.7 µW each on
the trunk), nor the enable logic, nor data that still toggles behind a closed
gate, and it takes the control groups as clocked on every cycle. The budget
column is what each group must give to reach the target if every group falls
short of its estimate by the same factor. The Farrows alone are budgeted 3.74
mW of the 6.38 mW.

ADSL2+ before the change is 50.56 mW, of which logic is 13.67 mW (registers
6.33, tree 6.07, other 1.27) and memories 36.89 mW.

What was not run
----------------

The RTL is unchanged, so no figure after the change exists yet. Power was
taken at tt_025C_1v80 only, and the IR-drop check was not run on the phase
windows. The ADSL2+ run was not split into its phases. No other check of the
sign-off ran on these configurations, and the layout was not built again.
The per-group savings are estimates, not runs.

Commands
--------

From the project's root, with the final layout and the main sign-off's
output in the build folder::

    make power-phases        # the three runs above, side by side, about 4 min
    make power-tables        # build/power_tables/whole.rst, load.rst, stream.rst, adsl.rst
    make power-table-bad     # four bad copies of the table, each refused

or one run at a time::

    signoff run signoff/grenfell_cdr_power_load.toml --only power --out build/power_load
    signoff run signoff/grenfell_cdr_power_stream.toml --only power --out build/power_stream
    signoff run signoff/grenfell_cdr_adsl_power.toml --only power --out build/power_adsl
    python3 scripts/power_table.py build/power_load --config signoff/grenfell_cdr_power_load.toml \
        --liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

``make power-tables`` reads the whole window from the main sign-off's
``build/signoff/grenfell_cdr``. ``scripts/power_table.py`` exits 1 on a missing
file, a line it cannot parse, a layout instance missing from the table, a
register that no clock reaches, or a total more than 0.005 mW from the
check's ``power_mw`` (with each memory's added power).
