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
``fft_tag``     in    3        ``rxs_tag`` of the symbol that the bin belongs to
``fft_ready``   out   1        Registered; see `Received bins`_
``rxs_valid``   out   1        Resampled receive sample valid
``rxs_data``    out   16       Resampled receive sample
``rxs_ready``   in    1        FFT accepts the sample
``rxs_first``   out   1        The sample is the first of a framed symbol
``rxs_tag``     out   3        Number of the framed symbol, modulo 8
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
writes. Write-only registers read 0. Reset values apply after ``core_rst_n``.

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
``0x0038``   ``EXTENSION``     RW       ``0x00500140``
``0x003C``   ``SLIP_BOUND``    RW       ``0x00080020``
``0x0040``   ``FRAME_SHIFT``   WO       0
``0x0044``   ``DISPLACEMENT``  RO       0
``0x0048``   ``STEP_MARGIN``   RW       ``0x0000199A``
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
5     ``ref_overwritten``  The mapper started the paired bank in the cycle after the one in which the receive symbol's first bin was accepted
6     ``slip_overflow``    A pass entry found the pass queue full and was dropped
7     ``tag_error``        A bin was accepted with an unexpected ``fft_tag`` (see `Received bins`_)
===== ==================== ==================================================

``STATE``

======= ==================== ==================================================
Bit     Field                Description
======= ==================== ==================================================
0       ``busy``             A step or realignment is pending, the pass queue
                             is not empty or a pass is running
3:1     ``queued``           Entries in the pass queue (0 to 4), the running
                             pass's own included
4       ``mode``             Mode of the core clock (0 VDSL2, 1 ADSL2+), as ``mode_ack``
5       ``rx_started``       The receive FIFO has reached its start level
6       ``tx_started``       The transmit FIFO has reached its start level
======= ==================== ==================================================

``IRQ_ENABLE`` bits 7:0 enable the ``ERRORS`` bits of the same number. ``irq``
is the OR of the enabled error bits, registered on ``aclk``. It is low from the
second ``aclk`` edge after ``core_rst_n`` is asserted until the core has left
its reset, when the error bits are 0.

``SLIP`` commands a step of the receive stream (see `Commanded steps`_). A
write with bit 0 set asks for a step of +1, with bit 1 set for a step of -1.
A write with both bits set asks for +1 and then -1, which cancel, so it has no
effect and queues no pass.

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
``NCO_PHASE`` is the 32-bit phase. A write sets it, clears the integer part of
the receive delay and makes neither a wrap nor a step. ``LOOP_INTEGRAL`` is the
integral term. ``SLIP_COUNT`` is the signed count of stream steps since reset,
natural and commanded together, counted at the midpoint where they are taken
and wrapping at 32 bits. Realignments are not counted.

``REFERENCE``: bits 1:0 ``offset``, the symbol offset between a receive symbol
and its transmit reference (reset value 1). It is set at bring-up. A bank whose
transmit symbol is older than the one that a receive symbol needs is marked
stale at that symbol's first bin and stays invalid until the mapper refills
it, even if the offset is raised later.

``EXTENSION`` holds the cyclic extension length L in samples, bits 9:0 for
VDSL2 (reset 320) and bits 25:16 for ADSL2+ (reset 80). The framer takes the
value of the current mode at each ``rxs_first``.

``SLIP_BOUND`` holds the displacement bound B, bits 7:0 for VDSL2 (reset 32)
and bits 23:16 for ADSL2+ (reset 8). A value of 0 acts as 1. B must not exceed
``ceil(L/2) - 3`` of the same mode, so that a realignment ends inside the
extension.

``FRAME_SHIFT`` moves the framing (see `Frame shift`_). Bits 12:0 hold the
signed shift F in samples.

``DISPLACEMENT``: bits 9:0 hold the window displacement D (signed), bits 27:16
the rotation count M (unsigned, modulo 4096).

``STEP_MARGIN``: bits 15:0 hold the step margin h in units of 2^-16 sample
(reset ``0x199A``, 0.1 sample).

