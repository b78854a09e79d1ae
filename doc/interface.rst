Interface
=========

This document specifies what is seen at the ports and in the registers of
``grenfell_cdr``. Complex words carry I in bits 31:16 and Q in bits 15:0, both
two's complement. A bus transfer on a stream happens in a cycle in which
``valid`` and ``ready`` are both high at the rising edge of the core clock.

Ports
-----

Clocks, resets and mode
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ============================================================
Port           Dir   Description
============== ===== ============================================================
``clk_v``      in    Core clock in VDSL2 mode, 79.488 MHz (12.5805 ns)
``clk_a``      in    Core clock in ADSL2+ mode, 39.744 MHz (25.161 ns)
``aclk``       in    Register-bus clock, half the core clock, rising edges aligned
``afe_clk``    in    Converter clock, 17.664 MHz, asynchronous to the core
``scan_clk``   in    Scan shift clock, 25 MHz, used only with ``test_mode`` high
``core_rst_n`` in    Core-domain reset, active low, asynchronous assertion
``afe_rst_n``  in    Sample-domain reset, active low, asynchronous assertion
``aresetn``    in    Register-bus reset, active low, asynchronous assertion
``mode_adsl``  in    Requested mode, 0 for VDSL2 and 1 for ADSL2+, asynchronous
``mode_ack``   out   Mode that both clock muxes have taken, registered on the core clock
============== ===== ============================================================

Test
~~~~

============== ===== ============================================================
Port           Dir   Description
============== ===== ============================================================
``test_mode``  in    Selects ``scan_clk`` for every functional register and bypasses
                     the reset synchronizers
``scan_en``    in    Shift enable of the scan chains and test enable of the clock gates
``scan_in``    in    8 chain inputs
``scan_out``   out   8 chain outputs, low until the chains are stitched
============== ===== ============================================================

Streams
~~~~~~~

All streams are timed on the core clock (``clk_v`` in VDSL2, ``clk_a`` in
ADSL2+). Every ``valid`` and ``ready`` output is low while the core is in reset
and during a mode change.

=============== ===== ======== ==================================================
Port            Dir   Width    Description
=============== ===== ======== ==================================================
``fft_valid``   in    1        Received bin valid
``fft_re``      in    16       Received bin, I
``fft_im``      in    16       Received bin, Q
``fft_tone``    in    11       Tone index of the bin
``fft_ready``   out   1        Registered; see `Received bins`_
``rxs_valid``   out   1        Resampled receive sample valid
``rxs_data``    out   16       Resampled receive sample
``rxs_ready``   in    1        FFT accepts the sample
``map_valid``   in    1        Transmit tone valid
``map_data``    in    32       Transmit tone, complex
``map_last``    in    1        Last tone of the transmit symbol
``map_ready``   out   1        Registered; see `Transmit reference`_
``ifft_valid``  in    1        Transmit time sample valid
``ifft_data``   in    16       Transmit time sample
``ifft_ready``  out   1        Registered; see `Converter FIFOs`_
``eq_valid``    out   1        Equalized tone valid
``eq_data``     out   32       Equalized tone, complex
``eq_tone``     out   11       Tone index, equal to the bin's ``fft_tone``
``eq_ready``    in    1        Demapper accepts the tone
=============== ===== ======== ==================================================

Converter
~~~~~~~~~

=============== ===== ======== ==================================================
Port            Dir   Width    Description
=============== ===== ======== ==================================================
``adc_data``    in    16       Receive sample, captured on the sample clock
``dac_data``    out   16       Transmit sample, launched on the sample clock
``dac_strobe``  out   1        Phase of the sample clock, launched on ``afe_clk``
=============== ===== ======== ==================================================

The sample clock is ``afe_clk`` in VDSL2 and ``afe_clk`` divided by 4 in ADSL2+.
In ADSL2+ ``dac_strobe`` is high during the ``afe_clk`` cycle whose closing rising
edge is a rising edge of the divided clock. The converter samples ``dac_data``
and presents ``adc_data`` for that edge. In VDSL2 ``dac_strobe`` is high
throughout. The divider's phase is set by the release of ``afe_rst_n``, so the
strobe is the only reliable reference for the converter after a sample-domain
reset. While the sample mux changes clocks the strobe is low in every cycle
that does not end on a sample edge, so the converter neither loses nor repeats
a sample across a mode change.

Register bus
~~~~~~~~~~~~

AXI4-Lite on ``aclk`` with a 16-bit byte address, 32-bit data and no ``PROT``
signals. ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata``,
``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid`` and
``s_axi_rready`` follow the AXI4-Lite protocol. Address bits 1:0 are ignored.
``irq`` is an output registered on ``aclk``.

