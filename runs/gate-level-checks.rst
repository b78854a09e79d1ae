Gate-level clock switch and scan shift
======================================

``make clock-switch-gate scan-shift-gate gate-selftest`` at commit 84ab675, on
the routed netlist of the final sign-off's layout (commit 82ae922) with the
extraction of the sign-off that followed it. Each check ran once at
ss_100C_1v60 and once at ff_n40C_1v95, and since commit 97f025f also runs at
tt_025C_1v80 (section 'Duty cycle at three corners'). ``make signoff`` runs
the three targets after the sign-off, whose extraction they read.

Delays
------

OpenSTA reads the netlist, the corner's Liberty and the sign-off's SPEF and
writes one SDF file per corner. Of 45,012 nets, 63 drivers have no
parasitics: tie cells and unconnected outputs. The script stops if more than
one net in a hundred has none, which is how an extraction of another layout
shows. Before the run, the fill and tap cells are left out of a copy of the
netlist, which keeps 41,528 cells.

The simulator annotated every one of the 41,390 timed cells at both corners:
116,721 cell paths and 111,422 of 111,554 wires. The 132 wires left out end
at output ports, 1.5 ps at most. The memory's model has no specify block. The
simulator times it at its pins from the SDF, and the SDF holds the delays of
the memory's typical Liberty view at every corner, so the memory's read
timing in these runs is an estimate. Registers start at 0, and a setup or
hold miss is reported without making the register unknown.

Icarus Verilog 13 was tried with ``$sdf_annotate`` and the kit's models. It
stops at the memory model (``mem[addr0_reg]`` used ahead of its declaration),
and does not take the benches' unpacked array parameters or the scan bench's
assertion, so it is no fallback without changes to both.

Clock switch
------------

The source bench reads about twenty nets of the RTL that the flat netlist does
not keep (``rx_accept``, ``nco_mu``, ``dac_load`` and others), so it cannot
run on the netlist. The netlist bench keeps its clocks, PLL model, neighbours
and switch sequence: four rounds to ADSL2+ and back, with ``clk_v`` stopped 0,
1, 2 and 4 cycles after ``mode_ack`` and irregular edges until it relocks, the
last round relocking just ahead of the request back. It checks at the pins
and at four clock points: every transfer of each stream once at the
neighbour's pin clock and once at the next edge out of the core mux, the
equalized bins against the bins with identity coefficients, every converter
sample edge against an edge at a register clock pin behind the sample mux,
and the FIFO bits of ``ERRORS``. The neighbours act at the insertion delay
measured from the ``clk_v`` pin to a core register clock pin at the start,
3.788 ns at ss and 1.357 ns at ff, as the constraints time the streams
against the mean arrival.

Before the third request a ``SLIP`` write is made, and a second one once
``STATE`` shows a queued pass, so that a pass is queued and a step pending at
the request. On this netlist (the RTL before the slip revision) ``STATE``
read 0x65 at the request: busy with two open slips. A trial of the same
bench on the revised RTL of commit 91d9bb6, without delays, with registers at
0 and the neighbours acting at the pin edge, read 0x63 221 us after the first
write: one pass queued and a step pending. All 20 of its checks passed. The
passes turn the coefficients, so bins after the first ``SLIP`` write are
checked by tone alone.

The cells and the tree lengthen one phase of a running clock and shorten the
other, at ss by up to 0.15 ns at the core mux output and 0.44 ns at the
register. Every phase is therefore held to 6.29 ns (28.306 ns on the sample
side) or to the phase that the running clock shows there before the first
switch, whichever is shorter. No phase from the first switch on was shorter
than the running clock's.