The FEQ window holds one word per tone: tone k at ``0x4000 + 4k`` for k from 0
to 2047. The echo window holds tones 0 to 511 at ``0x6000 + 4k``. The
reference windows read the stored transmit tones 0 to 511 of each bank.
Coefficient words are read and written in the trained frame, turned by M on
their way (see `Coefficient access`_).

Received bins
-------------

A bin is accepted in cycle n. Its equalized tone is valid on ``eq_*`` in cycle
n+8 when ``eq_ready`` has been high, and the output tone index equals the
input. ``fft_ready`` is registered. It drops when the output buffer (12
entries) could not absorb every tone in flight, so back-pressure on ``eq_ready``
never stalls the pipeline, and throughput is one tone per core cycle while
``eq_ready`` stays high. Tones are delivered in the order of acceptance.
``fft_ready`` also stays low between two symbols while a pass is decided or
runs (see `Passes`_).

A bin starts a new symbol when its tone index is at or below the previous
bin's, or when it is the first bin after a core reset or a mode change. The
last tone of a symbol is 2047 in VDSL2 and 511 in ADSL2+. A symbol is in
progress from its first bin until its last tone is accepted or a new symbol
starts. The FFT must send every symbol's tones in ascending order up to the
last tone.

Each bin carries ``fft_tag``, the ``rxs_tag`` of the framed symbol that the FFT
took it from. The tag of the symbol in progress is the tag of the last
accepted bin. A bin that continues the symbol in progress must carry that
tag, and the first bin of a symbol that tag plus one, modulo 8. A bin
accepted with any other tag sets ``tag_error``, is equalized all the same and
sets the tag of the symbol in progress. The first bin after a core reset or a
mode change may carry any tag. An FFT that drops or repeats a symbol
therefore sets ``tag_error`` once, and the passes still follow the tags.

Arithmetic, with Y the bin, H the echo coefficient, X the reference tone of
the same tone index and W the FEQ coefficient, all 16-bit I/Q:

1. ``P = H*X`` exactly (complex).
2. ``D = floor((Y*2^15 - P + 2^14) / 2^15)``, 18 bits, on tones below 512 with
   echo subtraction enabled and the reference bank valid. Otherwise ``D = Y``.
3. ``Z = W*D`` exactly (complex).
4. ``E = sat16(floor((Z + 2^12) / 2^13))`` on I and Q separately, with
   ``sat16`` clipping to -32768 and 32767. E is ``eq_data``.

H is in Q1.15 and W in Q3.13. This D is the echo-free bin. The window
displacement, also written D, appears only in `Receive framing`_ and
``DISPLACEMENT``.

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

The NCO is a 32-bit unsigned phase with a 2-bit signed integer part beside it.
Together they form the receive delay tau = integer + phase / 2^32 in samples.
For each receive sample n taken from the receive FIFO, ``phase = phase +
increment`` with the increment taken as signed. An unsigned carry out of bit
31 (increment positive) is a wrap of +1 and adds 1 to the integer part. A
borrow (increment negative, result below zero) is a wrap of -1 and subtracts
1. The integer part holds at +1 on a carry and at -2 on a borrow. A step that
would take it beyond -2 to +1 leaves the delay undefined. Only offsets far
outside the operating range reach either end. A step of the receive stream
subtracts its sign from the integer part (see `Steps`_).

The delay of receive sample n is ``mu = integer*2^16 + phase[31:16]``, formed
after the sample's addition and after any step taken on the sample. It is an
18-bit signed value in units of 2^-16 sample (Q2.16, -2 to 2). The delay is
continuous across a wrap and leaves [0, 1) between a wrap and the next step.
A larger ``mu`` takes the output from an earlier input sample. A positive
increment, which the loop sets when the converter runs slower than the
office, makes the delay grow and gives steps of +1.

Resamplers
----------

