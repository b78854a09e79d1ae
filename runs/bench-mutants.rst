Bench and mutants
=================

``signoff run signoff/grenfell_cdr.toml --only lock,design,bench,mutants`` at
commit 2163eea. The bench's ten runs pass in Verilator (34 s for all of them),
and the mutants check passes its bars.

Figures::

    bench_tones_per_kcycle=1000 bench_eq_latency_cycles=8
    bench_slip_cycles_vdsl=2599 bench_slip_cycles_adsl=2599

Before this run the bench had found five design faults, fixed in commits
7b97c73 and 2163eea: the register-bus ready outputs stayed high during the
bus reset, so the first read after it was taken and never answered; a sample
reset cleared both resampler histories; and the receive stream held a sample
across an NCO write when it waited for the FIFO to restart. Two expectations
of the bench were aligned with the interface as settled (a bank is held only
from its paired receive symbol's first bin, and ``mode_ack`` follows the mode
within 12 cycles of a core reset's release).

Mutant survivors
----------------

Of the 30 mutants drawn over all modules 4 survived, and of the 20 in control
logic 6 survived; the bars are 26 of 30 and 14 of 20. The survivors::

    rtl/grenfell_cdr.sv:1398  bus clock-gate enable term !bus_rst_sync_n stuck at 1
    rtl/tx_reference.sv:126   stale bank not cleared (complete_q stuck at 1)
    rtl/reset_sync.sv:31      test_mode bypass of u_afe_div_reset inverted
    rtl/irq.sv:20             irq clock-gate enable term stuck at 0
    rtl/sync_bit.sv:13        u_tx_fifo.u_edge_sync.stage1_q inverted
    rtl/register_file.sv:463  commanded slip meeting an NCO borrow in one cycle
    rtl/grenfell_cdr.sv:1383  transmit clock-gate enable term stuck at 1
    rtl/tx_reference.sv:63    pairing of receive symbols before the offset
    rtl/tx_reference.sv:74    stale-bank distance sign stuck at 0
    rtl/rotation_engine.sv:222 remaining_q without reset

Each survivor is a weakness of the bench and is listed as open until a test
catches it.

Better tests, commit 91c1cc2
----------------------------

Checks added to the errors and access runs (receive symbol 0 without a
transmit symbol, irq across a core reset, a stale bank paired again after the
offset is raised, a SLIP write meeting an NCO borrow, a bus reset dropping a
coefficient read that waits for a pass) catch five of the survivors. The
mutants check then gave 28 of 30 over all modules and 16 of 20 in control
logic. The draw after the sample mux change of commit e005bd6 added one
survivor (``u_smp_mux.g_look_ahead.settle0_q`` without reset).

Judged unobservable in functional mode, with the reason:

- ``rotation_engine.sv:222``, ``remaining_q`` without reset: it is read only
  while its slot is open, and every slot opens by loading 2,560.
- ``sync_bit.sv:13``, the transmit FIFO's edge synchronizer inverted: it adds
  one turn in the second core cycle after the FIFO reset, while the reader has
  not started and ignores it.
- ``grenfell_cdr.sv``, the transmit clock-gate term ``!stream_live_q``: the
  transmit resampler behind it is reset asynchronously and has nothing in
  flight at the edges that the mutant drops.
- ``reset_sync.sv:31``, the test_mode bypass of ``u_afe_div_reset``: only
  visible with ``test_mode`` high, which no run sets.

Still a weakness of the bench: ``tx_reference.sv:74`` (the stale-bank
distance), which shows only when the offset is raised onto a complete bank.

Bench for the RTL freeze, commits f7839d9 and b1a4162
------------------------------------------------------

The bench gained checks for byte strobes, reference reads during a fill, a
slip in a pass's drain window, the resampler's output limits, the test-mode
reset bypass, a withdrawn mode request, stale banks, and a register-bus reset
swept across every coefficient access type. The sweep found the one design
fault of this round (BVALID or RVALID for one cycle after ``aresetn`` fell,
fixed in eca89b3) and fails with 72 failures on the slave before that fix.
With ``--only lock,design,bench,coverage,mutants``: coverage 99.75% of lines
and 99.82% of branches, mutants 28 of 30 and 17 of 20, bench 31 s for the ten
runs on a lightly loaded machine (37.6 s under a load of ten).

The stale-bank test now catches ``tx_reference.sv:74``. The survivors::

    15   rtl/reset_sync.sv:31           test_mode bypass of u_afe_div_reset inverted
    16   rtl/clk_glitch_free_mux.sv:50  settle0_q never reset
    93   rtl/sync_bit.sv:13             u_tx_fifo.u_edge_sync.stage1_q inverted
    98   rtl/grenfell_cdr.sv:1394       stream_live_q stuck at 1 in the transmit clock enable
    111  rtl/rotation_engine.sv:222     remaining_q never reset

Numbers 15, 93, 98 and 111 are judged unobservable in functional mode, for
the reasons above. Number 16, the sample mux's look-ahead register without
reset, is still a weakness of the bench: no run yet shows it.

Survivors of the draw at commit 4272673
---------------------------------------

``signoff run signoff/grenfell_cdr.toml --only mutants -j 4 --out build/so_mut1``
left seven survivors. Three are now caught by new checks, and the other four
have equivalence runs.

=====  ==================================================  =====================================
Draw   Mutant                                              Answer
=====  ==================================================  =====================================
17     ``reset_sync.sv:31``, test-mode bypass inverted     caught by the resets run
18     ``clk_glitch_free_mux.sv:50``, ``settle0_q``        caught by the errors and resets runs
       never reset
34     rotation engine's last queue place, bit 0 of the    caught by the slip_adsl run
       multiple stuck at 1
32     ``coef_bank.sv:66``, FEQ bank 3 writing the pass's  proved equivalent since 121a261
       data for every port 0 write
94     ``sync_bit.sv:13``, the transmit FIFO's edge        proved equivalent
       synchronizer inverted
101    ``grenfell_cdr.sv:1536``, transmit clock enable     proved equivalent after a core reset
       without ``!stream_live_q``
109    ``rotation_engine.sv:169``, pass multiple taken in  proved equivalent
       IDLE instead of WAIT
=====  ==================================================  =====================================

Number 17 names ``u_afe_div_reset``, but the mux that it inverts is the one
that resets ``dac_data`` (the two synchronizers share the port's name in the
netlist). In test mode with ``afe_rst_n`` high it clears ``dac_data`` at every
edge. The resets run now raises ``test_mode`` in a low phase of ``afe_clk``
with the transmit stream running, gives ``scan_clk`` one rising edge, and
expects ``dac_data`` to hold the last transmit sample or to take the next one,
since the synchronizers are bypassed and the sample domain is not in reset.
One edge is no clock period, and the bench check still reports that no run
toggles ``scan_clk``.

Number 18 keeps announcing a sample edge for one more ``afe_clk`` cycle when
``afe_rst_n`` falls in a low phase of ``afe_clk``. Every run now checks that
``dac_strobe`` is low in each ``afe_clk`` cycle that starts after ``afe_rst_n``
fell, until the release, because the sample clock stops as the reset asserts.
The resets run's sample reset asserts in a low phase.

Number 34 changes only an entry that enters the fourth place of the pass queue
with an even multiple. The ADSL2+ held-queue case now queues steps with the
natural one and the realignments after them, so that the entry in the last
place moves by 2 and its pass is checked tone by tone.

Each new check was seen to fail on a fault plusarg and on its mutant:

====================  ===========  ==========================================================
Plusarg               Run          First failure
====================  ===========  ==========================================================
``strobe_in_reset``   resets       ``dac_strobe 0 in an afe_clk cycle that starts 15.2 ns after afe_rst_n fell``
``test_mode_launch``  resets       ``dac_data 0xde52 after a scan_clk edge in test mode with afe_rst_n high``
``last_place``        slip_adsl    ``receive symbol 23 tone 1: eq_data 0x97648000, expected 0x96568000``
====================  ===========  ==========================================================

Equivalence runs
~~~~~~~~~~~~~~~~

The equivalence checker pairs registers or finds relations between them. On
number 109, at the level of the rotation engine, it ended after 6 minutes
without an answer (no relation between the registers was found, because
``pass_multiple_q`` differs from the source's in states that the mutant
reaches). These mutants leave registers that differ from the source's in such
states, so the question is one of reachability, and the runs use SymbiYosys
with ABC's PDR instead, or k-induction where noted. ``python3
scripts/mutant_proofs.py`` writes each mutant as a copy of its module with one
change, builds the miter of ``scripts/mutant_proofs/``, and runs it. Every
register starts at zero and every input is free at every step, clocks and
resets included, as in the sign-off's mutant proofs. A run named ``bad_*``
carries a change that a port does show and must end in a counterexample.

The table gives one call of the script at commit df67ce7, whose RTL is that
of 121a261. The runs went in sequence, 8.5 minutes in all, at a load of
about 8. The rows of survivor 101 are from a later call of its seven runs on
the same RTL, 53 s in sequence at a load of about 5. One call of all thirteen
runs at commit c09bbce then gave every listed verdict in 7 minutes 4 seconds
at a load of about 3.

==========================  ========  ==============  ======  ==========================================
Run                         Survivor  Verdict         Time    Miter
==========================  ========  ==============  ======  ==========================================
``fifo_edge_sync``          94        proved          338 s   both FIFOs, all ports compared
``bad_fifo_edge_sync``      94        counterexample    3 s   start level 9 in the mutant
``pass_multiple``           109       proved            3 s   mutant's register beside the source's
``bad_pass_multiple``       109       counterexample    2 s   register loaded from the second place
``bus_write_data``          32        proved          126 s   register file, rotation engine, two banks,
                                                              a mode change may stop a running pass
``bad_bus_write_data``      32        counterexample    6 s   port 0 address always the pass's
``transmit_clock``          101       proved           11 s   the top with the mutant's resampler beside
                                                              its own, result word cut, core reset
                                                              first, induction of 24 steps
``bad_transmit_clock``      101       counterexample   14 s   the second gate closed at the eighth edge
                                                              after a sample (``tx_hold_q > 1``)
``transmit_clock_unreset``  101       counterexample   14 s   no core reset first, PDR
``transmit_gate``           101       proved            2 s   the resampler beside a copy behind a gate
                                                              forced open as the mutant's, core reset
                                                              first, induction of 24 steps
``bad_transmit_gate``       101       counterexample    3 s   the gate forced open for seven edges after
                                                              a take, not eight
``transmit_word``           101       proved            4 s   two resamplers with one history and free
                                                              registers, one take, products in both
``bad_transmit_word``       101       counterexample    5 s   both take the first step's mu one stage
                                                              late
==========================  ========  ==============  ======  ==========================================

Number 94 adds one turn in the first core cycle after the FIFO's core-side
reset, and that turn is ignored because the transmit FIFO cannot have
started by then. Number 109 loads the head's multiple in IDLE, and the head
does not change between IDLE and the end of WAIT, where the source loads it.
The pass multiple is read only in RUN and DRAIN, so the run keeps the
mutant's register beside the source's and proves that the two agree there.
In the runs of number 32 the rotation engine's twiddles and products are cut
points, so its results are free words. The runs of number 109 have no cut
points, because no assertion there reads the datapath and ``prep`` removes it
whole. Every run checks that each net it cuts is still present after
``prep`` and ends in an error otherwise. With the four cuts that the runs of
number 109 used to name, ``pass_multiple`` ends in that error (``selection
contains 0 elements``), so those cuts had never applied and the proof's time
is unchanged.

Number 32 is equivalent. Every FEQ word that the register bus writes is
turned by the rotation engine, and the bank writes it while it is still the
engine's last result, which is the pass's write data that the mutant takes.
The run leaves the mode change free, so a change may stop a running pass at
any cycle. Before 121a261 such a stop left up to 17 of the pass's operations
in the engine's pipeline, and a bus word turned right after it took one of
their results, so the source and the mutant stored different wrong words
(a counterexample in 13 s, and a design fault that the bench run
``mode_change_write`` then showed). The stop now clears the pipeline's valid
bits, the port 1 read select and the port 0 write request. The earlier run
that kept mode changes away from an active pass is covered by this one and
was dropped. A scratch run of the same miter on the rotation engine before
121a261 ends in a counterexample in 29 s, at the check of ``sram_din0``.

Number 101 is equivalent after a core reset. ``stream_live_q`` is cleared by
``fifo_core_rst_n``, which asserts with ``core_rst_n`` or with ``afe_rst_n``
alone and is released through its synchronizer once both are high. The
register sets again at the next core edge. A mode change leaves it alone.
While it is low the source clocks the transmit resampler at every core edge,
and the mutant only at the edges that its other terms enable: an accepted
sample, the eight edges after one, a valid output and a change of
``stream_hold``. During a core reset the resampler, ``tx_hold_q`` and
``stream_hold_q`` are held in reset by ``core_rst_n_int``, and no register of
the group has a synchronous reset. During a sample reset alone the FIFO's pull
is low, so nothing is accepted, and the samples in flight drain on the hold
and valid terms in both designs. At an edge that only the source clocks, no
sample is taken and none has been taken in the eight edges before, the output
register is empty or held by ``stream_hold``, and ``stream_hold`` is the value
of the last clocked edge. ``in_ready`` and ``out_valid`` then already hold
what the edge would load. Only the datapath registers, which have neither
reset nor enable, change, and every sample rewrites them before it reads them.
After a core reset ``in_ready`` rises at the edge where ``stream_hold`` falls,
and the mutant clocks that edge because ``stream_hold_q`` resets to 1. After
the first core reset, no sequence of resets, mode changes or test-mode
settings gives a port a different value.

The runs read the whole top from the files of ``design.json``. The script finds the source's ``tx_enable`` assignment, the
gate ``u_gate_tx`` and the resampler ``u_tx_farrow`` in
``rtl/grenfell_cdr.sv`` and adds a second gate and resampler beside them. The
second gate is enabled by the same expression with ``!stream_live_q ||``
removed. Both resamplers read the source's nets, as the mutant's own would
while their outputs agree. The core clock, ``core_rst_n_int``,
``fifo_core_rst_n``, ``stream_hold``, ``tx_pull``, ``tx_skip`` and
``tx_extra`` are cut to free values at every step, and ``ifft_valid``,
``ifft_data`` and ``scan_en`` are free ports, so every order of the resets,
the test-mode bypass, mode changes and FIFO states is covered. A copy of
``rtl/farrow.sv`` takes the result word ``push_data`` from a port of the top
that both resamplers share, which removes the taps and products. The runs
assert that the two resamplers agree on ``in_ready``, on ``out_valid``, on
``out_data`` while it is valid, on the valid pipeline and on the input
history. They also assert that the mutant's gate is open (or ``scan_en`` high)
at every edge where the source's pipeline holds or takes a sample. The
induction adds the relations between the registers that make the checks
inductive, each of them asserted, and a clock that toggles at every solver
step. PDR on the same miter without them had not ended after 30 minutes.

The shared result word stands for both copies' own results, and two runs on
``rtl/farrow.sv`` now prove it. In ``transmit_gate`` the resampler is clocked
at every core edge, beside a copy behind a latch gate like the top's cell.
The gate's enable is a free input that is forced high at a take and at the
eight edges after it, at a valid output and at a change of ``stream_hold``,
as the mutant's enable is, and free at every other edge. From a core reset, an
induction of 24 steps proves that the two copies agree on ``in_ready``,
``out_valid``, the valid pipeline and the history at every step, and that the
gate is forced open at every take and while any sample is in flight. The run
does not compare the datapath.

``transmit_word`` holds two copies that are clocked at every edge and fed the
same inputs. The second copy reads the first copy's history register in place
of its own, and every other register of both starts free, the mu pipeline,
partial sums, sub-filter values, carry-save pairs and accumulators included.
Both take a sample at the first edge, and after the eighth edge both push it
with the same word. All the products are kept in both copies. The one check
falls after the eighth edge and the start is free, so the ten steps of the run
cover every trace and the run is a proof, not a bounded search.
``bad_transmit_word`` gives both copies the first Horner step's mu from
``mu_q[3]``, which holds the mu of the edge before the take, and fails the
word check at step 8. ``bad_transmit_gate`` fails the open-gate check at step
20, and a scratch run of it without that check failed at the valid pipeline
check at step 22. A joined net that does not exist ends in an error, as a
missing cut does.

How the runs fit together is still argued and not run. A sample that the
source's resampler pushes was taken by both resamplers at the same edge with
equal histories, and the mutant's gate was open at each edge up to its push
(``transmit_gate`` on the resampler, ``transmit_clock`` on the top). So was
the source's gate, whose enable holds every term of the mutant's. Over those
edges both resamplers run as if clocked at every edge, from states whose
histories are equal, which is the start of ``transmit_word``. The enable in ``transmit_gate`` is written in the miter
after the top's expression, where ``transmit_clock`` takes it from the source
(see Copies of the top's logic below).

The miter first planned for this step, the gated copy against the clocked one
with a history of its own and the word checked at every push, did not finish
at full width. With the stage relations asserted (partial sums, sub-filter
values and their delay lines, mu pipeline, carry-save pairs and accumulators,
each while the valid bit of its stage is set), its base case passed at once,
and the induction ran out its 30 minutes at 4 steps and its 15 minutes at 2
steps with yices. At 2 steps with z3, and with PDR, it had not ended after 9
minutes. Without the stage relations an induction of 20 steps ran out its 15
minutes. The control relations alone prove in about 1 s, while those and the
relations of the mu pipeline and the partial sums kept a 2-step induction busy
for its whole 400 s. The stage registers of the two copies agree only while a
sample is in flight, so each relation holds under a condition. The solver then
has two separate copies of every adder and carry-save tree, with inputs that
are equal only under that condition, and must prove them equal bit by bit. It
merges the copies only when their inputs are one and the same term, which
``transmit_word`` gets from its one history register and a clock that reaches
both copies at every edge. The same run with two history registers, assumed
equal at the take, ran out its 10 minutes at the word check.

The one assumption is a core reset before the first core clock edge. The
interface gives register values only after ``core_rst_n`` (Interface,
Registers), and without that reset the ports do differ
(``transmit_clock_unreset``). The toggling clock lets an input change once in
each half period. That is enough for the gate's latch, which takes the enable
at the end of the low phase, and for the asynchronous resets. A scratch run
without the ``stream_hold_changed`` term in the second gate failed at the
``in_ready`` check in step 4.

The earlier miter of this survivor copied the top's enable logic by hand and
kept the products in both copies. PDR ran 34 minutes, and an induction of 30
steps ran 25 minutes with z3 and more than 10 with yices, without an answer.

Copies of the top's logic
~~~~~~~~~~~~~~~~~~~~~~~~~

Two harnesses of survivor 101 write parts of the top's transmit clock logic by
hand, so they can drift from the RTL. ``transmit_gate`` reads only
``rtl/farrow.sv`` and its coefficient package. Its latch gate, the take, the
hold count, the ``stream_hold`` register and the forced-open enable are
written after ``rtl/grenfell_cdr.sv`` and ``rtl/clk_gate.sv``, so a change to
the top's ``tx_enable`` or ``tx_hold_q`` would leave it proving a gate that the
top no longer has, and it would still pass. ``transmit_clock`` takes the
enable, the gate and the resampler from the source's text, but its model of
the gate cell is written in the harness and its induction relations restate
the hold count and the ``stream_hold`` register.

Each of these copies now quotes, beside it, the RTL lines that it copies
(comment lines that begin with ``//|``, under a comment that names the rtl/
file). Before the solver starts, the script checks that every quoted block of
the run's harness and generated mutants still stands in the named file as
consecutive lines, with whitespace normalized. Where one does not, the run
fails with the block that is missing and the solver is not run. The bad twins
fail too, although they list FAIL, since a stale harness says nothing about
them either. A job that can't be written (a term of ``tx_enable`` that the
mutant removes and no longer finds, say) now fails its own run instead of
stopping the script. The mutant's enable is written on one line before its
changes, so a reflowed ``tx_enable`` still gives the same mutant.

The check catches any change to the quoted lines: the enable's terms, the
hold count's load and decrement, the ``stream_hold`` register's reset and
update, the take, the gate's hookup and the constant inputs of the transmit
resampler. It does not catch a semantic change elsewhere that feeds the copied
logic, such as a new meaning of ``tx_in_valid``, ``tx_fifo_valid``,
``stream_hold`` or ``core_rst_n_int`` upstream, nor a copy of the quoted lines
left in the file while the logic itself moves, nor a change to the gate cell's
own function, whose model follows the cell and not the RTL. The datapath of
``transmit_gate`` and ``transmit_word`` is read from ``rtl/farrow.sv`` and
needs no quote.

The check was seen to fail on edited copies of rtl/ read through
``MUTANT_PROOFS_RTL``, with rtl/ itself unchanged, at commit c6d86f3:

=======================================  ============================  ===========================
Edit in the copy of rtl/                 Runs                          Result
=======================================  ============================  ===========================
``(tx_hold_q > 5'd1)`` in ``tx_enable``  ``transmit_gate``, bad twin   FAIL, solver not run, 0.2 s
``tx_hold_q <= 5'(FARROW_HOLD - 1)``     ``transmit_clock``,           FAIL, solver not run, 0.3 s
                                         ``transmit_gate`` and
                                         their bad twins
``.SCE (1'b0)`` in ``clk_gate``          ``transmit_clock_unreset``    FAIL, solver not run
                                         ``transmit_gate``             PASS, listed PASS, 2 s (its
                                                                       quote stops at ``GATE``)
``tx_enable`` broken over two lines      ``transmit_gate``,            listed verdicts (2, 11 and
with extra spaces                        ``transmit_clock``, bad twin  13 s)
=======================================  ============================  ===========================

::

   transmit_gate (survivor 101): FAIL, solver not run, listed PASS: transmit_gate.sv:123: rtl/grenfell_cdr.sv no longer holds 'assign tx_enable = !stream_live_q || tx_accept || (tx_hold_q != '0) || tx_fifo_valid || stream_hold_changed;'
   transmit_clock (survivor 101): FAIL, solver not run, listed PASS: grenfell_cdr_shadow.sv:1617: rtl/grenfell_cdr.sv no longer holds 'if (tx_accept) begin tx_hold_q <= 5'(FARROW_HOLD); end else if (tx_hold_q != '0) begin tx_hold_q <= tx_hold_q - 5'd1; end'

Before the mutant's enable was written on one line, the reflowed copy failed
``transmit_clock`` with ``job not written: '!stream_live_q || ' not found once
in the transmit clock enable``.

On the repository's rtl/ every quote holds. One call of all thirteen runs at
commit c6d86f3 gave every listed verdict in 8 minutes 43 seconds, in sequence
at a load of 4 to 9 (``fifo_edge_sync`` 332 s, ``bus_write_data`` 113 s). The
runs that carry quotes:

==========================  ==============  ======  ================================
Run                         Verdict         Time    Quoted blocks
==========================  ==============  ======  ================================
``transmit_clock``          proved          12 s    gate cell, hold count,
                                                    ``stream_hold`` register
``bad_transmit_clock``      counterexample  17 s    as ``transmit_clock``, fails the
                                                    open-gate check at step 20
``transmit_clock_unreset``  counterexample  13 s    gate cell
``transmit_gate``           proved           2 s    13 blocks: gate, resampler
                                                    hookup, take, hold count,
                                                    ``stream_hold`` register, enable
``bad_transmit_gate``       counterexample   3 s    as ``transmit_gate``, fails at
                                                    step 20 as before
==========================  ==============  ======  ================================


Bench time
----------

The bench's runs took 26.9 s in sequence at a load of 8 to 13, and the
sign-off's ``rtl_simulation_s`` read 38.5 and 44.5 s under heavy load. The
simulated time of each run and its largest phases, before this work:

==================  =========  =======================================================
Run                 Simulated  Largest phases
==================  =========  =======================================================
workload            987 µs     FEQ and echo tables 901 µs, the three symbols 79 µs
adsl_reference      1,041 µs   ADSL2+ tables 721 µs, line order and late mapper 163 µs
slip_vdsl           1,000 µs   plan of 23 framed symbols 877 µs
slip_adsl           2,256 µs   plan 1,305 µs, held queue about 500 µs, drain 188 µs
slip_stream         806 µs     M of 2 238 µs, passes against the bus 460 µs
resets              351 µs     tables of tones 0 to 255 180 µs
errors              151 µs     FIFO episodes and stale banks
access              346 µs     register-bus reset sweep 184 µs, tables 91 µs
converter_adsl      339 µs     moving delay 184 µs
mode_change         164 µs     FEQ tones 0 to 255 90 µs
==================  =========  =======================================================

Apart from a few words, every run loads only the coefficients of the tones
that it sends, and none loads a table twice. The whole tables feed full
symbols of the model's vectors, so the loads stay. The time was not spent in
the design, though. In a profile of slip_adsl the simulator spent 40% resuming
processes and moving them between its queues and a quarter evaluating
triggers, against about a tenth in the design's logic. Every inlined call of
the bench's bus waits had a trigger of its own, 374 of the model's 398, and
all of them were evaluated at every simulated time step. The waits now go
through one event per channel (commit 4736401), and the ten logs are the same
to the last line.

The slip runs no longer wait a pass's length (2,700 core cycles) after the
drain before their end checks, and the held-queue case starts once at most
two entries are queued. slip_adsl now simulates 2,200 µs, with the new case
for number 34 included.

Seconds of each run, in sequence on the same machine (binaries of commit
4272673 and of this work, built as the bench check builds them):

==================  ============  ============  ============  ============
Run                 Before        After         Before        After
==================  ============  ============  ============  ============
Load                3.9 to 6.5    3.9 to 6.2    3.9 to 6.0    4.0 to 6.0
workload            3.51          1.41          5.02          0.68
adsl_reference      3.71          1.32          3.85          0.57
slip_vdsl           3.94          1.81          4.02          1.48
slip_adsl           6.62          2.32          7.75          1.33
slip_stream         5.18          1.08          2.89          0.69
resets              1.92          0.30          1.13          0.44
errors              0.70          0.14          0.54          0.23
access              1.29          0.33          1.11          0.50
converter_adsl      1.19          0.30          0.86          0.36
mode_change         0.55          0.17          0.54          0.27
Total               28.6          9.2           27.7          6.5
==================  ============  ============  ============  ============

``make bench`` (run on two cores beside a proof job) passes lock, design,
bench, coverage and mutants. ``rtl_simulation_s`` reads 9.5 s, coverage is
98.47% of lines and 97.54% of branches as before, and the mutants check gives
29 of 30 over all modules and 17 of 20 in control logic. The figures are
unchanged (``bench_tones_per_kcycle=1000 bench_eq_latency_cycles=8
bench_slip_cycles_vdsl=2582 bench_slip_cycles_adsl=2582``).

Draw at the clock-gating RTL, commit 2a3facc
--------------------------------------------

``signoff run signoff/grenfell_cdr.toml --only lock,design,bench,mutants
--out build/so_mut`` at commit 2a3facc, whose RTL has the clock gates that
follow the data. The bench passes (18 of 18 items, 94 s) and the mutants check
passes with 28 of 30 over all modules and 17 of 20 in control logic (226 s).
The check set mutants 3 and 28 aside by its rule and drew others, and its own
proofs found 7, 31 and 93 equivalent. The survivors:

=====  ==================================================  =====================================
Draw   Mutant                                              Answer
=====  ==================================================  =====================================
18     ``clk_gate.sv:8``, test enable of                   proved at the rotation engine, joined
       ``u_gate_rot_twiddle7`` inverted (new)              to the top by argument
32     ``coef_bank.sv:66``, FEQ bank 3 writing the pass's  proved with ``scan_en`` low only
       data for every port 0 write
94     ``sync_bit.sv:13``, the transmit FIFO's edge        proved equivalent
       synchronizer inverted
101    ``grenfell_cdr.sv:1774``, transmit clock enable     proved equivalent after a core reset
       without ``!stream_live_q``
109    ``rotation_engine.sv:189``, pass multiple taken in  proved equivalent
       IDLE instead of WAIT
=====  ==================================================  =====================================

Before this work, a call of the script at 2a3facc gave the listed verdicts for
numbers 94 and 109. ``bus_write_data`` ended in a counterexample (16 s), the
three ``transmit_clock`` runs in an error (``Found multiple drivers for
\g_gate_tx_stage[0].u_gate.u_icg.GATE``, since both resamplers drove the
datapath enables of the top), and ``transmit_gate`` failed its quote check on
the resampler's hookup. ``transmit_word`` passed with the new clock ports left
open, because its one clock steps every register whatever its clock port.

The runs of one call of all seventeen at commit f783aee, whose RTL is that of
2a3facc, in sequence at a load of 2 to 7, 16 minutes 49 seconds in all:

==========================  ========  ==============  ======  ==========================================
Run                         Survivor  Verdict         Time    Miter
==========================  ========  ==============  ======  ==========================================
``fifo_edge_sync``          94        proved           249 s  as before
``bad_fifo_edge_sync``      94        counterexample     6 s  as before
``pass_multiple``           109       proved             3 s  as before
``bad_pass_multiple``       109       counterexample     2 s  as before
``bus_write_data``          32        proved           269 s  as before, ``scan_en`` held low
``bus_write_data_scan``     32        counterexample    11 s  as before, ``scan_en`` free
``bad_bus_write_data``      32        counterexample     5 s  as before, ``scan_en`` held low
``transmit_clock``          101       proved            20 s  the mutant's resampler with datapath
                                                              gates of its own, enables compared
``bad_transmit_clock``      101       counterexample    27 s  fails the open-gate check at step 20
``transmit_clock_unreset``  101       counterexample    28 s  fails at step 1
``transmit_gate``           101       proved             2 s  both copies behind datapath gates,
                                                              enables compared
``bad_transmit_gate``       101       counterexample     3 s  fails the open-gate check at step 20
``transmit_word``           101       proved             3 s  every datapath group clocked at
                                                              every edge
``bad_transmit_word``       101       counterexample     4 s  fails the word check at step 8
``twiddle_gate``            18        proved           202 s  the engine with the mutant's CORDIC
                                                              beside its own, induction of 12 steps
``bad_twiddle_gate``        18        counterexample   102 s  the mutant's stage 7 held closed
``bad_twiddle_read``        18        counterexample    73 s  the twiddle compared without its
                                                              valid bit
==========================  ========  ==============  ======  ==========================================

Number 18 inverts the test enable of the gate in front of the CORDIC's stage
7 (``x_q``, ``y_q``, ``z_q`` and ``quadrant_q`` of iteration 16, which have
neither reset nor enable). With ``scan_en`` low the mutant's gate is open at
every core edge, with it high the gate follows the stage's valid bit, and the
source's gate does the reverse. No other register changes its clock. In
``twiddle_gate`` the engine carries the mutant's CORDIC beside its own, on the
same angle and valid bit, behind stage gates of its own that are the top's
except for stage 7. The engine's clock and stage clocks come through the gate
cell's model on the core clock, opened by ``active`` and by the stage enables
with ``scan_en`` as the test enable, as in the top. Every input is free at
every step, ``scan_en``, the resets and ``restart`` included. The run asserts
that the two CORDICs give the same cosine and sine wherever
``stage_valid_q[13]`` is set, the edge at which the multiplier operand stage
takes the twiddle for a valid operation. The induction adds, each asserted,
that the two CORDICs' valid bits and enables agree, that each of the engine's
stage valid bits from ``stage_valid_q[3]`` on implies the valid bit of the
CORDIC stage beside it, that stages 0 to 6 of the two agree always and that
stages 7 and 8 agree while the engine's valid bit of their place is set.

``bad_twiddle_gate`` holds the mutant's stage 7 closed and fails the stage 7
check at step 22, when the first valid operation leaves it.
``bad_twiddle_read`` compares the twiddles at every edge where the operand
stage's gate is open, valid operation or not, and fails at step 20 with
``scan_en`` high after a restart has stopped a running pass and cleared the
stage valid bits.

How ``twiddle_gate`` joins the top is argued and not run. From the multiplier
operand stage on, the groups (``twiddle_re_q``, ``twiddle_im_q`` and
``coefficient_q``, the multiplier's carry-save and sum registers, and
``write_data_q`` with ``write_address_q``) have the same logic and the same
gates in both designs. While any stage valid bit is set, ``active`` keeps the
engine's clock running, so a valid operation moves one group a core edge, and
each group's gate is open at the edge the operation enters it, since its
enable is the valid bit that the operation carries. A group therefore holds,
while the operation's valid bit is in its place, a value made from the
previous group's value for the same operation, which is the same in both
designs from the twiddle on. At other edges, which come with ``scan_en`` high,
the groups may take different values in the two designs. The engine's results
reach the rest of the top only through ``write_data`` into a bank's
``din0_q``, which a bank takes only with its ``primary_request`` (the engine's
``write_request``, set at the edge the result group takes a valid pass
result), and through ``turn_result``, which the register file reads only with
``turn_valid`` in its TURN state. So the two designs hand the same words to
the banks and the register file, and no port of the top differs.

Number 101 needed a new argument. Since a581f77 the transmit resampler's
control group (valid pipeline, ready, output valid, pointers, occupancy and
head) is the only part behind ``u_gate_tx``. Its history, mu delays, partial
sums, sub-filter values, carry-save pairs, accumulators and output storage run
on gates of their own on the core clock, opened by the resampler's
``history_enable``, ``stage_enable`` and ``storage_enable``, which are made
from ``in_ready``, the valid pipeline and the inputs. ``transmit_clock`` now
copies those three gates for the mutant's resampler from the top's text,
opened by that copy's own enables, and asserts besides the earlier checks that
the two copies' enables agree at every step. Both datapaths are then clocked
at the same edges, take the same inputs and start at zero, so they hold the
same values and push the same words. This step is argued. It takes the place
of the former chain through ``transmit_word``, which was needed while the
datapath was clocked by the gate that the mutant narrows. ``transmit_gate``
checks the same enables on the resampler alone. ``transmit_word`` now clocks
every datapath group at every edge (each step is one edge of its one clock),
where the top clocks a group only at the edges its enable opens. It still
shows that a pushed word reads nothing from before its take, and is no longer
a step of the argument.

Number 32 is proved with ``scan_en`` low only. Since the result group has a
gate of its own, ``scan_en`` opens it at edges without a valid result. In
``bus_write_data_scan`` the register file takes the turned word at the edge
that ``turn_valid`` marks, and ``scan_en`` was high in the low phase before
it, so the result registers take another word at the same edge (0x00007fff for
the turned 0x00008000). The mutant's bank then writes that word one edge
later, where the source writes the register file's copy, and ``sram_din0``
differs at step 45. The run cuts the products, so the other word is free.
Whether the top's own product at that edge can differ from the turned word is
not decided. The products come from the carry-save and operand groups, which
still hold the turned word's operands unless ``scan_en`` opened their gates at
the edges before. A scratch run of ``bus_write_data_scan`` without the cuts
(BMC with yices) found no counterexample in steps 0 to 46 and ran out its 20
minutes at step 47. In the sense that the sign-off uses, with every input
free, number 32 is therefore not proved and stays listed. With ``scan_en``
held low the run proves in 269 s (610 s in a scratch run of the same miter at
a load of about 7), where PDR took 126 s at 121a261.

The quote check was seen to fail on edited copies of rtl/ read through
``MUTANT_PROOFS_RTL``:

===============================================  ===============================  ============================
Edit in the copy of rtl/                         Runs                             Result
===============================================  ===============================  ============================
``.test_enable (!scan_en)`` in                   ``twiddle_gate`` and its bad     FAIL, solver not run
``u_gate_rot_twiddle7`` (the mutant)             twins
``.history_clk (tx_clk)`` in ``u_tx_farrow``     ``transmit_gate``, bad twin      FAIL, solver not run
``.test_enable (1'b0)`` in ``g_gate_tx_stage``   ``transmit_gate``, bad twin      FAIL, solver not run
===============================================  ===============================  ============================

::

   twiddle_gate (survivor 18): FAIL, solver not run, listed PASS: twiddle_gate.sv:69: rtl/grenfell_cdr.sv no longer holds 'clk_gate u_gate_rot_twiddle7 ( .clk (core_clk), .enable (rotation_stage_enable[10]), .test_enable (scan_en), .gclk (rotation_stage_clk[10]) );'

``twiddle_gate`` quotes the engine's group numbers and stage count, the
engine's clock gate, the stage 7 gate, and the engine's clock and stage clock
hookup in the top. The other sixteen stage gates of the harness are written as
the top's, on the core clock with ``scan_en`` as the test enable, and are not
quoted one by one.

Open
----

- The proof of number 101 is ``transmit_clock`` with the argument that equal
  datapath enables give both resamplers the same datapath, which is not a
  solver run. No single miter of the gated resampler with the products of both
  copies has finished.
- The proof of number 18 is ``twiddle_gate`` at the rotation engine, to the
  twiddle that the multiplier takes. The groups after it and the top's readers
  of the engine's results are argued, not run.
- Number 32 is proved with ``scan_en`` low only. With ``scan_en`` free the run
  with cut products ends in a counterexample, and whether the top shows it is
  not decided, so in the sign-off's sense it is not proved and stays listed.
- The hand copies of the top's transmit and rotation logic are checked as text
  only. A change elsewhere in the RTL that alters what feeds the quoted lines
  is not seen by the quote check.
- The resets run gives ``scan_clk`` one edge only, and the bench check still
  reports that no run toggles it.

Release 1.2
-----------

The ECO configuration's whole sign-off at e7b86fd draws its mutants from the
patched sources in build/eco/tree: 29 of 30 caught over all modules and 17 of
20 in control logic, with 3 and 1 more proved equivalent by the sign-off and
two set aside by its rule. The survivors are 32, 94, 101 and 109, the same
edits as in release 1.1. Number 18, the stage 7 twiddle gate's test enable
inverted, is now among those that the sign-off proves equivalent itself,
since the twiddle valid bits no longer survive a restart. No mutant of the
draw lies in the lines that the patch changed. The changed logic is covered
by ``make rtl-checks`` and ``make eco-proof``, whose twin that clears the bits
on every restart fails both (20 wrong words in each restart run, and a
counterexample at the turned word). The proofs of this record were not run
again on the patched sources.

Release 1.3
-----------

The whole sign-off of release 1.3 at 7ddb3e2 draws from rtl/: 29 of 30 caught
over all modules and 17 of 20 in control logic, with 3 and 1 more proved
equivalent by the sign-off and two set aside by its rule. The survivors are
32, 94, 101 and 110. Number 110, bit 0 of the ``WAIT`` state constant inverted
in the logic of ``pass_multiple_q`` (``rotation_engine.sv:189``), is the edit
that release 1.2's draw numbered 109, and number 101 is again the transmit
clock enable without ``!stream_live_q``. The draw's number 18 is now another
edit, which the bench catches.

The reset crossing mend gave the transmit FIFO two inputs (``clear`` and
``smp_clear``) and clears ``stream_live_q`` at a core edge from
``fifo_core_rst_sync_n`` in place of the asynchronous ``fifo_core_rst_n``. The
harness of number 94 leaves both new inputs free, shared by the two copies,
and the cut list of number 101 cuts ``fifo_core_rst_sync_n`` in place of
``fifo_core_rst_n``. With those changes ``python3 scripts/mutant_proofs.py``
gave the listed verdicts for numbers 94, 101 and 109 on the rtl/ of
7ddb3e2, with the harness changes that this record's commit holds, in
sequence beside other runs:

========================== ========= ============== ======
Run                        Survivor  Verdict        Time
========================== ========= ============== ======
``fifo_edge_sync``         94        proved         422 s
``bad_fifo_edge_sync``     94        counterexample 4 s
``transmit_clock``         101       proved         33 s
``bad_transmit_clock``     101       counterexample 38 s
``transmit_clock_unreset`` 101       counterexample 48 s
``transmit_gate``          101       proved         4 s
``bad_transmit_gate``      101       counterexample 5 s
``transmit_word``          101       proved         6 s
``bad_transmit_word``      101       counterexample 6 s
``pass_multiple``          109 (110) proved         4 s
``bad_pass_multiple``      109 (110) counterexample 3 s
========================== ========= ============== ======

Before the harness changes, ``fifo_edge_sync`` ended in a counterexample,
since the new inputs had no driver, and the three ``transmit_clock`` runs
stopped at the missing cut point ``fifo_core_rst_n``. The runs of number 32
(``bus_write_data`` and its two companions) and of number 18 of release 1.1's
draw (``twiddle_gate``) were not run again: the first was stopped after 14
minutes without an answer, beside the sign-off's extracted checks, and
neither reads a file that the mend changed.
