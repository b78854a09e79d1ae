Release 1.3
===========

Release 1.3 mends two faults of release 1.2's RTL at the reset crossings and
one of its constraints, and lays the design out anew with the flow instead of
an ECO. rtl/ and flow/ take release 1.2's two patches as they stand (commit
8b97212), so the new layout keeps release 1.2's restart fix and puts every
input's buffer at its pin.

Causes
------

**Reset of one domain at the converter FIFOs.** Both ends of each converter
FIFO took their asynchronous reset from a synchronizer of
``core_rst_n && afe_rst_n``. An ``afe_rst_n`` alone therefore cleared the
receive FIFO's ``read_valid_q`` (``rx_fifo_valid``) and the transmit FIFO's
``pull_q`` (``tx_pull``) between two core clock edges, and ``rx_accept`` and
``tx_pull`` feed the NCO, the receive framer, both resamplers, the hold counts
and the enables of ``u_gate_rx``, ``u_gate_tx`` and ``u_gate_loop``, which
``afe_rst_n`` does not clear. A clear inside the setup and hold window of a
core edge can split the NCO phase or the framer's counts, and can cut a pulse
through a clock gate. A ``core_rst_n`` alone likewise cleared the transmit
FIFO's sample-end ``read_valid_q`` (``dac_load``) between sample clock edges,
and ``u_dac_launch`` loads ``dac_data`` on it. A zero-delay simulation clears
and samples in order, so no bench run showed it, and the reset structure
check looked only at registers before the memories' pins.

**irq after a core reset.** ``u_irq`` registers ``irq_request_q`` on ``aclk``
and is reset by ``aresetn`` alone. The register file clears
``irq_request_q``, ``errors_q`` and ``irq_enable_q`` only at a core clock edge
(``rst_sync_n``), and the core clock stops while ``core_rst_n`` is asserted,
so after the bus reset ends ``irq`` shows the request from before the core
reset, or an unknown value at power-up, until the core's first edges after its
release.

**Reset exceptions.** ``constraints/resets.sdc`` bounded every path from the
reset ports and removed their hold checks, with release through a
synchronizer as the reason. The timer's paths from the ports end at the reset
synchronizers' stages and at the glitch-free muxes' registers, and only the
first have that reason.

The mend
--------

Each FIFO end is cleared asynchronously by its own domain's reset only
(``core_rst_n_int`` at the core end, ``smp_rst_n`` at the sample end), and by
the other domain's reset at its own clock edges through a new synchronous
``clear`` (``smp_clear``) from the edge-cleared output (``rst_sync_n``) of the
FIFO reset synchronizers on that clock, at the second or third edge after the
assertion. ``stream_live_q``, which opens the receive and transmit gates after
a FIFO reset, takes the same clear. The event handshake needs no change: its
source side already drops a waiting event at an edge when the destination's
reset is seen. ``irq`` takes the request only while a new synchronizer of the
core's internal reset (``core_rst_n_int``) on the bus clock shows the core out
of reset, so it is low from the second ``aclk`` edge after ``core_rst_n`` is
asserted until three ``aclk`` edges after the core's own synchronizer
releases, by when the error bits are 0. The reset exception is split in two:
to the reset synchronizers' stages, with its old reason, and to the muxes'
registers, with the reason that each is the select synchronizer's first stage
or samples a stage at its reset value.