The slave handles one transaction at a time. A write is taken when both its
address and its data have arrived. Reads and writes are served in the order in
which they are taken, a read first when both arrive in the same cycle.

============= =================================================================
``RESP``      Meaning
============= =================================================================
0 (OKAY)      Normal completion
2 (SLVERR)    The core is in reset, or a write to a read-only coefficient window
3 (DECERR)    No register at that address
============= =================================================================

A read with SLVERR or DECERR returns 0. A write with SLVERR or DECERR has no
effect. Byte strobes apply to the registers and to the coefficient windows.

Registers
---------

Every register lies in the core domain. Fields not listed read 0 and ignore
writes. Reset values apply after ``core_rst_n``.

============ ================= ======== =========================================
Address      Name              Access   Reset
============ ================= ======== =========================================
``0x0000``   ``ID``            RO       ``0x47434452``
``0x0004``   ``CONTROL``       RW       ``0x00000004``
``0x0008``   ``ERRORS``        RC       0
``0x000C``   ``STATE``         RO       see below
``0x0010``   ``IRQ_ENABLE``    RW       0
``0x0014``   ``SLIP``          WO       0
``0x0018``   ``PILOT``         RW       0
``0x001C``   ``LOOP_GAIN``     RW       0
``0x0020``   ``NCO_NOMINAL``   RW       0
``0x0024``   ``NCO_INCREMENT`` RO       0
``0x0028``   ``NCO_PHASE``     RW       0
``0x002C``   ``LOOP_INTEGRAL`` RO       0
``0x0030``   ``SLIP_COUNT``    RO       0
``0x0034``   ``REFERENCE``     RW       ``0x00000001``
``0x4000``   FEQ window        RW       memory, not reset
``0x6000``   echo window       RW       memory, not reset
``0x6800``   reference bank 0  RO       memory, not reset
``0x7000``   reference bank 1  RO       memory, not reset
============ ================= ======== =========================================

``CONTROL``

===== ==================== ==================================================
Bit   Field                Description
===== ==================== ==================================================
0     ``fifo_min_latency`` 0: elastic FIFOs (start level 8); 1: minimum latency (start level 2)
1     ``loop_enable``      1: the loop filter updates the NCO increment at each pilot bin
2     ``echo_enable``      1: echo subtraction on tones 0 to 511 (reset value 1)
===== ==================== ==================================================

``ERRORS`` holds the sticky error bits. A read returns the bits and clears
them. An event in the same core cycle as the clearing read sets its bit again,
so it is seen by the next read and not lost.

===== ==================== ==================================================
Bit   Field                Event
===== ==================== ==================================================
0     ``rx_overflow``      The converter wrote a sample into a full receive FIFO
1     ``rx_underflow``     The core read the empty receive FIFO
2     ``tx_overflow``      The core wrote a sample into a full transmit FIFO
3     ``tx_underflow``     The converter read the empty transmit FIFO
4     ``ref_late``         The reference bank of a receive symbol was incomplete at its first bin
5     ``ref_overwritten``  The mapper started a bank in the cycle in which its paired receive symbol started
6     ``slip_overflow``    A slip arrived while three slips were open; it was dropped
===== ==================== ==================================================

``STATE``

======= ==================== ==================================================
Bit     Field                Description
======= ==================== ==================================================
0       ``busy``             A rotation pass is running or a slip is waiting
2:1     ``open_slips``       Number of slips that have not completed (0 to 3)
4       ``mode``             Mode of the core clock (0 VDSL2, 1 ADSL2+), as ``mode_ack``
5       ``rx_started``       The receive FIFO has reached its start level
6       ``tx_started``       The transmit FIFO has reached its start level
======= ==================== ==================================================

``IRQ_ENABLE`` bits 6:0 enable the ``ERRORS`` bits of the same number. ``irq``
is the OR of the enabled error bits, registered on ``aclk``.

``SLIP`` commands a slip. A write with bit 0 set commands a slip of +1, the same
as an NCO carry. A write with bit 1 set commands a slip of -1, the same as a
borrow. A write with both bits set commands two slips, +1 then -1. The write
is accepted in the core cycle in which the register file takes it. ``busy``
stays high until every open slip has completed, so the slip-time figure counts
from the cycle that accepts the latest slip command to the first core cycle in
which a read of ``STATE`` returns ``busy`` low.

``PILOT``

======= ==================== ==================================================
Bit     Field                Description
======= ==================== ==================================================
10:0    ``tone``             Pilot tone index
16      ``ref_i_negative``   Reference point I is -1 (else +1)
17      ``ref_q_negative``   Reference point Q is -1 (else +1)
======= ==================== ==================================================