Both resamplers are Lagrange interpolators of ``FARROW_TAPS`` taps (T) in
Farrow form. The model's ``farrow`` module gives the constants and is the
reference for every bit. For input samples ``x[n]`` and delay ``mu``:

1. ``V_m = floor((sum_k C[m][k] * x[n-k] + 2^13) / 2^14)`` for m from 0 to T-1,
   with the integer sub-filter coefficients ``C`` of the model, k from 0 to T-1.
2. ``A_(T-1) = V_(T-1)``; ``A_m = floor((A_(m+1) * mu + 2^15) / 2^16) + V_m``
   for m from T-2 down to 0.
3. ``y = sat16(A_0)``.

The output interpolates the input at ``n - floor((T-1)/2) - mu/2^16``. The
receive resampler makes one output for each receive sample, with that
sample's 18-bit signed ``mu``. In operation ``mu`` stays within -0.5 to 1.5
sample (-32768 to 98303).

The transmit resampler makes one output for each transmit sample, with the
16-bit ``mu_tx = 2^16 - 1 - phase[31:16]`` of the latest receive sample. Its
history takes one IFFT sample for each output, two for the first output whose
``mu_tx`` comes from a phase after a carry, and none for the first output whose
``mu_tx`` comes from a phase after a borrow. More than one wrap between two
transmit outputs, which only increments near half a sample a sample give,
leaves the transmit output undefined. Its delay is therefore continuous
across a wrap and never steps, and the upstream signal stays on the office's
grid. Steps, commanded steps and realignments of the receive stream do not
reach it. Each resampler's history starts at zero after a core reset.

Receive framing
---------------

Resampled receive samples leave on ``rxs`` in framed symbols of S samples,
4,416 in VDSL2 and 1,104 in ADSL2+. The framer numbers the samples of each
symbol with an index i from 0 to S-1, raises ``rxs_first`` with i = 0 and holds
``rxs_tag``, which counts framed symbols modulo 8, with every sample of the
symbol. The first sample after a core reset or a mode change has i = 0 and tag
0. The cyclic extension is i = 0 to L-1, with L from ``EXTENSION``, and its
midpoint is i = floor(L/2). The FFT takes its window from the last N samples of
each framed symbol (N 4,096 or 1,024), so L must not exceed S - N, which is
its reset value. Every move of the stream is made at a midpoint and never
reaches a window.

A move of +1 advances the stream by one sample against the office's grid: the
sample that takes the midpoint carries what the next sample would have
carried. A move of -1 holds it back by one sample. The framer makes a move of
q by dropping or repeating samples at the midpoint, and the natural steps
make theirs through the delay. The midpoint sample is the receive sample that
would take index floor(L/2).

Drop of q samples
   The midpoint sample and the q-1 resampled samples after it are not sent
   and do not advance the index, so the next sample takes index floor(L/2).

Repeat of q samples
   The midpoint sample is sent q+1 times, at indices floor(L/2) to
   floor(L/2) + q.

Every framed symbol keeps exactly S samples unless ``FRAME_SHIFT`` changes it.

Steps
~~~~~

Steps keep the delay near [0, 1). A step of +1 becomes pending when the
``mu`` of a receive sample is at or above ``2^16 + h``, a step of -1 when it is
below ``-h``, with h from ``STEP_MARGIN``. A pending step keeps its sign until
it is taken at the next midpoint: from the midpoint sample on, the integer
part of the delay is lowered by the step's sign s, which moves the stream by s.
The midpoint uses the pending state as it stood before the midpoint sample,
so a delay that crosses its bound on that sample waits for the next
extension. At most one natural step is taken in an extension.

Commanded steps
~~~~~~~~~~~~~~~

A ``SLIP`` write adds +1 for bit 0 and -1 for bit 1 to the commanded step c,
which is clipped to -1 to +1 and taken at the next midpoint. A commanded step
moves the stream as a natural step of the same sign does, by a drop (+1) or a
repeat (-1) of one sample, and leaves the delay unchanged. A commanded and a
natural step at one midpoint add.

