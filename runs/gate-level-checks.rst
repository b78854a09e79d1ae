Gate-level clock switch and scan shift
======================================

``make clock-switch-gate scan-shift-gate gate-selftest`` at commit 84ab675, on
the routed netlist of the final sign-off's layout (commit 82ae922) with the
extraction of the sign-off that followed it. Each check runs once at
ss_100C_1v60 and once at ff_n40C_1v95. ``make signoff`` runs the three targets
after the sign-off, whose extraction they read.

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
- The echo path, which is off, and the tt corner.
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