``LOOP_GAIN``: bits 3:0 ``kp``, bits 11:8 ``ki``. The proportional term is the
phase error shifted left by ``kp``, and the integral grows by the error shifted
left by ``ki``.

``NCO_NOMINAL`` is the signed nominal phase increment per receive sample.
``NCO_INCREMENT`` is the increment in use, nominal plus the loop output.
``NCO_PHASE`` is the 32-bit phase. A write sets it and produces no slip.
``LOOP_INTEGRAL`` is the integral term. ``SLIP_COUNT`` is the signed count of
slips accepted since reset, NCO and commanded together, wrapping at 32 bits.

``REFERENCE``: bits 1:0 ``offset``, the symbol offset between a receive symbol
and its transmit reference (reset value 1). It is set at bring-up. A bank whose
transmit symbol is older than the one that a receive symbol needs is marked
stale at that symbol's first bin and stays invalid until the mapper refills
it, even if the offset is raised later.

The FEQ window holds one word per tone: tone k at ``0x4000 + 4k`` for k from 0
to 2047. The echo window holds tones 0 to 511 at ``0x6000 + 4k``. The
reference windows read the stored transmit tones 0 to 511 of each bank.

Received bins
-------------

A bin is accepted in cycle n. Its equalized tone is valid on ``eq_*`` in cycle
n+8 when ``eq_ready`` has been high, and the output tone index equals the
input. ``fft_ready`` is registered. It drops when the output buffer (12
entries) could not absorb every tone in flight, so back-pressure on ``eq_ready``
never stalls the pipeline, and throughput is one tone per core cycle while
``eq_ready`` stays high. Tones are delivered in the order of acceptance.

A bin starts a new symbol when its tone index is at or below the previous
bin's, or when it is the first bin after a core reset. The last tone of a
symbol is 2047 in VDSL2 and 511 in ADSL2+. A symbol is in progress from its
first bin until its last tone is accepted or a new symbol starts.

Arithmetic, with Y the bin, H the echo coefficient, X the reference tone of
the same tone index and W the FEQ coefficient, all 16-bit I/Q:

1. ``P = H*X`` exactly (complex).
2. ``D = floor((Y*2^15 - P + 2^14) / 2^15)``, 18 bits, on tones below 512 with
   echo subtraction enabled and the reference bank valid. Otherwise ``D = Y``.
3. ``Z = W*D`` exactly (complex).
4. ``E = sat16(floor((Z + 2^12) / 2^13))`` on I and Q separately, with
   ``sat16`` clipping to -32768 and 32767. E is ``eq_data``.

H is in Q1.15 and W in Q3.13.

Timing loop
-----------

The pilot detector takes ``Zs = floor(Z / 2^13)`` of the pilot tone, with
``Z`` from step 3, and forms ``e = sr*Zs_q - si*Zs_i``, where ``sr`` and ``si``
are the reference point's signs (+1 or -1). The error is saturated to 24 bits.
With ``loop_enable`` set, each pilot bin updates the loop:

1. ``integral = sat32(integral + (e << ki))``
2. ``increment = nominal + sat32((e << kp) + integral)`` with the integral of
   step 1, wrapping at 32 bits

The new increment takes effect no more than 14 core cycles after the pilot bin
is accepted. With ``loop_enable`` clear, the integral keeps its value and the
increment equals ``NCO_NOMINAL``. The increment register is
``NCO_NOMINAL`` plus the loop output at every cycle, so a write to
``NCO_NOMINAL`` takes effect in the next cycle.

The NCO is a 32-bit unsigned phase. For each receive sample n taken from the
receive FIFO, ``phase = phase + increment`` with the increment taken as
signed. An unsigned carry out of bit 31 (increment positive) is a slip of +1.
A borrow (increment negative, result below zero) is a slip of -1. The
fractional delay of sample n is ``mu = phase[31:16]`` after the addition, an
unsigned fraction in [0, 1). The fraction wraps without an extra input sample,
so a slip steps the receive stream by one sample against the office's grid.

Resamplers
----------

Both resamplers are Lagrange interpolators of ``FARROW_TAPS`` taps (T) in
Farrow form. The model's ``farrow`` module gives the constants and is the
reference for every bit. For input samples ``x[n]`` and fractional delay
``mu``:

1. ``V_m = floor((sum_k C[m][k] * x[n-k] + 2^13) / 2^14)`` for m from 0 to T-1,
   with the integer sub-filter coefficients ``C`` of the model, k from 0 to T-1.