============================== ===================== =====================
Figure                         ss_100C_1v60          ff_n40C_1v95
============================== ===================== =====================
Core mux output, high / low    6.436 / 6.144 ns      6.332 / 6.248 ns
Core register clock pin        6.730 / 5.850 ns      6.441 / 6.139 ns
Sample mux output              28.506 / 28.106 ns    28.366 / 28.246 ns
Sample register clock pin      28.914 / 27.698 ns    28.499 / 28.113 ns
fft and eq transfers           14,750 each side      14,145 each side
rxs transfers                  3,886 each side       3,803 each side
map transfers                  6,656 each side       6,656 each side
ifft transfers                 3,854 each side       3,771 each side
Converter edges, lost          3,848, 0              3,765, 0
mode_ack after the request     584 to 710 ns         584 to 710 ns
Checks                         20 passed             20 passed
============================== ===================== =====================

The pulse figures are the shortest phases from the first switch on. The
register pins are those of ``pass_active_q`` behind ``u_gate_core`` and of
``u_adc_capture/sample_q[0]`` behind ``u_gate_smp``, the deepest behind each
free-running gate (5 and 3 stages). ``ERRORS`` read 0x10 at both corners.
Bit 4 (``ref_late``) is left aside, as the source bench does, and only the
FIFO bits 3:0 are judged.

Scan shift
----------

The source bench runs unchanged with the chain lengths of the stitching
report. All eight chains (849 or 850 registers) shifted 1,701 or 1,702 bits
each with none wrong at both corners, and ``scan_en`` was high at all 2,554
rising edges of ``scan_clk``.

Bad inputs
----------

=========================== ============================================== ==========================
Target                      Input                                          Result
=========================== ============================================== ==========================
``clock-switch-gate-bad``   core mux output gates take the select terms    high phases of 3.432 ns
                            ahead of their synchronizers                   at the mux, 3.726 ns at
                                                                           the register; 18 passed,
                                                                           2 failed
``scan-shift-gate-bad``     ``stream_hold_q`` and ``core_live_q`` swap     chain 0 shows 849 of 850
                            their scan inputs                              registers; 9 passed,
                                                                           1 failed
=========================== ============================================== ==========================

With the unsynchronized mux every stream still counted the same on both
sides. Only the pulse checks caught it.

Unchecked
---------

- One setup miss was reported at ff, at ``u_mode_switch/u_smp_active0_sync/stage1_q``,
  the first stage of a synchronizer. No other timing check fired at either
  corner.
- The resampled sample values on ``rxs``, the DAC samples and their order,
  and the transmit tones written to the reference banks, which the source
  bench checks on nets of the RTL.
- The echo path, which is off.
- Power-on states: registers start at 0, so unknown start values remain the
  four-state check's.

On the final layout
-------------------

``make signoff`` ran both checks again on the revised RTL's layout (flow of
commit 287fc0a, record ``closure-rev``), with SDF written from the sign-off's
extraction. All 42,543 cells matched their delays at both corners. Both
checks passed, and their self-tests failed on their bad inputs.

=================================== ======================= =======================
Figure, from the first switch       ss_100C_1v60            ff_n40C_1v95
=================================== ======================= =======================
Core mux output, high / low         6.434 / 6.146 ns        6.329 / 6.251 ns
Core register pin, high / low       6.621 / 5.959 ns        6.384 / 6.196 ns
Sample mux output, high / low       28.405 / 28.207 ns      28.328 / 28.284 ns
fft transfers, both sides           30,827                  30,211
Clock switch checks                 20 passed, 0 failed     20 passed, 0 failed
Scan chains (874 or 875 registers)  8, none wrong           8, none wrong
=================================== ======================= =======================

Every low phase under 6.29 ns equals the running clock's own low phase before
the first switch, which the cells ahead of the mux and the tree shorten.

Duty cycle at three corners
---------------------------