Tests and checks, each seen to fail on release 1.2's reset wiring
(``tests/cases/reset/reset_release_1_2.patch``, the mend's diff reversed):

============================== ================================================ ======================== =====================
Check                          What it holds                                    Release 1.2's wiring     Release 1.3
============================== ================================================ ======================== =====================
``make reset-crossing``        ``rx_fifo_valid``, ``tx_pull``, ``ifft_ready``   9 of 11 runs fail        11 of 11 pass
                               and ``dac_load`` change only at edges of their
                               own clocks (10 afe and 11 core resets between
                               edges in mid-traffic, each mode); ``irq`` low
                               through 15 core resets a mode and at power-up
``make four-state-bus-first``  no control output unknown with ``aresetn``       1 of 4 fails (``irq``    4 of 4 pass
                               released 400 ns before ``core_rst_n``            unknown at 635.3 ns)
``make reset-structure``       no register that a reset clears asynchronously   73 groups (``make        passes, 7,085 sinks
                               feeds a register, gate enable or memory pin      reset-structure-release-
                               that it does not clear                           1.2``)
============================== ================================================ ======================== =====================

Typical lines on release 1.2's wiring::

    violation afe reset 1: rx_fifo_valid went to 0 at 2696.421 ns, 4.194 ns after the last core clock edge
    violation core reset 3: dac_load went to 0 at 63384.298 ns, 0.050 ns after the last sample clock edge
    violation irq reset 13: irq 1 at 34797.663 ns with core_rst_n asserted, 98.128 ns after the release of aresetn
    FAIL bus reset released first: unknown irq (635.315 ns)
    u_rx_fifo/read_valid_q (1 bit) -> u_nco/phase_q (32 bits): afe_rst_n

The layout
----------

The flow lays out the patched RTL with release 1.1's floorplan, outline and
settings (the outline is capped at release 1.1's core, so the die area stays
5,177,217 µm²). The first full layout, with the mended RTL and the old reset
exceptions, routed with no router marker and the flow's extracted reports gave
+0.839 / +5.775 / +2.989 ns of setup at ss (vdsl / adsl / shift) and +0.156
ns of hold at ff. With the narrowed exceptions (af35c5d) synthesis took a
slightly different netlist: +0.470 / +4.357 / +2.546 ns and +0.155 ns. The
sign-off's ``sdc``, ``constrained``, ``exceptions``, ``crossings`` and
``structure`` checks passed on that layout before the whole sign-off ran.

The first whole sign-off (``make signoff SIGNOFF_FLAGS="-j 8 --record"`` at
af35c5d) gave SIGNOFF FAIL with 27 checks passed::

    FAIL  rebuilt      0 of 10 items passed
            fail views/grenfell_cdr.lef: differs from build/handoff/grenfell_cdr.lef
    FAIL  lock         2 of 3 items passed
            fail files: 1 of 121 locked files are missing or changed: tb/four_state_tb.sv
    FAIL  electrical   25 of 28 items passed
            fail slew/vdsl/ss_100C_1v60: 1 pins over; worst rebuffer1049/A 1.521 ns (at most 1.5)

- The committed views were release 1.2's. ``make handoff-views`` renewed them
  from the new layout (7ddb3e2).
- The bus-first four-state run had been written into the locked four-state
  bench. It now runs a copy of that bench made by a patch in
  tests/cases/reset (e36a46c), and the bench is as locked.
- ``rebuffer1048`` and ``rebuffer1049`` stand 380 µm apart on either side of
  a memory, and the routed repair's last reroute took their net 730 µm east
  round it, so the sign-off's extraction read 1.521 ns at the second buffer's
  input (the flow's own read 1.50 ns). The repair measures every round but
  its last. The final stage now extracts its routes again and repeats the
  repair while any pin breaks a slew limit 5% inside the constraints' 1.5 ns
  or a load limit (4927c5f). One more round, with a 1.425 ns check, mended it
  (0.97 ns), and the flow's timing moved by at most 4 ps (+0.466 / +4.356 /
  +2.546 ns).

Sign-off
--------

The second whole sign-off, ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` at
7ddb3e2, gave SIGNOFF PASS, 30 checks passed (``frozen``, ``levels``,
``faults`` and ``record`` not applicable)::

    PASS  rebuilt      10 of 10 items passed
    PASS  lock         3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS grenfell_cdr: 30 passed; not applicable: frozen, levels, faults, record

================================ ============================== ==============================
Figure                           Release 1.2 (ECO, e7b86fd)     Release 1.3 (7ddb3e2)
================================ ============================== ==============================
Setup at ss, vdsl / adsl / shift +0.418 / +6.084 / +5.334 ns    +0.614 / +4.344 / +4.344 ns
Setup, vdsl at tt / ff           +3.284 / +4.386 ns             +3.687 / +4.423 ns
Hold at ss / tt / ff             +0.557 / +0.243 / +0.129 ns    +0.655 / +0.287 / +0.143 ns
Power, workload at tt (est.)     48.83 mW                       49.42 mW
IR drop (est.)                   0.047%                         0.050% (0.90 mV)
Cells synthesized / placed       35,845 / 42,433                36,234 / 43,227
Registers                        -                              7,012
Utilization                      51.0%                          51.1%
Wire                             -                              3.233 m, 388,149 vias
Coverage, lines / branches       98.49% / 97.54%                98.51% / 97.57%
Mutants, all / control           29 of 30 / 17 of 20            29 of 30 / 17 of 20
``adc_data`` capacitance at ss   up to 6.44 fF (4 pins over 5)  4.36 to 4.44 fF
================================ ============================== ==============================

The survivors of the mutant draw are 32, 94, 101 and 110, release 1.2's
edits; number 110 is the edit that release 1.2's draw numbered 109
(runs/bench-mutants.rst). The whole ``make signoff`` took 74 minutes and
ended with exit status 0.

Release run
-----------

``make signoff SIGNOFF_FLAGS="-j 8 --release"`` in a shallow clone of ea89bb4
with an empty build folder and an empty HOME took 92 minutes beside a CI run
and ended with exit status 0. It gave SIGNOFF PASS with 30 checks passed and
``record`` 19 of 19, the record run's figures, and a final DEF, database and
synthesized netlist with the same SHA-256 as the record run's (``ad087a7f…``,
``3a104f27…``, ``dc39c48f…``). Its ``lock`` check was not applicable there,
since the clone stood outside the checkout's folder and found no locked
limits beside it; the record run's ``lock`` passed. Every own check passed,
and git status was clean afterwards.

Own checks in the record run, every one passing:

- ``make checks`` (clock switch, pilot latency 10 cycles in both modes,
  four-state, FIFO latency 12 of 12, enable assertions 11 of 11, reset
  crossing 11 of 11, four-state with the bus reset first 4 of 4) and every
  bad input of ``make checks-selftest``, the review cases (9 of 9, the reset
  structure check among them), ``make reset-structure-bad`` and
  ``make reset-structure-release-1.2``.
- Scan: 6,998 registers on 8 chains of 874 or 875, shift simulation 8 of 8
  and, on the routed netlist with the extraction's delays, 10 of 10 at ss,
  tt and ff. Clock switch on the routed netlist 21 of 21 at each corner.
- Clock tree (``make clock-tree``): insertion 3.252 ns latest at ss in
  ``vdsl`` and 3.241 ns in ``adsl``, skew 0.450 ns in the core domain, 0.357
  ns on ``afe_clk``, 0.136 ns on ``afe_div4`` and 0.259 ns on ``aclk``.
- Restart runs (``make rtl-checks``) 14 of 14 as listed; ``adc_data`` port
  buffers all at 19.44 µm; ``adc_data`` capacitance 4.24 to 4.44 fF at every
  corner; each with its bad inputs.
- Power runs of the final layout (estimates): load 47.13 mW, stream 74.60
  mW, ADSL2+ 45.10 mW (release 1.2: 46.54, 74.06 and 44.80). In the
  stopped-pass window none of the 20 twiddle stage gates toggles, at 41.54 mW
  (41.31 on release 1.2's layout, 44.20 on release 1.1's).

After the release
-----------------

Two commits after ea89bb4 tidy what the review of the change found. The final
stage's limit loop repaired a third time without measuring it and went on
whatever it left: a copy run with ``ROUTED_SLEW_LIMIT=0.05`` ended with
161,037 pins over and exit 0. The loop now measures after every repair and
stops the stage if a pin is still over after the third further repair; the
same bad input then stopped with ``routed limits: 161037 pins over after 3
further repairs`` (exit 2). ``make route`` at f66323c rebuilt 15_final with
the release's DEF byte for byte (round 1: 1 pin over, round 2: 0), so no
figure above changes. checks.mk now gives every patched copy one
``apply_patch``; the reset tests, the bus-first bench and the restart runs
gave their listed verdicts again. CI (``.ci/run``, clean clone of f66323c,
empty HOME) passed.

Not checked
-----------

- Release 1.2's ECO-only checks (the frozen table, the splice, the DEF and
  GDS comparisons and the rotation engine proof against release 1.1's engine)
  belong to the ECO and run at commit 1ab4154. They were not run here.
- The reset tests are zero-delay simulations and a structural check. The
  one-flop assertion path into each synchronizer's edge-cleared output was
  not simulated with delays.
- The mend moves the fall of ``ifft_ready`` after an ``afe_rst_n`` from the
  assertion to the second or third core edge, so the IFFT can complete one
  or two more transfers, whose samples are lost with the emptied FIFO as the
  samples already in it are. The interface document states the new timing.