Displacement and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The displacement D is the sum of the stream's moves since the framing was last
set by a core reset, a mode change, a ``FRAME_SHIFT`` write or a realignment.
A positive D means that the windows hold office samples later than the trained
position. When D reaches B or -B after a midpoint, with B from ``SLIP_BOUND``
(0 acting as 1), a realignment is pending, and the next midpoint returns the
window to its trained place. At every midpoint, in this order:

1. s is the pending natural step and c the commanded step (0 if none).
2. If a realignment is pending, q = -(D + s), else q = c. The framer drops q
   samples if q > 0 and repeats -q samples if q < 0.
3. The net move is m = s + q, and D becomes D + m, which is 0 after a
   realignment.
4. ``SLIP_COUNT`` adds s + c, and the natural and commanded steps are no longer
   pending.
5. If m is not 0, a pass entry (the symbol's ``rxs_tag``, m) is queued.
6. A realignment becomes pending if D is at or beyond B or -B.

A commanded step at a realigning midpoint is therefore absorbed into the
realignment. Natural steps alone keep D within ±B, and a commanded step at the
midpoint where D reaches ±B can take it one further for one symbol. Every
window thus stays within B samples, or B+1 with commanded steps, of its
trained place.

Frame shift
~~~~~~~~~~~

A ``FRAME_SHIFT`` write of F moves the end of a framed symbol by F samples
without touching the data. Let j samples of the symbol in progress have been
sent and let len be its length (S unless shifted). If F is at or beyond ±S the
write has no effect. Otherwise, if len + F > j, the symbol in progress ends
after len + F samples, so a positive F delays the next ``rxs_first``.
Otherwise the next symbol is S + F samples long, and a later write of this
kind in the same symbol replaces it. Every write with F within ±(S-1) sets D to 0
and clears a pending realignment. It keeps M, the pass queue and pending
steps.

Passes
------

A pass turns every stored coefficient by the net move m of one midpoint, so
that the symbol whose extension held the midpoint and every later symbol are
equalized in their moved windows, and no earlier symbol is. Each midpoint with
m not 0 queues an entry of its tag and m. The queue holds four entries, the
running pass's own included. An entry that finds it full is dropped and sets
``slip_overflow``.

Passes run between symbols. The tone path is between symbols after a core
reset or a mode change and from the cycle in which the last tone of a symbol
is accepted. While it is between symbols and the queue is not empty,
``fft_ready`` is low and the tone path waits for the next bin to be presented
(``fft_valid`` high). With d = (``fft_tag`` - head tag) mod 8:

* If d is 0 to 3, the head's pass runs. The head is then removed and the test
  is made again on the same bin.
* If d is 4 to 7, the bin belongs to a symbol before the head's. ``fft_ready``
  rises and the head waits for a later symbol end.

``fft_ready`` rises as soon as the queue is empty. A pass starts once the port
1 read of the last accepted bin is done. ``fft_ready`` is low from the pass's
first cycle until the cycle after its last write. The FFT must therefore be
able to hold a presented bin for up to 2,710 core cycles for each pass that
runs before it: one pass in operation, four if the FFT has dropped symbols.

A pass reads all 2,560 words on port 1 and writes each back on port 0, turned
by m, at one word a cycle. The mode and N are taken at the start of the pass.
A pass takes at most 2,700 core cycles from its first cycle to its last write,
whatever the streams do, because no bin is accepted meanwhile. The figures
``slip_cycles_vdsl`` and ``slip_cycles_adsl`` are the worst pass in that mode,
from its first cycle (the first cycle of ``fft_ready`` low for the pass) to its
last coefficient write, over every pass of the bench's slip runs, stalled and
slow-stream cases included. M takes the pass's m at its last write, modulo
4096.

Turning a word of tone k by a multiple m uses the angle
``a = (m*k*4096/N) mod 4096``, with N 4096 in VDSL2 and 1024 in ADSL2+. An FEQ
word W becomes ``W*T(a)`` and an echo word H becomes ``H*conj(T(a))``, because
the FEQ undoes the window's move and the echo estimate follows it. T(a) is the
twiddle for the angle ``-2*pi*a/4096``, ``T = (c, -s)``, where c and s are the
CORDIC's cosine and sine of the angle ``2*pi*a/4096`` in Q1.18 (20 bits):

1. ``q = a[11:10]``, ``r = a[9:0]``.
2. ``x = 2547003``, ``y = 0``, ``z = r*2^14``, all signed 28 bits.
3. For i from 0 to 19: if ``z >= 0``: ``x, y, z = x - (y>>>i), y + (x>>>i), z - atan[i]``;
   otherwise ``x, y, z = x + (y>>>i), y - (x>>>i), z + atan[i]``, with
   ``atan = [8388608, 4952084, 2616545, 1328199, 666677, 333664, 166872, 83441,
   41721, 20861, 10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20]``.
4. ``c0 = (x + 8) >>> 4``, ``s0 = (y + 8) >>> 4``.
5. By quadrant q = 0, 1, 2, 3: ``(c, s)`` is ``(c0, s0)``, ``(-s0, c0)``,
   ``(-c0, -s0)``, ``(s0, -c0)``.

The FEQ product is ``W'_i = sat16(floor((W_i*c + W_q*s + 2^17) / 2^18))`` and
``W'_q = sat16(floor((W_q*c - W_i*s + 2^17) / 2^18))``. The echo product is
``H'_i = sat16(floor((H_i*c - H_q*s + 2^17) / 2^18))`` and
``H'_q = sat16(floor((H_q*c + H_i*s + 2^17) / 2^18))``. The twiddle of angle
0 is exactly (262144, 0), so a multiple of 0 leaves a word unchanged.

Coefficient access
~~~~~~~~~~~~~~~~~~

The memory holds each coefficient turned by the rotation count M, so that
software reads and writes the coefficients of the trained window. A
coefficient write with all four byte strobes stores the written word turned by
M. A read returns the stored word turned by -M (4096 - M). A write with some
strobes off turns the stored word by -M, replaces the strobed bytes, turns the
result by M and stores it. Turning uses the pass arithmetic above, FEQ or echo
by the window. With M of 0 every access is exact. Otherwise a word read back
after a write may differ from the written word by one unit in I and Q.
Reference windows are not turned.

A pass does not start while a register-bus coefficient access is in flight,
and a coefficient access waits until the pass ends.

Transmit reference
------------------

The mapper writes tones 0 to 511 of each transmit symbol in ascending order,
with ``map_last`` on the symbol's final tone (tones above 511 are accepted and
discarded). The symbols fill the two banks in turn. They are numbered modulo 8
from 0, starting with the first symbol that the mapper begins after a core
reset or a mode change, so symbol s goes to bank ``(s + b) mod 2``. A core
reset sets b to 0. A mode change empties both banks but keeps the alternation:
a symbol that the mapper has begun finishes in its own bank without a number
and is never a reference, and b is fixed at the change so that symbol 0 takes
the bank that the mapper's next symbol would have taken without the change. A
receive symbol whose bins carry the tag t uses transmit symbol
``(t - offset) mod 8`` as its echo reference X. A bank is valid for the receive
symbol when it holds the whole of that transmit symbol at the symbol's first
bin, judged by the 3-bit numbers. Otherwise the echo subtraction is skipped for
the symbol, and ``ref_late`` is set unless the symbol has no partner. The
receive symbols without a partner are those whose tags, counted from 0 at a
core reset or a mode change, are below ``offset``.