``make clock-switch-gate gate-selftest clock-switch-gate-duty`` at commit
cc0d2ac and ``make scan-shift-gate`` at commit 30e4137, on the routed layout
that the flow of commit 8b09c49 built (every stage's inputs equal that
commit's) with the sign-off's extraction at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95. The SDF files were written again from it, and all 43,032 timed
cells took their delays at every corner. Every check passed at all three
corners, no timing check fired, and ``ERRORS`` read 0x10 at each.

The bench now averages the high and low phases at each running clock's pin
and at its mux output in steady windows: before the first switch (start), and
in each mode after it, from 32 ``clk_v`` periods after ``mode_ack`` follows
until the next request. The distortion is the high phase gained at the output,
which the low phase loses. In ADSL2+ the sample mux runs on the divided
converter clock, whose phases follow the rising edges of ``afe_clk`` alone, so
there the distortion is half the difference of the output phases. The pin
phases were the same at every corner: ``clk_v`` 6.2901 / 6.2904 ns (its edges
lie on the 1 ps grid of the 12.5805 ns period), ``clk_a`` 12.581 / 12.580 ns
and ``afe_clk`` 28.306 / 28.306 ns. A new verdict fails the run when a window
saw no whole cycle, so the run closes on 21 checks. ::

    duty start clk_v u_core_mux/u_out/X: pin high 6.2901 low 6.2904 ns, output high 6.4321 low 6.1484 ns, shortest 6.432 and 6.148 ns, distortion 0.1420 ns, 2538 cycles
    duty ADSL2+ afe_clk u_smp_mux/u_out/X: pin high 28.3061 low 28.3062 ns, output high 113.0686 low 113.3806 ns, shortest 113.068 and 113.380 ns, distortion -0.1560 ns, 490 cycles

Output phases, high / low, averaged over each window:

=============================== ===================== ===================== =====================
Pin to mux output, window       ss_100C_1v60          tt_025C_1v80          ff_n40C_1v95
=============================== ===================== ===================== =====================
``clk_v`` to core, start        6.4321 / 6.1484 ns    6.3871 / 6.1934 ns    6.3291 / 6.2514 ns
``clk_v`` to core, VDSL2        6.4320 / 6.1485 ns    6.3870 / 6.1935 ns    6.3290 / 6.2515 ns
``clk_a`` to core, ADSL2+       12.7080 / 12.4530 ns  12.6620 / 12.4990 ns  12.6020 / 12.5590 ns
``afe_clk`` to sample, start    28.5002 / 28.1121 ns  28.4302 / 28.1821 ns  28.3682 / 28.2441 ns
``afe_clk`` to sample, VDSL2    28.5002 / 28.1121 ns  28.4302 / 28.1821 ns  28.3682 / 28.2441 ns
``afe_clk`` to sample, ADSL2+   113.0686 / 113.3806   113.1326 / 113.3166   113.1526 / 113.2966
=============================== ===================== ===================== =====================

Distortion, the high phase gained at the output:

=============================== ============== ============== ==============
Pin to mux output               ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
=============================== ============== ============== ==============
``clk_v`` to core               0.142 ns       0.097 ns       0.039 ns
``clk_a`` to core               0.127 ns       0.081 ns       0.021 ns
``afe_clk`` to sample           0.194 ns       0.124 ns       0.062 ns
``afe_clk``, divided, to sample -0.156 ns      -0.092 ns      -0.072 ns
=============================== ============== ============== ==============

The start and VDSL2 windows gave the same distortion. Through the divider
the output's low phase is the longer one. Further figures of the same runs:

=================================== ===================== ===================== =====================
Figure                              ss_100C_1v60          tt_025C_1v80          ff_n40C_1v95
=================================== ===================== ===================== =====================
Core register pin, shortest         6.602 / 5.978 ns      6.499 / 6.081 ns      6.375 / 6.205 ns
Sample register pin, shortest       28.855 / 27.757 ns    28.640 / 27.972 ns    28.484 / 28.128 ns
``clk_v`` pin to core mux, rising   0.611 ns              0.313 ns              0.199 ns
Insertion delay, core register      3.146 ns              1.697 ns              1.117 ns
fft transfers, both sides           30,211                30,211                30,211
Clock switch checks                 21 passed, 0 failed   21 passed, 0 failed   21 passed, 0 failed
Scan chains (874 or 875 registers)  8, none wrong         8, none wrong         8, none wrong
=================================== ===================== ===================== =====================

The mux output phases from the first switch on were never shorter than the
running clock's own at any corner. ``clk_v`` reaches the core mux through one
buffer (``clk_v_pin_buffer1``, clkbuf_16) and the mux's a22o, and both fall
more slowly than they rise. The SDF's delays of that path give the distortion
to 0.1 ps, where the simulator rounds each delay to 1 ps:

============== ================ ================ ============
Corner         Rise, pin to X   Fall, pin to X   Distortion
============== ================ ================ ============
ss_100C_1v60   0.6113 ns        0.7535 ns        0.1422 ns
tt_025C_1v80   0.3127 ns        0.4097 ns        0.0970 ns
ff_n40C_1v95   0.1988 ns        0.2381 ns        0.0393 ns
============== ================ ================ ============

Both core mux phases reach 6.29 ns when the ``clk_v`` high time at the pin
lies between 6.29 ns less the distortion and 6.2905 ns less it, because the
two phases add up to the period of 12.5805 ns. The window is 0.5 ps wide:

============== ===================== =====================
Corner         ``clk_v`` high time   Duty cycle at the pin
============== ===================== =====================
ss_100C_1v60   6.1478 to 6.1483 ns   48.868 to 48.872%
tt_025C_1v80   6.1930 to 6.1935 ns   49.227 to 49.231%
ff_n40C_1v95   6.2507 to 6.2512 ns   49.686 to 49.690%
============== ===================== =====================

No one high time serves two corners. The bench prints the same window from
its own measured distortion (6.1480 to 6.1485 ns at ss, 6.2510 to 6.2515 ns
at ff), which is offset by the rounding of the delays.

``make clock-switch-gate-duty`` runs the bench at ss with ``+clk_v_high=6.148``
and fails unless the shortest core mux phases of the start and VDSL2 windows
reach 6.29 ns. With 6.148 ns every core mux phase of the run, before the
first switch and after it, was 6.290 ns or longer, and all 21 checks passed
with the limit at 6.290 ns for both phases. The simulator's time step is
1 ps, twice the window, so the run shows one step that lies inside the
window, not the window itself. The steps either side fail (runs at commit
30e4137, whose message for a failure named only the short phases):

============= ========================= ==========================================
High at pin   Core mux high / low        Result
============= ========================= ==========================================
6.147 ns      6.289 / 6.291 ns           fails: core mux phases under 6.29 ns
6.148 ns      6.290 / 6.290 ns           passes, 21 passed, 0 failed
6.149 ns      6.291 / 6.289 ns           fails: core mux phases under 6.29 ns
============= ========================= ==========================================

Behind the tree the phases stay uneven: with 6.148 ns at the pin the core
register pin saw 6.460 / 6.120 ns at ss.

The self-tests still fail on their bad inputs. ``clock-switch-gate-bad``
closed on 19 passed, 2 failed, with high phases of 4.467 ns at the core mux
and 4.637 ns at the register, and ``scan-shift-gate-bad`` on 9 passed,
1 failed (chain 5 shows 873 registers). A copy of the bench whose windows
never open after the first switch closed on ``FAIL duty-cycle windows: 4 of 6
without a whole cycle``.

Run times on 4 threads, netlist preparation included:

========================== ============== ============== ============== ==========
Target                     ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95   Total
========================== ============== ============== ============== ==========
``gate-sdf``               about 18 s     15 s           19 s           53 s
``clock-switch-gate``      73 s           80 s           73 s           3 min 48 s
``scan-shift-gate``        71 s           65 s           54 s           3 min 13 s
``gate-selftest``          2 min 17 s     -              -              2 min 17 s
``clock-switch-gate-duty`` 1 min 12 s     -              -              1 min 12 s
========================== ============== ============== ============== ==========

The typical corner adds about 2.7 minutes to ``make signoff``: its SDF, one
clock-switch run and one scan-shift run. ``clock-switch-gate-duty`` is not
part of it.

Left unchecked:

- The window's edges, which lie below the simulator's time step.
- The pins' edges. The SDF takes each port as driven by a buf_2, as the
  constraints do, and a driver with another slew changes the distortion.
- A duty run at tt or ff, and a pin duty cycle for ``afe_clk``.