2. ``A_(T-1) = V_(T-1)``; ``A_m = floor((A_(m+1) * mu + 2^15) / 2^16) + V_m``
   for m from T-2 down to 0.
3. ``y = sat16(A_0)``.

The receive resampler makes one output for each receive sample, with that
sample's ``mu``. The transmit resampler makes one output for each transmit
sample, with ``mu_tx = 2^16 - 1 - mu`` of the latest receive sample, so it
steps the opposite way and the sum of the two delays stays constant. Each resampler's history starts at zero after a
core reset.

Rotation
--------

A slip of multiple m turns FEQ coefficient W of tone k to
``W' = round(W * T((m*k*4096/N) mod 4096))`` with N 4096 in VDSL2 and 1024
in ADSL2+. The mode and N are taken at the start of a pass. T(a) is the twiddle
for angle ``-2*pi*a/4096``, ``T = (c, -s)``, where c and s are the CORDIC's
cosine and sine of the angle ``2*pi*a/4096`` in Q1.18 (20 bits):

1. ``q = a[11:10]``, ``r = a[9:0]``.
2. ``x = 2547003``, ``y = 0``, ``z = r*2^14``, all signed 28 bits.
3. For i from 0 to 19: if ``z >= 0``: ``x, y, z = x - (y>>>i), y + (x>>>i), z - atan[i]``;
   otherwise ``x, y, z = x + (y>>>i), y - (x>>>i), z + atan[i]``, with
   ``atan = [8388608, 4952084, 2616545, 1328199, 666677, 333664, 166872, 83441,
   41721, 20861, 10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20]``.
4. ``c0 = (x + 8) >>> 4``, ``s0 = (y + 8) >>> 4``.
5. By quadrant q = 0, 1, 2, 3: ``(c, s)`` is ``(c0, s0)``, ``(-s0, c0)``,
   ``(-c0, -s0)``, ``(s0, -c0)``.

The product is ``W'_i = sat16(floor((W_i*T_i - W_q*T_q + 2^17) / 2^18))`` and
``W'_q = sat16(floor((W_i*T_q + W_q*T_i + 2^17) / 2^18))``. The multiple m is the
signed sum of the slips that a coefficient is turned by in one pass position,
from -3 to +3. Echo coefficients take the transmit and receive steps, which
cancel, so each pass writes them back unchanged.

Each symbol's bins use the coefficients turned by every slip whose pass started
before the symbol's first bin, and by no later slip. A pass does not rewrite a
coefficient that the symbol in progress has still to read, and the first bin
of a new symbol is not accepted while a pass runs: ``fft_ready`` is low after
the last tone of a symbol has been accepted while a pass runs or a slip waits.

A slip that arrives while a pass runs joins it. From its arrival position the
pass turns each coefficient by the summed multiple, and at the end of the
coefficients the pass continues from the start up to that position with the
new slip's multiple alone. A slip completes within 3,000 core cycles of its
arrival. A fourth open slip is dropped and sets ``slip_overflow``.

A pass does not start while a register-bus coefficient access is in flight,
and a coefficient access waits until the pass ends. A coefficient read
returns the word as last written by the pass or the bus.

Transmit reference
------------------

The mapper writes tones 0 to 511 of each transmit symbol in ascending order,
with ``map_last`` on the symbol's final tone (tones above 511 are accepted and
discarded). Transmit symbols are counted from 0 after a core reset and symbol
s goes to bank ``s mod 2``. Receive symbols are counted from 0 in the same
way, and receive symbol r uses transmit symbol ``r - offset`` as its echo
reference X. A bank is valid for receive symbol r when it holds the whole of
transmit symbol ``r - offset`` at r's first bin. Otherwise the echo subtraction
is skipped for the symbol, and ``ref_late`` is set if ``r - offset >= 0``.

A bank is held from the first bin of its paired receive symbol until that
symbol ends, whether it read the bank or skipped it. ``map_ready`` is low while
the bank that the next transmit tone would enter is held. Because ``map_ready``
is registered, the mapper can still start a bank in the cycle in which the
bank becomes held; the tones are written and ``ref_overwritten`` is set. A
mapper that runs more than one symbol ahead of reception, as it may before the
first receive symbol after a core reset, overwrites a bank that a later
receive symbol needs, and that symbol reports ``ref_late``.

Converter FIFOs
---------------

Two FIFOs of 16 entries with Gray-coded pointers cross between the sample and
core domains: receive (converter to core) and transmit (core to converter). A
writer writes one entry per item that its producer offers. If the FIFO is full
the item is dropped and the overflow bit is set. A reader starts when its view
of the fill first reaches the start level (8 elastic, 2 minimum latency) and
then takes one entry at each of its turns. At a turn with the FIFO empty, the
underflow bit is set, nothing is taken, and the reader stops until the fill
reaches the start level again.

