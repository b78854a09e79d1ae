Design review
=============

The plan was reviewed against the requirements by reading and arithmetic
before design work began. Each finding gives the failing case, its severity,
the fix taken into the design and the test or run that covers it. Bench runs
are named by their plusargs, and scripts by their make target.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A north row of four macros (one turned) with 60 µm gaps and 70 µm
       channels needs 2,786 µm against a core 2,762 µm wide at a cell area of
       450,000 µm².
     - serious
     - Three macros a row (2,239 µm) and ``u_txref1`` in the central band.
     - Floorplan script at every floorplan, ``make check-floorplan``
       (channels and gaps), sign-off macros check
   * - R2
     - A macro turned R90 has its met4 supply pins parallel to the met5
       straps, so no via joins them and its supply floats.
     - serious
     - Macros are placed R0 or MX only.
     - ``make check-floorplan`` (orientation), power-grid check after the
       grid is built, sign-off grid and macros checks
   * - R3
     - A complex-multiplier stage of plain 16×16 array rows has eight
       full-adder levels, about 11.7 ns at ss against 11.9 ns, and an extra
       stage would break the latency limit.
     - serious
     - Radix-4 Booth rows reduced in six levels in the first stage. Port 1 of
       every macro faces the central band, where the echo multiplier sits
       beside the reference and echo macros.
     - Synthesis of ``complex_multiplier`` at ss, placed slack at n+4 and
       n+6, bench figure ``eq_latency_cycles``
   * - R4
     - One Horner step of the resampler (a 16×17 multiply and a 32-bit add)
       in one stage needs about 12.1 ns at ss against 11.9 ns.
     - serious
     - Two stages per Horner step.
     - Synthesis of ``farrow`` at ss, placed register-to-register slack
   * - R5
     - ``irq`` formed from core bits and timed against ``aclk`` at 45% leaves
       0.5 ns in VDSL2 for a path of about 2.3 ns.
     - serious
     - ``irq`` is a register on ``aclk`` beside its pin.
     - Placed ``report_checks -to irq`` in ``vdsl`` and ``adsl``, sign-off
       timing
   * - R6
     - A stock clock tree over a 2.8 mm core reaches 3.4 to 5.4 ns of
       insertion against the 3.5 ns cap, since the fixed cells take 1.3 to
       1.9 ns.
     - serious
     - Derived budget of 2.9 ns: one-cell mux output, rate and test muxes at
       the root, a scripted trunk, gates at the trunk taps, every core sink
       within 1.6 mm of the root. The placed layout cannot meet the 1.6 mm
       rule (the outer macro clock pins are 3,355 µm apart). The built tree
       puts the muxes under the clock pins, drives taps straight to groups of
       about two gates, copies gates whose registers spread, and balances the
       branches. It reaches 3.49 ns mean and 3.66 ns latest at ss, so the cap
       is still missed by 0.16 ns (listed).
     - ``make clock-insertion`` (runs/clock-tree.rst), record
       ``clock-trunk``
   * - R7
     - Case analysis on ``mode_adsl`` stops at the mux select registers, so
       both core clocks reach every register and every timed path to ``aclk``
       looks like an unsynchronized crossing.
     - serious
     - Case analysis on the enable register outputs of both glitch-free muxes
       in ``vdsl`` and ``adsl``, and ``aclk`` related to ``clk_v`` and
       ``clk_a`` in the sign-off configuration.
     - ``signoff run --only crossings`` on the first netlist,
       ``report_checks`` to a core register in ``vdsl`` showing ``clk_v``
       alone
   * - R8
     - The mux select flip-flops and the divider have no clock in ``shift``
       (and the ``clk_v`` side none in ``adsl``), so register clock pins go
       unclocked.
     - serious
     - The raw clocks are created in every mode.
     - ``check_setup`` per mode on the synthesized netlist,
       ``signoff run --early``
   * - R9
     - If PLL output A stops before the ``clk_v`` side of the core mux has
       released, ``clk_a`` is never selected and the core clock stays stopped;
       neighbours on the pin clocks lose or repeat transfers while it is
       stopped.
     - serious
     - ``mode_ack`` and a switching protocol: streams held low for four
       old-clock cycles before the switch and released eight new-clock cycles
       after ``mode_ack``.
     - Bench ``+test=mode_change``; ``make clock-switch``, with neighbour
       models on the pin clocks and a PLL model that stops ``clk_v`` 0, 1, 2
       and 4 cycles after ``mode_ack`` rises
   * - R10
     - A slip arriving 100 cycles into a pass that was only counted finished
       about 5,100 cycles after it arrived, against 3,000.
     - serious
     - Superseded by the slip revision. Steps and realignments are taken only
       at the midpoint of a cyclic extension, so a symbol has one pass at
       most, with the summed multiple, queued with its tag (four entries).
       A pass never starts while another runs.
     - Bench ``+test=slip_vdsl`` and ``+test=slip_adsl`` (commanded and
       natural steps, multiples of 2, realignments, a full queue, every pass
       checked against the reference)
   * - R11
     - An interleaved pass rewrote about 760 coefficients of the symbol being
       streamed before that symbol read them.
     - serious
     - Superseded by the slip revision. A pass runs only between two symbols,
       once the previous symbol's last bin has read its coefficients, with
       ``fft_ready`` low until its last write.
     - Bench ``+test=slip_stream``, and ``make review-cases`` cases s3 and s4
       (8,000 cycles of FFT latency, a stalled and a slow stream)
   * - R12
     - In ADSL2+ the converter registers run on the divided clock, whose phase
       against ``afe_clk`` changes with every sample reset, so the converter
       cannot tell which edge carries data.
     - serious
     - ``dac_strobe`` marks the divided clock's phase at the boundary and is
       timed with the converter ports.
     - Bench ``+test=converter_adsl`` across sample resets, ``make
       clock-switch`` across mode changes, timing of the port at both
       corners
   * - R13
     - Swapping the echo reference at the first bin after a complete transmit
       symbol pairs receive symbol r with transmit symbol r+1, which makes the
       residual echo 3 dB worse than no canceller.
     - serious
     - Banks paired by symbol count with a symbol offset register,
       ``map_ready`` held while the bank is still in use.
     - Bench ``+test=adsl_reference`` (line order, early, late and stopped
       mapper)
   * - R14
     - In-place rotation with 16-bit twiddles compounds the twiddle's magnitude
       error to about 10 dB a minute at 50 ppm.
     - serious
     - 20-bit twiddles, write-back rounded half up, and a reload interval
       stated in the integration notes. A bound on the rounding of every pass
       and the twiddles' gain keeps each word of at least 2,048 within 0.1 dB
       for 31 passes after a load, whatever the passes. At the highest pass
       rate (50 ppm at the reset bounds, B passes of one step and a
       realignment by -B) the words are therefore reloaded every 0.034 s in
       VDSL2 and 0.12 s in ADSL2+. Four random sets of words first left
       0.1 dB after 92 and 82 passes, and a search found words that leave it
       after 49 and 62. The rounding limits the interval, not the twiddles.
     - Record ``model-slip-bound`` (``python3 -m model slip-bound``: the
       bound, the drift run's words against it pass by pass, the search);
       record ``model-slip-drift`` (20,000 passes, four sets of words); near
       zero offset record ``model-slip-v5``
   * - R15
     - A resampler that took an extra input on a carry would leave the bins
       still, and the rotation would add the step it means to cancel.
     - serious
     - The receive stream steps by one sample at the midpoint of a cyclic
       extension, where no window holds it, and the pass turns only symbols
       framed after the step. The first model run left 36 to 46 degrees on the
       symbol whose window held a step. With 8,000 cycles of FFT latency the
       revised design turns no symbol early and keeps the pilot within 0.58
       degree in VDSL2 and 0.07 in ADSL2+; closed.
     - Record ``model-slip-s3`` (``python3 -m model slip-s3``); the first run
       is record ``model-r15-slips`` (``python3 -m model slips``)
   * - R16
     - Toggle synchronizers for sample-domain error events make a false event
       when one domain alone is reset after an odd number of events.
     - minor
     - Request and acknowledge handshake cleared on both sides by either
       reset.
     - Bench ``+test=errors``

Second review
-------------

A second review of the plan worked six further cases through it. Each was
run on the design as it stood, and S1 to S5 again after the slip revision
(next section), which answers S1, S3 and S4. A case that holds is a fault of
the design, and one that does not hold is handled. The verdicts below are
those of the revised design.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - Id
     - Failing case
     - Verdict
     - Fix or reason
     - Covered by
   * - S1
     - The resampler emits one output per converter sample, so at 50 ppm the
       FFT window moves one sample per slip against the office's symbol and
       leaves the 320-sample cyclic extension after about 0.36 s.
     - held, does not hold after the revision
     - Every step of the stream is taken at the midpoint of a cyclic
       extension. The displacement D counts the moves, and at ±B a
       realignment drops or repeats D samples at the next midpoint, so every
       window stays within B of its trained place and every framed symbol
       keeps its 4,416 or 1,104 samples. Over 400 steps the model keeps every
       window within B at the reset bounds and at B = 4.
     - ``make review-cases`` (``+case=s1``, B of 4 at +50 and -50 ppm),
       ``python3 -m model review`` (S1), record ``model-slip-s1``
   * - S2
     - One late transmit symbol could hold its bank for good, because the bank
       is released only once the tone path has read it.
     - does not hold
     - A bank is released when its paired receive symbol ends, read or
       skipped, and the mapper is never held before reception starts.
     - ``make review-cases`` (``+case=s2``)
   * - S3
     - Coefficients turn at the next symbol's first bin, although bins of
       symbols captured before the slip are still inside the FFT; with 8,000
       cycles of FFT latency tone 1024 is wrong by 90 degrees.
     - held, does not hold after the revision
     - Each midpoint with a move queues a pass entry with its symbol's tag,
       and the pass runs only when a bin of that symbol or a later one is
       presented. With 8,000 cycles of FFT latency no symbol is turned early
       in the model, and on the bench the equalized phases spread by at most
       3.0 degrees (tone 1024).
     - ``make review-cases`` (``+case=s3``), ``python3 -m model review``
       (S3), record ``model-slip-s3``
   * - S4
     - A pass that follows a stalled or slow stream takes longer than 3,000
       cycles (4,064 with ``eq_ready`` low for 1,500 cycles, 8,714 at one bin
       every four cycles).
     - held, does not hold after the revision
     - Passes run between symbols with ``fft_ready`` low, so no bin enters
       while a pass runs and the streams cannot slow it. The bench's worst
       pass behind a stall and a slow stream took 2,582 cycles against 2,700,
       and every pass ended within the bound after its midpoint.
     - ``make review-cases`` (``+case=s4``), bench figures
       ``slip_cycles_vdsl`` and ``slip_cycles_adsl``
   * - S5
     - Echo coefficients turned by the receive step would double the echo
       after four slips, since the two resampler steps cancel in the echo
       path.
     - does not hold
     - The transmit resampler no longer steps. It takes one IFFT sample more
       or fewer at a wrap, so the echo stays on the office's grid and moves
       with the receive window, and a pass turns the echo words by the
       conjugate of the FEQ twiddle (V1). Across steps and a realignment the
       model's residual stays within 0.4 dB of its trained -46 dB, and the
       bench's stays 67 dB or more below the echo against 72 dB trained,
       which is the words' rounding floor.
     - ``make review-cases`` (``+case=s5``), ``python3 -m model review``
       (S5), record ``model-slip-echo``
   * - S6
     - A core reset asserted between edges could clear a macro's address and
       write enable at different times and write a wrong word; an
       ``aresetn`` alone could clear a bus request as the core samples it.
     - held for the macros, not for the bus
     - The chip select is set as the reset asserts and the other macro pins
       keep the last request, so an access is cancelled, never mixed. Bus
       request and data registers clear only at ``aclk`` edges.
     - ``make review-cases`` (structure check of the synthesized netlist)

Two points were checked and found in order: the pin counts per edge (161 east,
141 north, 34 west) against edges of 1.8 mm and more, and the static IR drop of
the planned grid (about 15 mV against 54 mV).

Slip revision
-------------

A second round of review of the slip revision's plan found five more faults
in it. Their fixes are part of the revised design.

.. list-table::
   :header-rows: 1
   :widths: 6 38 28 28

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - V1
     - A pass turned the echo words by the twiddle of the FEQ words. A step
       moves the far-end signal and the echo in bin k by the same angle, which
       the FEQ word must take out but the echo estimate must follow, so with
       one turn for both the estimate misses the echo by 2·\|sin θ\| of its
       size.
     - Echo words take the conjugate twiddle.
     - ``make review-cases`` (``+case=s5``: trained canceller on a
       looped-back echo path, steps of both signs and a realignment), the main
       bench's slip runs (``+test=slip_vdsl``, ``+test=slip_adsl``, every
       equalized tone checked with the echo subtracted), ``python3 -m model
       review`` (S5), record ``model-slip-echo``
   * - V2
     - Bins were matched to their symbols by counting symbols through the FFT.
       A core reset alone while the FFT holds a symbol's bins, or an FFT that
       drops or repeats a symbol, puts the count one off for good, and every
       later pass then lands a symbol early with no error reported.
     - A 3-bit tag leaves with each framed symbol on ``rxs_tag`` and comes
       back with its bins on ``fft_tag``. The pass queue, the pass decision
       and the echo reference pairing follow the tag, and a bin with an
       unexpected tag sets ``tag_error``.
     - ``make review-cases`` (``+case=v2``: core reset alone mid-symbol with
       the previous symbol's bins held in the FFT, retraining, 50 symbols at
       +50 ppm with commanded steps, then an FFT that drops one symbol and
       repeats another, each tone against the reference and ``tag_error``
       once for each event), ``make model`` (the model's queue and tag rule)
   * - V3
     - A realignment made a framed symbol longer or shorter. The FFT places
       its window at a fixed offset from ``rxs_first``, so that moved the
       next symbol's window and not the present one's.
     - The realignment drops or repeats D samples, with any step there, at
       the extension midpoint, so every framed symbol keeps 4,416 or 1,104
       samples, and B
       must not exceed ``ceil(L/2) - 3``, so that the repeats end inside the
       extension.
     - ``make review-cases`` (``+case=s1``: B of 4 at +50 and -50 ppm with
       natural and commanded steps, an FFT model that takes the last N samples
       of each framed symbol, every sample against the framer reference and
       every window sample against the office's grid), ``python3 -m model
       slip-s1`` (both modes, 400 steps, reset B and B = 4),
       ``python3 -m model review`` (S1)
   * - V4
     - Software could not reload coefficients once passes had turned them. It
       does not know the net turn, and a reload of 2,560 words spans passes.
     - The block keeps the rotation count M. Bus writes are turned by M and
       reads by -M, so software always sees the trained words.
     - ``make review-cases`` (``+case=v4``: the whole table written while
       steps and a realignment fall inside the reload, then 20 symbols
       checked tone by tone), main bench ``+test=slip_stream`` (full and byte
       writes and reads with M of 2)
   * - V5
     - Near zero offset the loop's jitter holds the delay on the wrap. A step
       at every extension would then run a pass on nearly every symbol and
       turn the words far more often than the reload interval allows.
     - A step is taken only when the unwrapped delay has left [-h, 1 + h),
       with h from ``STEP_MARGIN`` (0.1 sample), and the reload interval comes
       from the highest pass rate, at 50 ppm (R14).
     - ``python3 -m model slip-v5`` (record ``model-slip-v5``: 0 and ±0.001
       ppm for one second in each mode, no pass with h = 0.1 against 264 to
       502 a second with h = 0), ``python3 -m model review`` (V5: one reload
       interval at 0 and ±0.001 ppm)

``make review-cases`` ran on commit 344846c. All seven bench cases (s1 to s5,
v2, v4), the structure check of S6 and the model's short runs passed. The
bench cases that use the FFT model run it at 200 cycles of latency, except s3
and v2 at 8,000. ``python3 -m model review`` runs S1 at B = 4 and ±50 ppm in both
modes, S3 at B = 4 with 8,000 cycles of FFT latency, S5 at ±50 ppm in both
modes and V5 at 0 and ±0.001 ppm over 0.10 s and 0.33 s, the drift record's
reload intervals, which are longer than the bounded ones. It found that no
case holds in 12 to 14 s. V5 now runs over the bound's own interval of 31
passes (0.034 s and 0.125 s) and still does not hold (record
``model-slip-v5``):

====== ====================================================== ===============================================
Case   Check                                                  Result
====== ====================================================== ===============================================
S1     A window leaves B = 4 of its trained place             does not hold, worst 4.001 samples (limit 4.5)
S3     A symbol captured before a step is turned              does not hold, none turned early, pilot across
                                                              a pass 0.50 degree against a limit of 1.3
S5     Residual echo rises across steps and a realignment     does not hold, worst rise 0.4 dB (limit 1 dB)
V5     Passes near zero offset exceed the highest rate        does not hold, no pass, no drift
====== ====================================================== ===============================================

The model records of the revision (``model-slip-range``, ``model-slip-s1``,
``model-slip-s3``, ``model-slip-echo``, ``model-slip-v5`` and
``model-slip-drift``) were made at commit 1466df7 and run again at commit
85b1075 with the same figures.

Some tests named by the findings are narrower than asked. The residual echo of
V1 is measured over the echo tones together, not tone by tone. V5 has no
bench run near zero offset. The reload interval is a bound in passes that
holds for any B, so a smaller B, which realigns more often, shortens it only
through the pass rate.

Fault found after the freeze
----------------------------

The proof of mutant survivor 32 (runs/bench-mutants.rst) found a fault in the
RTL frozen at commit 3478b90. A mode change that stops a running pass cleared
the pass at once, while up to 17 of its operations were still in the rotation
engine's pipeline. A register-bus coefficient access taken in that window was
turned with the stale result of the stopped pass, so an FEQ write made in the
first few ``clk_a`` cycles after ``mode_ack`` stored a wrong word (0 in the
bench). The remaining operations also read port 1 and wrote port 0 after the
change.

A restart of a running pass now also cancels its operations in flight. Holding
bus accesses until the pipeline drained was the other choice, but it would
have kept ``fft_ready`` low past the release of the streams 8 cycles after
``mode_ack``. The bench run ``mode_change_write`` writes and reads back
coefficient words in the first ``clk_a`` cycles after ``mode_ack`` of a change
that stops a pass. It failed on the RTL of 3478b90 and passes on the revision,
and it is one of the sign-off's bench runs.

Converter FIFO latency
----------------------

The data sheet's FIFO latency was first derived from the interface rules
alone. ``make fifo-latency`` measures it by RTL simulation and found two
errors in the documents, not in the RTL. The reader takes an entry one edge
after the write pointer has crossed, so the crossing costs two to three of
the reader's cycles, not one to two. The core keeps the transmit FIFO two
entries above the start level in its own view, so that the minimum-latency
level cannot run empty while the pointers cross, and an entry leaves with one
more entry behind it in VDSL2 and two more in ADSL2+ than the start level
less one. The interface document and the integration notes now state both,
and the check holds the RTL to them.

A third error appeared once the check also ran with the timing loop tracking
an office offset of +50 ppm, with an NCO carry and the step after it inside
the measured window. At a carry the transmit resampler takes its extra IFFT
sample in a cycle of its own, so the next transmit entry is written one core
cycle late and taken at its usual edge. One entry then leaves up to one core
cycle early, with one entry fewer behind it than the steady rule gives (9.94
sample periods in VDSL2, against 10.11 at a steady rate). The interface
document now states this exception, and the check allows exactly one such
take and entry per carry. The record 'Converter FIFO latency with the timing
loop tracking' holds the run (commit ad14fc6).

Power recovery
--------------

The plan for release 1.1, clock gating that follows the data, was reviewed by
reading the released RTL, flow and testbench. Four faults were found in the
plan and fixed before the RTL changed. The enable setup margin at ss (about
10.9 ns), the insertion margin (0.348 ns in ``vdsl``, 0.359 ns in ``adsl``),
scan control of the new gates and the unchanged latencies were worked through
and found in order.

.. list-table::
   :header-rows: 1
   :widths: 6 38 28 28

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - P1
     - Resampler gates enabled only by the samples' valid bits never raise
       ``in_ready`` after a reset, since it resets to 0 and is set only at a
       clock edge, nor after a stall that uses up the FFT's credits, and a
       restart after a mode change leaves the head's old tag. The receive
       FIFO then overflows and the IFFT is never pulled.
     - Each resampler keeps a control group (valid bits, ready, output
       valid, pointers, occupancy, head, marks, repeat count) on the released
       enable. Only the datapath stages are gated by their valid bits.
     - The bench's ``workload``, slip and mode-change runs, ``make checks``
       (``enable-assertions`` among them), ``make clock-switch-gate``
   * - P2
     - Gating the rotation engine to its multiplier's cycles stops a turn
       before it reaches the multiplier, so the register file waits for a turn
       result and the bus write gets no response. Gating it to running passes
       loses a step queued between passes and leaves a port 1 select set after
       a core reset in a pass.
     - The queue, pass control, port 1 selects, write requests and every
       stage valid bit keep the released enable. The operand, angle, CORDIC,
       data and multiplier stages are gated in groups, each by its own stage
       valid bit.
     - The bench's ``workload``, ``slip_vdsl``, ``slip_adsl``,
       ``slip_stream`` and ``resets`` runs, ``make enable-assertions`` and
       its bad input for the operand gate, the power check's rotation engine
       row (record ``release-1.1``)
   * - P3
     - The die-area goal is 24 µm² above release 1.0's die, and the floorplan
       sized the core from the synthesized area at 48%. One more site of core
       width gives 5,178,936 µm², and each new gate adds 20 µm².
     - The core is release 1.0's, or the 48% outline of the new cell area
       where that is smaller, and the floorplan stops above a starting
       utilization of 48.5%.
     - ``make check-floorplan``, the sign-off's ``die_area_um2`` goal
   * - P4
     - The plan placed the resamplers' waste in the stream only. The workload
       holds the sample domain in reset through the coefficient load, most of
       the run, and the released enables hold the resampler gates open while
       the stream is not live. Keeping that reset term on the datapath saves
       about 1.5 mW instead of about 5.8 mW.
     - Datapath groups stay closed while the sample domain is in reset or
       held. Reset terms stay on control registers, and the saving is
       budgeted for the load and the stream apart.
     - The power check's table by unit before and after (records
       ``power-recovery`` and ``release-1.1``)

Release 1.2 functional ECO
--------------------------

The plan for release 1.2, a functional ECO on release 1.1's routed database
for the CORDIC valid bits left set by a restart and for the ``adc_data`` port
buffers, was reviewed by reading the released RTL, flow and requirements and
the sign-off's rules for ``[frozen]``, ``equiv`` and ECOs. Five faults were
found in the plan and fixed before the work began. The cone copy by register
name, the base checksums at the flow's thread counts, the clock tree with no
flop or gate added, the timing of the new terms, power, die area, IR drop and
the reach of a buffer at the first site inside the core edge were worked
through and found in order. The last of these was wrong: the first free sites
beside some ``adc_data`` pins are taken by release 1.1's hold buffers (record
``release-1.2``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 28 28

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - E1
     - A restart in RUN cancels the stage valid bits, but at that edge
       ``angle_valid_q`` still takes the cancelled bit, and ``active`` holds
       the unit gate open for one more edge. A CORDIC cleared on ``restart``
       alone then loads a 1 in its first stage, the unit gate closes, and
       that stage's gate stays open as in release 1.1. An assertion that
       looks only at the cycle after the restart passes.
     - ``angle_valid_q`` and every CORDIC stage valid bit clear on ``stop``,
       at the same edge as the stage valid bits. An assertion with no clock
       states that no such bit is set while ``active`` is low.
     - ``make rtl-checks``: the assertion fails on release 1.1's RTL with a
       restart in RUN and in the first and second cycles of DRAIN, and on
       the bench's ``mode_change_write``, and passes on the patch; the
       stopped-pass power runs before and after
   * - E2
     - ``[frozen]`` placement counts a removed cell, and the plan allowed
       only fill as an exception, while the patch was to sweep the old
       next-state logic. No run would reach SIGNOFF PASS.
     - The ECO stage writes the name of every removed cell, and the
       configuration lists them under the check's exceptions. The stage
       removed none, and the fill it took out is not counted by the check.
     - ``signoff run --only frozen``, ``make eco-frozen-list`` and its bad
       input; goals on cells added, removed, moved and resized
   * - E3
     - The requirements keep a frozen design's RTL and scripts as they are.
       The plan changed the placement stage in place and rebuilt the base
       from a commit, so the base rested on git history and the working tree
       no longer gave release 1.1.
     - rtl/, constraints/, flow/ and tools/ stay as at release 1.1. The RTL
       change and the flow fix are patches in eco/, applied to a copy. The
       ECO has its own sign-off configuration.
     - ``make signoff`` from a clean clone with an empty build folder; the
       base check against the hand-off record's SHA-256 and its bad input
   * - E4
     - The router moves neighbouring wires and clock trunks when it
       reroutes, whatever their wire type, so core skew and insertion would
       reopen, and antenna repair after the last detailed route would leave
       its diodes unrouted.
     - The changed nets are routed in a scratch session from the DEF with
       every other net held as special wiring, and their wiring is spliced
       into the patched DEF. Antenna repair and detailed route repeat until
       both are clean, before fill.
     - ``make eco-compare-def`` and its bad input, ``make eco-splice-bad``,
       ``make clock-tree`` on the ECO's layout, the sign-off's antenna check
   * - E5
     - A stale CORDIC valid bit reaches no output in release 1.1, so a
       difference between the two RTLs can only come from the change. A
       harness that clocks both engines from one set of gates would hide a
       difference in the enables.
     - The output-equivalence proof must pass with each engine behind its
       own unit gate and stage gates. A difference is mended in the patch.
     - ``make eco-proof``: the proof passes, and a twin that clears on every
       restart ends in a counterexample at the turn result

Release 1.3 reset crossings
---------------------------

Two faults of the released RTL and one of its constraints were found after
release 1.2, each in a case worked cycle by cycle through the RTL. Release 1.3
mends them in rtl/ and constraints/ and is laid out anew by the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 24 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - VDSL2 in mid-traffic, ``afe_rst_n`` falls between two ``clk_v``
       edges. The FIFO reset synchronizers took either reset, so
       ``u_rx_fifo``'s ``read_valid_q`` and ``u_tx_fifo``'s ``pull_q`` clear
       at once, and the NCO, the framer, the resamplers, the hold counts and
       the gates' enables, which ``afe_rst_n`` does not clear, can take a
       split update at the next edge. ``ifft_ready`` falls between edges.
     - high
     - Each FIFO end is cleared asynchronously by its own domain's reset
       only, and at its own clock edges from the edge-cleared output of the
       FIFO reset synchronizer for the other domain's reset; ``stream_live_q``
       likewise.
     - ``make reset-crossing`` (an assertion that ``rx_fifo_valid``,
       ``tx_pull``, ``ifft_ready`` and ``dac_load`` change only at edges of
       their own clocks, afe and core resets between edges in both modes);
       ``make reset-structure`` and ``make reset-structure-release-1.2``,
       which fails on release 1.2's wiring
   * - R2
     - A core reset alone clears the transmit FIFO's ``read_valid_q``
       (``dac_load``) between sample clock edges, so ``dac_data`` can take
       part of one sample and part of the next.
     - high
     - As R1, at the sample end.
     - As R1
   * - R3
     - ``irq`` registers the core's request on ``aclk``, but the request and
       the error bits are cleared only at core edges, and the core clock
       stops in reset. With ``aresetn`` released first, ``irq`` shows the
       state from before the reset, or an unknown value at power-up, until
       the core's first edges after its release.
     - medium
     - ``irq`` takes the request only while a synchronizer of the core's
       internal reset on ``aclk`` shows the core out of reset, so it is low
       from the second ``aclk`` edge after the assertion until the error bits
       are 0.
     - ``make reset-crossing`` (irq after 15 core resets a mode, power-up
       from all ones and six random starts), ``make four-state-bus-first``
   * - R4
     - The reset exception covered every path from the reset ports, but its
       reason, release through a synchronizer, covers only the paths to the
       synchronizers' stages.
     - low
     - The bound and the hold false path are narrowed to the synchronizers'
       stages and, with a reason of their own, to the clock muxes'
       registers.
     - The sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks;
       doc/constraints.rst

Release 1.4 mode change under traffic
-------------------------------------

A mode change from ADSL2+ to VDSL2 under traffic was found to overflow the
receive FIFO or run the transmit FIFO empty in about one change in 30. Worked
through the RTL with a bench of random request phases, the failures came from
two faults. Release 1.4 mends both in rtl/ and is laid out anew by the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 24 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A change to ADSL2+. The core mux stops the core clock for up to
       62.9 ns while the sample mux still runs on ``afe_clk``, so two sample
       edges fall between two core edges and the edge toggle returns to its
       old value. Both reader turns and both pull credits are lost, which
       leaves the receive FIFO two entries fuller and the transmit FIFO two
       emptier for good. Over repeated changes the fills drift until a change
       to VDSL2 overflows or empties a FIFO.
     - high
     - Sample-clock edges cross as a two-bit Gray count through two
       synchronizer bits, and the core takes up to three turns from one
       step.
     - ``make mode-change``, ``make mode-change-bad``
   * - M2
     - A change to VDSL2 in the minimum-latency setting. The IFFT is held from
       the hold until eight new-clock cycles after ``mode_ack``, while the
       converter may already read at ``afe_clk``. The transmit FIFO holds 4
       entries at a reader turn after a start in ADSL2+, and the change costs
       4 to 5, so the first change after a start always runs it empty. The
       transmit resampler also held its output with the streams, which kept
       the samples in flight out of the FIFO until the release.
     - high
     - A top-up before the hold pulls extra IFFT samples until the promised
       fill reaches 14 and gives them back from later turns, and the
       transmit resampler's output is no longer held.
     - As M1
