Release 1.4
===========

Release 1.4 mends release 1.3's handling of a mode change under traffic,
which could overflow the receive FIFO or run the transmit FIFO empty at a
change to VDSL2, and lays the design out anew with the flow.

Causes
------

A bench that changes the mode 60 times each way at drawn phases of
``mode_adsl`` against ``afe_clk``, with ``rxs_ready`` high and the IFFT always
offering, failed in both FIFO settings on release 1.3 (``make mode-change-bad``
below). Probes of each failing change found two faults.

**Sample edges lost while the core clock stops.** Each converter FIFO counted
the sample clock's edges in the core through a toggle and a two-flop
synchronizer, one receive turn or one transmit pull credit per change of the
toggle. In a change to ADSL2+ the core mux stops the core clock for up to
62.9 ns while the sample mux still runs on ``afe_clk`` (56.6 ns), so two
sample edges can fall between two core edges, and the toggle is back where it
was. Both turns and both credits are lost, which leaves the receive FIFO two
entries fuller and the transmit FIFO two entries emptier for good. A copy of
the clock-switch bench that counted sample edges against turns saw the
difference step from 3 to 10 over 80 changes, and the receive writer's fill
climb from 7 to 13 in the minimum-latency setting, until a change to VDSL2,
where the hold leaves the least room, overflowed the receive FIFO or emptied
the transmit FIFO. The traces that first showed the fault (a receive fill of
10 at the core's last take before the hold, 6 transmit entries) were drifted
states of this kind.

**The hold in the minimum-latency setting.** With the edge count mended, the
bench started in the minimum-latency setting (``CONTROL`` written before
``afe_rst_n`` is released, so the FIFOs start at level 2) still emptied the
transmit FIFO at the first change to VDSL2 in every seed. The IFFT is held
from the hold until eight new-clock cycles after ``mode_ack``, while the
reader already takes entries on ``afe_clk``. After a start in ADSL2+ the
reader sees 4 entries at a turn, and the change costs it 4 to 5. The transmit
resampler also held its output with the streams, so the samples it had in
flight reached the FIFO only after the release.

The mend
--------

- ``converter_fifo.sv``: each FIFO counts its sample-clock edges in a two-bit
  Gray code, which enters the core through two synchronizer bits, and the core
  takes the count's step as the number of turns, up to three between core
  edges. The receive reader keeps a second turn in ``pending_q`` and serves
  it in the next cycle; the transmit pull credits add both (5eeefd3).
- ``mode_switch.sv`` gets a ``PREPARE`` state between ``RUN`` and ``HOLD``,
  which raises ``top_up`` until the transmit FIFO reports ``topped_up``, or
  for at most 16 old-clock cycles. The transmit FIFO then adds a pull credit
  in each cycle in which its promised fill (entries as its writer sees them,
  pulls in the resampler and credits) is below 14, counts these pulls in
  ``debt_q`` and pays them back out of later turns, so it returns to its
  steady fill after the change (74f9459).
- ``farrow.sv`` gets ``HOLD_OUTPUT``, which the transmit resampler sets to 0:
  its output feeds the FIFO, not a port, and keeps writing it during the
  hold. ``ifft_ready`` is still held (74f9459).

A withdrawn request still passes through the hold and back to ``RUN``, as the
locked bench's ``mode_change`` run expects (``fft_ready`` low for 4 cycles).
The new logic keeps the old if-chain form for the pull credits and pending
turns, so that the four-state run, in which the sample side is unknown until
its clock starts, leaves them as they were; a first version written as sums
made ``ifft_ready`` unknown at 707 ns there.

Tests
-----

``tb/mode_change_tb.sv`` is a bench of its own beside the locked clock-switch
bench. It writes the FIFO setting before the sample reset ends, changes the
mode 60 times each way (alternately, after a drawn settling time and at a
drawn offset inside four ``afe_clk`` periods, ``afe_clk`` 500 ppm slow), and
follows every converter sample into and out of the receive FIFO and the
resampler, every resampled IFFT sample through the transmit FIFO to the
converter, the five streams on both sides, and ``ERRORS`` bits 3:0 after each
change. ``make mode-change`` runs elastic and minimum latency with seeds 1 and
2; ``make mode-change-bad`` runs the same on rtl/ with
``tests/cases/mode_change/release_1_3.patch`` (the mend reversed).

=============================== ============================================ =============================================
Run                             Release 1.3's handling                        Release 1.4
=============================== ============================================ =============================================
elastic, seed 1                 fails at changes 19, 27, 31, 37, 55, 91, 93  passes; receive writer at most 14 of 16,
                                and 95 to VDSL2 (receive overflow, 31 and    transmit reader at least 5
                                93 also with a transmit miss)
elastic, seed 2                 fails at changes 93, 101, 113 and 115        passes; 14 and 5
                                (113 also with a transmit miss)
minimum latency, seed 1         fails from change 1 (transmit miss), 10      passes; receive writer at most 8, transmit
                                changes in all                               reader at least 3
minimum latency, seed 2         fails from change 1, 6 changes in all        passes; 8 and 3
=============================== ============================================ =============================================

Typical lines on release 1.3's handling::

    change 19 to VDSL2 at 1603869.582 ns: afe_clk phase 0.546 (30.93 ns), divider phase 3, mode_ack after 760.6 ns, receive fill up to 16 of 16, transmit fill down to 2, ERRORS 0x11, 3 failures (receive FIFO, ERRORS)
    change 1 to VDSL2 at 486419.577 ns: afe_clk phase 0.765 (43.33 ns), divider phase 2, mode_ack after 584.2 ns, receive fill up to 7 of 16, transmit fill down to 0, ERRORS 0x18, 5 failures (transmit FIFO, converter DAC, ERRORS)

With the edge count alone (5eeefd3), both elastic runs passed and both
minimum-latency runs still failed at change 1. Beyond ``make mode-change``,
the built bench ran seeds 3 to 8 in each setting with 100 changes each way on
the mended RTL (2,400 changes): every run passed, with the same margins
(receive writer at most 14 and 8, transmit reader at least 5 and 3).

The locked benches pass unchanged (``make checks``: clock switch 18 of 18,
FIFO latency 12 of 12 with unchanged figures, four-state 4 of 4, the bench's
runs with the clock-gating assertions 11 of 11, reset crossing 11 of 11).

The layout
----------

The flow lays out the mended RTL with release 1.3's floorplan, scripts and
settings. Synthesis gives 35,997 cells (36,234 in release 1.3), so the outline
that the floorplan derives from the cell area is 2,774.26 µm by 1,865.92 µm,
670 µm² smaller than release 1.3's. The layout routed with no router marker,
and the final stage's limit loop mended its 59 pins at the first round. The
layout is the same at 4 and at 8 threads (the final DEF's SHA-256 begins
``ae0c111f`` in both). Before the whole sign-off, its ``sdc``,
``constrained``, ``exceptions``, ``crossings``, ``structure``, ``slack`` and
``electrical`` checks passed on it (8 minutes), and the sign-off's
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` passed on the
RTL.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` at 88941db, in a clean clone
with an empty build folder beside a CI run, took 96 minutes and gave SIGNOFF
PASS with 30 checks passed (``frozen``, ``levels``, ``faults`` and ``record``
not applicable)::

    PASS  rebuilt      10 of 10 items passed
    PASS  lock         3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        72 of 72 items passed
    PASS  clocks       30 of 30 items passed
    PASS  drc          3 of 3 items passed, 2436 s
    SIGNOFF PASS grenfell_cdr: 30 passed; not applicable: frozen, levels, faults, record

Three own checks failed in that run, each on a listing that the mend had
moved and not on the design; 58e779f mends them:

- ``rtl-checks``: the locked bench's ``mode_change_write`` stops its pass in
  ``RUN`` cycle 329, where the listing named 328, since the top-up takes a
  cycle before the hold. Both listings now name 329; 14 of 14 as listed.
- ``reset-structure-release-1.2`` and the reset tests' bad inputs in
  ``checks-selftest``: tests/cases/reset/reset_release_1_2.patch failed on 2
  of its 6 hunks in converter_fifo.sv. It now carries release 1.2's wiring
  onto release 1.4's FIFOs, and the check finds 93 groups on it (73 on
  release 1.3's RTL), the new ones through ``topped_up`` into
  ``u_mode_switch`` and through the edge count into ``read_data_q``.

Every other own check passed, each self-test on its bad inputs among them.

================================ ============================== ==============================
Figure                           Release 1.3 (7ddb3e2)          Release 1.4 (88941db)
================================ ============================== ==============================
Setup at ss, vdsl / adsl / shift +0.614 / +4.344 / +4.344 ns    +0.775 / +6.097 / +5.054 ns
Setup, vdsl at tt / ff           +3.687 / +4.423 ns             +3.586 / +4.460 ns
Hold at ss / tt / ff             +0.655 / +0.287 / +0.143 ns    +0.494 / +0.231 / +0.122 ns
Power, workload at tt (est.)     49.42 mW                       49.43 mW
IR drop (est.)                   0.050% (0.90 mV)               0.049% (0.89 mV)
Cells synthesized / placed       36,234 / 43,227                35,997 / 43,131
Registers                        7,012                          7,027
Utilization                      51.1%                          51.1%
Die                              5,177,217 µm²                  5,176,547 µm²
Wire                             3.233 m, 388,149 vias          3.245 m, 385,995 vias
Coverage, lines / branches       98.51% / 97.57%                98.53% / 97.46%
Mutants, all / control           29 of 30 / 17 of 20            29 of 30 / 18 of 20
Insertion, latest at ss          3.252 ns                       3.336 ns
Skew, core / sample / aclk, ss   0.450 / 0.357 / 0.259 ns       0.564 / 0.453 / 0.191 ns
Clock-gate enable setup at ss    +1.771 / +8.276 / +23.396 ns   +1.319 / +7.823 / +24.130 ns
Scan                             6,998 registers on 8 chains    7,013 registers on 8 chains
``adc_data`` capacitance         4.24 to 4.44 fF                4.3 to 4.4 fF, 16 of 16 pins
================================ ============================== ==============================

The core clock's skew is 36 ps inside its 0.6 ns limit at ss, against 150 ps
in release 1.3; the clock tree record lists every domain. Own checks in the
same run: ``make checks`` with the mode-change runs 4 of 4, review cases 9 of
9, scan shift through every chain 10 of 10, and on the routed netlist 10 of
10 at ss, tt and ff, clock switch on the routed netlist 21 of 21 at each
corner, port buffers all within
20 µm, the power runs (load 47.12, stream 74.80, ADSL2+ 45.06 mW, estimates)
and the stopped pass (41.56 mW in its window, no twiddle stage gate toggling).
The survivors of the mutant draw are 31, 98 and 108, release 1.3's 32, 101
and 110 (runs/bench-mutants.rst).

Release run
-----------

``make signoff SIGNOFF_FLAGS="-j 8 --release"`` in a shallow clone of 7340d7c
with an empty build folder and an empty HOME took 96 minutes and ended with
exit status 0. It gave SIGNOFF PASS with 31 checks passed, ``lock`` 3 of 3 and
``record`` 19 of 19 among them::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS grenfell_cdr: 31 passed; not applicable: frozen, levels, faults

136 of its 137 report figures equal the record run's (the one that differs is
the simulator's wall time, 16.3 against 11.1 s), and the final DEF, database
and synthesized netlist have the record run's SHA-256 (``ae0c111f…``,
``fd962f91…``, ``a02e22b6…``). Every own check passed, among them the three
that failed in the record run, and git status was clean afterwards.

Not checked
-----------

- The mode-change bench is a zero-delay RTL simulation over drawn phases,
  not a proof, and was not run on the routed netlist; the locked clock-switch
  bench runs there.
- Release 1.2's ECO-only checks run at commit 1ab4154 and were not run here.
- Survivor 18's proof of release 1.1's draw was not run again.