A bank is held by its paired receive symbol, whether the symbol reads it or
skips it, and a symbol without a partner holds none. With the symbol's first
bin accepted in cycle n and its last tone in cycle m, ``map_ready`` is low in
cycles n+2 to m+1 while the bank that the next transmit tone would enter is
held. A bank that the mapper starts in cycle n is incomplete at that bin, so
the symbol skips echo and sets ``ref_late``. A bank started in cycle n+1, while
``map_ready`` is still high, takes one word, which the symbol has already read,
and ``ref_overwritten`` is set. A mapper that runs more than one symbol ahead of reception, as it may before the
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

The sample side counts its clock edges in a two-bit Gray code that the core
reads through a synchronizer, so every sample-clock edge gives one turn, also
where two edges fall between core clock edges while the core clock mux changes
clocks. In the receive FIFO, turns that arrive together or while ``rxs`` is
held by back-pressure are counted (up to 15) and taken later at one per core
cycle. The core pulls
IFFT samples (``ifft_ready``) at one per sample-clock edge seen in the core,
one more at each NCO carry and one fewer at each borrow, as the transmit
resampler takes them. It counts missed pulls in the same way. After each
start it keeps the entries that it sees in the transmit FIFO, together with
its pulls still in the resampler, at two above the start level, so that the
FIFO cannot run empty at the minimum-latency level while its pointers cross.
At a steady rate, when the sample side takes an entry, the entries written
after it number the start level in VDSL2 and the start level plus one in
ADSL2+. In the receive FIFO they number the start level less one.
An NCO carry delays one transmit entry. The resampler takes the extra IFFT
sample in a cycle of its own, so the next entry is written one core cycle
late but taken at its usual edge. Its latency is therefore up to one core
cycle shorter, and one take may find one entry fewer written after it.
``dac_data`` holds its last value at a reader turn without an entry.

