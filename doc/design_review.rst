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
       within 1.6 mm of the root.
     - Insertion and skew script per domain, mode and corner after clock tree
       synthesis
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
     - Bench ``+test=mode_switch``; the clock-switch simulation with
       neighbour models and a PLL model that stops ``clk_v`` 0, 1, 2 and 4
       cycles after the request
   * - R10
     - A slip arriving 100 cycles into a pass that was only counted finished
       about 5,100 cycles after it arrived, against 3,000.
     - serious
     - A slip joins the pass in progress with the summed multiple from its
       arrival and wraps to the start for its own multiple. At most three open
       slips.
     - Bench ``+test=slip_vdsl`` and ``+test=slip_adsl`` (second slip 1, 100
       and 2,000 cycles into a pass, same and opposite sign, 2,560 words read
       back)
   * - R11
     - An interleaved pass rewrote about 760 coefficients of the symbol being
       streamed before that symbol read them.
     - serious
     - The pass follows the stream, and the first bin of a new symbol waits
       while a pass runs.
     - Bench ``+test=slip_stream`` (slip at a symbol's first bin and mid-burst,
       tone by tone against the model)
   * - R12
     - In ADSL2+ the converter registers run on the divided clock, whose phase
       against ``afe_clk`` changes with every sample reset, so the converter
       cannot tell which edge carries data.
     - serious
     - ``dac_strobe`` marks the divided clock's phase at the boundary and is
       timed with the converter ports.
     - Bench ``+test=converter`` across sample resets, timing of the port at
       both corners
   * - R13
     - Swapping the echo reference at the first bin after a complete transmit
       symbol pairs receive symbol r with transmit symbol r+1, which makes the
       residual echo 3 dB worse than no canceller.
     - serious
     - Banks paired by symbol count with a symbol offset register,
       ``map_ready`` held while the bank is still in use.
     - Bench ``+test=reference`` (line order, early, late and stopped mapper)
   * - R14
     - In-place rotation with 16-bit twiddles compounds the twiddle's magnitude
       error to about 10 dB a minute at 50 ppm.
     - serious
     - 20-bit twiddles, the drift derived per 1,000 passes and the reload
       interval stated in the integration notes.
     - Model run of 100,000 passes of one sign in each mode
   * - R15
     - A resampler that took an extra input on a carry would leave the bins
       still, and the rotation would add the step it means to cancel.
     - serious
     - The slip is a one-sample step of the output grid; the fraction wraps
       without an extra input.
     - Model run at ±50 ppm through 20 slips after lock
   * - R16
     - Toggle synchronizers for sample-domain error events make a false event
       when one domain alone is reset after an odd number of events.
     - minor
     - Request and acknowledge handshake cleared on both sides by either
       reset.
     - Bench ``+test=fifo_errors``

Two points were checked and found in order: the pin counts per edge (161 east,
141 north, 34 west) against edges of 1.8 mm and more, and the static IR drop of
the planned grid (about 15 mV against 54 mV).