================ ========================== =================================
FIFO             Writer                     Reader turns
================ ========================== =================================
receive          every sample-clock edge    one per sample-clock edge seen in the core
transmit         each resampled IFFT sample every sample-clock edge
================ ========================== =================================

In the receive FIFO, turns that arrive while ``rxs`` is held by back-pressure
are counted (up to 15) and taken later at one per core cycle. The core pulls
IFFT samples (``ifft_ready``) at one per sample-clock edge seen in the core,
counting missed pulls in the same way, and fills the transmit FIFO to its
start level after each start. ``dac_data`` holds its last value at a reader
turn without an entry. Sample-domain events reach the core's error bits by a
request and acknowledge handshake.

Resets
------

Each domain's reset is asserted asynchronously and released through a
synchronizer on that domain's clock. Registers that drive macro pins are
cleared at a clock edge, so an assertion cannot change a macro access between
edges. The FIFO pointers and handshake registers are cleared by the sample and
core resets together, so the registers that sample them are cleared at the
same instant. With ``test_mode`` high
the synchronizers are bypassed.

=============== =================================================================
Reset           Effect of that reset alone
=============== =================================================================
``core_rst_n``  Empties the tone pipeline, the resamplers, the loop and both
                FIFOs' core sides; registers return to their reset values;
                memories keep their contents; every stream ``valid`` and
                ``ready`` is low; register-bus accesses to the core complete
                with SLVERR
``afe_rst_n``   Empties both FIFOs and resets the divider; ``ifft_ready``
                falls at once; the resamplers keep their histories and
                deliver the samples in flight within 12 core cycles, after
                which ``rxs_valid`` stays low until both sides are out of
                reset and the FIFOs have restarted; no error bit is set
``aresetn``     Drops the transaction in flight; the core is untouched
=============== =================================================================

The first access after a reset ends is served normally: a bin in the first
cycle with ``fft_ready`` high, a register-bus transaction in the first
``aclk`` cycle after ``aresetn`` is released through its synchronizer.

A reset of one domain alone creates no error event, whatever the number of
events before it.

Mode change
-----------

``mode_adsl`` is quasi-static. A change is handled as follows, with the old and
new core clocks named by mode:

1. The core sees ``mode_adsl`` through a synchronizer and holds every stream
   ``valid`` and ``ready`` output low for four old-clock cycles.
2. The core clock mux and the sample clock mux switch. Each stops its output
   low and restarts on the new clock, with no pulse shorter than half the faster
   period.
3. ``mode_ack`` takes the new mode once both muxes run on their new clocks.
4. The stream outputs are released 8 new-clock cycles after ``mode_ack``
   changes.

While ``core_rst_n`` is asserted ``mode_ack`` is low. After the release it
equals ``mode_adsl`` within 12 cycles of the requested core clock, and the
stream outputs stay low until then.

The old clock must keep running until ``mode_ack`` has changed. PLL output A
(``clk_v``) may stop only after ``mode_ack`` rises, and must run for at least
64 of its cycles before ``mode_adsl`` falls. The FIFOs keep their contents.
Register-bus traffic must be idle from the change of ``mode_adsl`` until
``mode_ack`` follows, since ``aclk`` changes with the mode.

Order at shared resources
-------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A tone-path read and a port 0 write of one word in one cycle
     - The read returns the written word
   * - A bus coefficient access and a rotation pass
     - A pass that has started goes first and the access waits until it ends. A pass waits for an access in flight
   * - A slip during a pass, same sign
     - It joins the pass, with the summed multiple from its position
   * - A slip during a pass, opposite sign
     - It joins the pass, and the multiples cancel from its position
   * - The first bin of a symbol during a pass
     - Not accepted until the pass ends
   * - An error event in the cycle of its clearing read
     - The read returns the old bits and the bit is set again
   * - The mapper early (bank still held)
     - ``map_ready`` is low until the paired receive symbol ends
   * - The mapper late (bank incomplete at the first bin)
     - Echo is skipped for that symbol and ``ref_late`` is set
   * - The mapper stopped
     - Later receive symbols skip echo and set ``ref_late``
   * - A core reset alone
     - See `Resets`_. The first bin is accepted once ``fft_ready`` rises
   * - A sample reset alone
     - See `Resets`_. No error event
   * - A register-bus reset alone
     - The transaction is dropped and core registers are unchanged
   * - A mode change under traffic
     - See `Mode change`_. No transfer is lost or repeated