A mode change holds ``ifft_ready`` low while the sample side may already run at
the new rate. Before the hold the core therefore tops up the transmit FIFO: it
pulls one more IFFT sample in each cycle in which its entries, its pulls in the
resampler and its pulls not yet taken number fewer than 14, and it makes as
many fewer pulls at the turns that follow. The transmit resampler keeps writing
the FIFO during the hold. The FIFO thus covers the turns of the hold and then
returns to its steady fill.
Sample-domain events reach the core's error bits by a request and
acknowledge handshake.

Resets
------

Every reset must be asserted after power-up, because the block's behaviour is
defined only from a reset. Each domain's reset is asserted asynchronously and
released through a synchronizer on that domain's clock. Registers that drive
macro pins are cleared at a clock edge, so an assertion cannot change a macro
access between edges. Either reset alone empties both FIFOs, clearing the
pointers and handshake registers at both ends. Each end is cleared by its own
domain's reset at once, and by the other domain's reset at the second or third
edge of its own clock after the assertion, so ``ifft_ready``, the receive
stream and ``dac_data`` change only at edges of their own clocks. With
``test_mode`` high the synchronizers are bypassed.

=============== =================================================================
Reset           Effect of that reset alone
=============== =================================================================
``core_rst_n``  Empties the tone pipeline, the resamplers, the loop and both
                FIFOs; registers return to their reset values; clears the
                pass queue, a running pass, D, M, pending steps and
                realignments and the delay's integer part; the framer
                restarts at i = 0 with tag 0 and the tone path takes any tag
                on its first bin; memories keep their contents, turned as
                they were, and transmit tones taken in the last two cycles
                before the assertion may be missing from their bank; every
                stream ``valid`` and ``ready`` is low; register-bus accesses
                to the core complete with SLVERR
``afe_rst_n``   Empties both FIFOs and resets the divider; ``ifft_ready``
                falls at the second or third core clock edge after the
                assertion; the resamplers keep their histories and deliver
                the samples in flight within 2T + 4 core cycles while
                ``rxs_ready`` is high, T being ``FARROW_TAPS`` (12 at four
                taps), after which ``rxs_valid`` stays low until both sides
                are out of reset and the FIFOs have restarted; the framer, D, M, the
                queue and pending steps are kept, and the framing slips
                against the office's symbols by the samples lost; no error
                bit is set
``aresetn``     Drops the transaction in flight; the core is untouched; a
                write taken before the assertion and not yet answered may or
                may not take effect
=============== =================================================================

