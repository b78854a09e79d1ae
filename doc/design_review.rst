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
     - 20-bit twiddles, the drift derived per 1,000 passes and the reload
       interval stated in the integration notes. The model shows that the
       16-bit coefficient rounding dominates, which limits the reload
       interval to 0.41 s in VDSL2 and 1.9 s in ADSL2+; open.
     - Model run of 100,000 passes of one sign in each mode
       (``python3 -m model drift``)
   * - R15
     - A resampler that took an extra input on a carry would leave the bins
       still, and the rotation would add the step it means to cancel.
     - serious
     - The slip is a one-sample step of the output grid; the fraction wraps
       without an extra input. The model shows the step cancelled on symbols
       captured after the slip but not on the symbol whose window holds it;
       open, with S1 and S3.
     - Model run at ±50 ppm through 20 slips after lock
       (``python3 -m model slips``)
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
then run on the design as it stood. A case that holds is a fault of the
design; one that does not hold is already handled.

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
     - holds
     - Open. The fix is to drop or repeat the accumulated samples at a symbol
       boundary on both paths and turn the coefficients by the same multiple,
       an architecture change.
     - ``make review-cases`` (``+case=s1``), ``python3 -m model review --case s1``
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
     - holds
     - Open. The fix is to take the sample step in the cyclic extension and
       turn from the first symbol captured after it.
     - ``make review-cases`` (``+case=s3``), ``python3 -m model review --case s3``
   * - S4
     - A pass that follows a stalled or slow stream takes longer than 3,000
       cycles (4,064 with ``eq_ready`` low for 1,500 cycles, 8,714 at one bin
       every four cycles).
     - holds
     - Open. The fix is to accept a slip only when its pass can run between
       symbols.
     - ``make review-cases`` (``+case=s4``)
   * - S5
     - Echo coefficients turned by the receive step would double the echo
       after four slips, since the two resampler steps cancel in the echo
       path.
     - does not hold
     - Echo words are written back unchanged, and the transmit fraction is
       ``2^16 - 1 - mu``.
     - ``make review-cases`` (``+case=s5``), ``python3 -m model review --case s5``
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