After a core reset alone, bins that the FFT still holds from before the reset
are equalized with the coefficients as stored, and the first symbol framed
after the reset sets ``tag_error`` unless its tag happens to follow theirs.
Coefficients must be reloaded after a core reset, because M restarts at 0.

The first access after a reset ends is served normally: a bin in the first
cycle with ``fft_ready`` high, a register-bus transaction in the first
``aclk`` cycle after ``aresetn`` is released through its synchronizer, and a
register-bus transaction taken from the fourth ``aclk`` edge after
``core_rst_n`` is released; one taken earlier may be answered SLVERR.

A reset of one domain alone creates no error event, whatever the number of
events before it.

Mode change
-----------

``mode_adsl`` is quasi-static. A change is handled as follows, with the old and
new core clocks named by mode:

1. The core sees ``mode_adsl`` through a synchronizer and tops up the transmit
   FIFO (see `Converter FIFOs`_) for at most 16 old-clock cycles.
2. It holds every stream ``valid`` and ``ready`` output low for four old-clock
   cycles.
3. The core clock mux and the sample clock mux switch. Each stops its output
   low and restarts on the new clock, with no pulse shorter than half the faster
   period.
4. ``mode_ack`` takes the new mode once both muxes run on their new clocks.
5. The stream outputs are released 8 new-clock cycles after ``mode_ack``
   changes.

While ``core_rst_n`` is asserted ``mode_ack`` is low. After the release it
equals ``mode_adsl`` within 12 cycles of the requested core clock, and the
stream outputs stay low until then. In ADSL2+ ``mode_ack`` also waits until the
sample mux runs on ``afe_div4``, up to 12 ``afe_clk`` cycles after ``afe_rst_n``
is released, so with ``afe_rst_n`` released shortly before ``core_rst_n`` it
follows within 30 core cycles of the release of ``core_rst_n``. ``fft_ready``
and ``map_ready`` rise in the cycle after ``mode_ack`` takes the mode, and in
VDSL2, where ``mode_ack`` stays low, within the same bound.

The old clock must keep running until ``mode_ack`` has changed. PLL output A
(``clk_v``) may stop only after ``mode_ack`` rises, and must run for at least
64 of its cycles before ``mode_adsl`` falls. The FIFOs keep their contents,
and every sample-clock edge during the change counts as a turn, so the fills
do not drift over repeated changes. Every converter sample crosses the change
once in each direction and no FIFO error bit is set, in both FIFO settings,
while ``rxs_ready`` stays high and ``ifft_valid`` is high whenever
``ifft_ready`` is.
A mode change clears the pass queue, a running pass, D, M, pending steps and
realignments and the delay's integer part, restarts the framer at i = 0 with
tag 0 and lets the tone path take any tag on its first bin, as a core reset
does. A running pass stops at the first core clock edge after ``mode_ack``
changes, and its operations still in flight are cancelled, so each pass word
is either turned or left as it was. The coefficients of the new mode are loaded after the
change, and the first register-bus access after ``mode_ack`` is served
normally. Register-bus traffic must be idle from the change of ``mode_adsl``
until ``mode_ack`` follows, since ``aclk`` changes with the mode.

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
   * - A midpoint move while a pass runs
     - Its entry is queued and passes before the first bin of its own symbol
   * - A natural and a commanded step at one midpoint
     - They add; one entry of m = 2, -2 or none is queued
   * - A step at a realigning midpoint
     - One entry turns the coefficients back by D
   * - The first bin of a symbol with an entry of its tag queued
     - Not accepted until that entry's pass ends
   * - The first bin of an earlier symbol with entries queued
     - Accepted with the coefficients as they are
   * - A fifth pass entry
     - Dropped, ``slip_overflow`` set
   * - A bin with an unexpected tag
     - Equalized, ``tag_error`` set
   * - An error event in the cycle of its clearing read
     - The read returns the old bits and the bit is set again
   * - The mapper early (bank still held)
     - ``map_ready`` is low until the cycle after the paired receive symbol's last tone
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
