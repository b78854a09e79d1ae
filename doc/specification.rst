grenfell-cdr specification
==========================

``grenfell_cdr`` recovers the central office's sample timing for one VDSL2 or
ADSL2+ line and equalizes every received tone. Converter samples cross into the
core through an asynchronous FIFO and are resampled onto the office's grid by a
Farrow interpolator before they go to the FFT. Bins come back from the FFT,
lose an echo estimate built from the transmitted tones, and pass the
frequency-domain equalizer (FEQ) on their way to the demapper. The equalized
pilot tone drives a phase detector, a proportional-integral loop filter and a
numerically controlled oscillator (NCO), which steers the receive resampler and
the transmit resampler. The block frames the receive symbols itself. The
receive delay runs on past a wrap of the NCO, and the receive stream steps by
one sample only at the midpoint of the next cyclic extension, where no FFT
window sees it. Between two symbols a rotation engine turns every stored
coefficient by the step, so that the equalized tones do not move.

The block is one flat level in sky130hd. It holds about 37,000 standard cells
and seven ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, and its core runs at
79.488 MHz. Ports, registers and arithmetic are specified in the interface
document. This document gives the structure behind them.

Clocking
--------

========== ===================== ============== =============== ===============
Clock      Source                VDSL2          ADSL2+          scan shift
========== ===================== ============== =============== ===============
clk_v      port, PLL output A    12.5805 ns,    mux select only mux select only
                                 core
clk_a      port, PLL output B    mux select     25.161 ns, core mux select only
                                 only
aclk       port                  25.161 ns      50.3221 ns      not used
afe_clk    port, converter       56.6123 ns,    divider and     divider and
                                 sample         mux only        mux only
afe_div4   divider on afe_clk    mux select     226.449 ns,     mux select only
                                 only           sample
scan_clk   port, tester          not used       not used        40 ns, all
                                                                functional
                                                                registers
========== ===================== ============== =============== ===============

Three domains reach the logic. The core domain runs on ``clk_v`` or ``clk_a``
through the glitch-free rate mux ``u_core_mux``, the test mux and a clock gate
per unit. The sample domain runs on ``afe_clk`` or its divide-by-4 through the
glitch-free sample mux ``u_smp_mux``, its test mux and a gate. The register-bus
domain runs on ``aclk`` through its test mux and a gate.

Each glitch-free mux synchronizes its select on each input clock with two
flip-flops clocked on that clock's falling edge. The second flip-flop of each
side is the enable register (``enable0_q``, ``enable1_q``). A side's enable
can only rise after the other side's has fallen, so the output stops low and
restarts on the new clock with whole pulses. The output gate is one kit cell.
These select flip-flops run on the raw clocks and are kept out of the scan
chains. In timing analysis the mode is fixed by case analysis on the enable
register outputs, because case analysis cannot pass through the registers
themselves.

``aclk`` is half the core clock with aligned rising edges, so paths between the
register bus and the core are timed, and the ``aclk`` tree is balanced to the
core tree's mean insertion within 0.3 ns. The sample domain is asynchronous to
both, and every crossing goes through a two-flop synchronizer, a Gray-coded FIFO
pointer or sample-edge count, or a request and acknowledge handshake.

Each reset port is asserted asynchronously and released through a
``reset_sync`` on every clock that it reaches, whose edge-cleared output
(``rst_sync_n``) asserts at the first edge after the port. A register that one
reset clears asynchronously feeds only registers, clock-gate enables and macro
pins that the same reset clears, asynchronously or at their own edges, because
a clear that reaches a running register between its edges can split a word or
cut a gated clock pulse. The converter FIFOs therefore take each domain's reset
asynchronously at that domain's end and at the edges of the other end's clock
from the edge-cleared output of a synchronizer on that clock. The core clock
stops while ``core_rst_n`` is asserted, and the core's sync-cleared registers
take their reset values only at its first edges after the release, so ``irq``
is held low from a synchronizer of the core's internal reset on ``aclk``.
``make reset-structure`` checks the rule on the synthesized netlist.

Clock tree budget
~~~~~~~~~~~~~~~~~

The insertion delay from the clock pin through the rate mux must stay at or
under 3.5 ns at every corner in both modes. At ss_100C_1v60 every cell stage
of the tree costs 0.25 to 0.6 ns, while a millimetre of met3 or met4 adds
little more than its load on the driving cell, so the tree is built with as
few stages as the distances allow.

The rate mux and both test muxes sit right below the ``clk_v``, ``clk_a`` and
``aclk`` pins on the north edge, so each pin buffer drives a short wire and
the mux inputs see sharp edges. The select registers of the rate mux hang
on their own buffer beside the pin buffer. Each test mux drives a root
buffer, and the root buffer drives one tap (a clkbuf_16) for every group of
about three clock gates. Each tap drives its wire straight to its gates on
met3 and met4, with a repeater for each 1.2 mm. A clock gate whose registers
span more than 700 µm (half perimeter) is copied, one copy for each group of
its registers, so that no branch behind a gate crosses the die. The tree
builder builds only the branches behind the gates, and delay cells ahead of
the early gates bring every branch's mean arrival within 0.25 ns of the
latest on the same trunk. The ``aclk`` trunk is then delayed ahead of its test
mux to the core trunk's mean arrival.

================================================ ============
Element, latest branch at ss                     Delay
================================================ ============
Pin buffer, short wire                           0.24 ns
Rate mux                                         0.28 ns
Test mux                                         0.35 ns
Root buffer to the taps                          0.45 ns
Tap, about 1.2 mm                                0.5 ns
Repeater to the gates                            0.5 to 0.65 ns
Clock gate                                       0.35 to 0.55 ns
Branch behind the gate, three levels             0.55 to 0.7 ns
Total                                            3.2 to 3.7 ns
================================================ ============

The far ends of the tree lie about 2.4 mm of wire from the pins: the outer
clock pins of the south macros and the stream registers along the east edge.
The latest branches therefore stay close to the cap at ss, and the figures
measured on the routed layout are in the runs (clock insertion table).

Clock gating
------------

Every core register sits behind one ``clk_gate`` cell (an ``sdlclkp`` with
``scan_en`` on its test enable) clocked from the core trunk, so the path from
a clock pin to any register holds exactly one rate mux, one test mux and one
gate. The control registers of a unit keep the unit's enable, which is open at
every edge at which one of them can change: in reset, at a change of the
stream hold, at a restart, at a transfer and for a hold count after the last
transfer in. Datapath registers are grouped by the edge at which a sample
reaches them, and a group is clocked only at the edges at which a valid sample
enters it. Its enable is a register or one gate behind registers, and it stays
low while the sample domain is in reset or the stream is held, because no
sample is then taken.

Reset terms stay in the enables of registers that have a reset value only.

Resamplers
~~~~~~~~~~

A resampler takes a sample at edge 0 and pushes its output into the output
storage at edge 2T, where T is ``FARROW_TAPS``. The valid bit ``valid_q[k]``
is set at edge k for a take with an output, so the group at edge k is enabled
by ``valid_q[k-1]``. The history has an enable of its own, because a transmit
take after an NCO carry shifts the history without an output, and a take
after a borrow makes an output without a shift. The control group (valid bits,
framing marks, output head, buffer pointers, occupancy, ``in_ready``,
``out_valid`` and the repeat count) keeps ``rx_enable`` and ``tx_enable``. Each
resampler has 2T + 2 datapath gates (``u_gate_rx_history``,
``g_gate_rx_stage[k]``, ``u_gate_rx_storage`` and the same for ``tx``).

=========== =================================== =================== ================== =================================
Group       Registers                           Enable              Held while closed  Why no output depends on it
=========== =================================== =================== ================== =================================
History     ``history_q``                       take with a shift   the last T samples It changes only at a take with a
                                                                    shifted in         shift, so no change is missed.
Edge 0      ``mu_q[0]``                         take with an output the delay of the   ``mu_q[1]`` copies it only at an
                                                                    last output        edge with ``valid_q[0]``.
Edge k,     ``mu_q[k]``, ``partial_q`` (k = 1), ``valid_q[k-1]``    the values of the  The next edge's group, or at edge
1 to 2T - 1 ``v_q`` stage k - 2, step j's                           last output        2T - 1 the push, takes them only
            ``sum_q`` and ``carry_q``                                                  with ``valid_q[k]``, which is set
            (k = 3 + 2j), ``accumulate_q``                                             at the edge that writes them.
            (k = 4 + 2j)
Storage     ``storage_q``                       push or restart     its entries        It changes only at the write of a
                                                                                       pushed output or at a restart, so
                                                                                       no change is missed.
=========== =================================== =================== ================== =================================

An immediate assertion in ``farrow`` checks each row at every control edge
after reset: the enable is high wherever a valid sample enters the group.

Rotation engine, transmit FIFO and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the rotation engine the pass queue, the pass control, the port 1 selects,
the write requests and every stage valid bit, those of the CORDIC included,
stay on the unit's gate, so a step queued between passes, a restart and a
reset are seen as before. Each operation stage is clocked at the edge after
its valid bit is set, which is once for a bus turn and once a position in a
pass.

A restart that stops a pass, in ``RUN`` or ``DRAIN``, clears the operation
stage valid bits, ``angle_valid_q`` and the valid bit of every CORDIC stage at
the same edge. The unit gate therefore closes over an empty pipeline, and every
stage gate stays closed until the next bus turn or pass. A restart in ``IDLE``
or ``WAIT`` stops no pass and clears none of these bits, so a bus turn in
flight at that edge finishes with its own twiddle, the one of its tone and of M
as it was when the turn was taken.

.. list-table::
   :header-rows: 1
   :widths: 14 18 26 18 34

   * - Group
     - Gate
     - Registers
     - Enable
     - While closed
   * - Operands
     - ``u_gate_rot_operand``
     - ``operand_tone_q``, ``operand_multiple_q``, ``operand_mode_q``
     - ``issue`` or ``turn_request``
     - The last operation's words. The angle products read them only at the edge after a start.
   * - Angle products
     - ``u_gate_rot_product``
     - ``product_low_q``, ``product_high_q``, ``product_mode_q``
     - ``stage_valid_q[1]``
     - The last operation's products, read only by the angle stage under ``stage_valid_q[2]``.
   * - Angle
     - ``u_gate_rot_angle``
     - ``angle_q``
     - ``stage_valid_q[2]``
     - The last angle. The first CORDIC stage takes it only under ``angle_valid_q``.
   * - CORDIC stages 1 to 9
     - ``u_gate_rot_twiddle0`` to ``u_gate_rot_twiddle8``
     - ``x_q``, ``y_q``, ``z_q``, ``quadrant_q`` of each stage
     - The stage's input valid bit
     - The last valid angle's iterates, where release 1.0 ran the stages free. The next stage reads them only with their valid bit.
   * - Twiddle
     - ``u_gate_rot_twiddle9``
     - ``cos_q``, ``sin_q``
     - ``valid_last``
     - The last twiddle, read only under ``twiddle_valid``.
   * - Multiplier operands
     - ``u_gate_rot_data``
     - ``twiddle_re_q``, ``twiddle_im_q``, ``coefficient_q``
     - ``stage_valid_q[13]``
     - The last valid operation's operands. A valid operation at stage 13 always meets ``twiddle_valid``, so only a cancelled operation's twiddle is no longer taken.
   * - Carry-save rows
     - ``u_gate_rot_carry``
     - ``sum_re_q``, ``carry_re_q``, ``sum_im_q``, ``carry_im_q`` of ``u_multiplier``
     - ``stage_valid_q[14]``
     - The last valid operation's rows, which ran free before. The product stage reads them only under ``stage_valid_q[15]``.
   * - Products
     - ``u_gate_rot_sum``
     - ``p_re``, ``p_im`` of ``u_multiplier``
     - ``stage_valid_q[15]``
     - The last valid products, read only by the result stage under ``stage_valid_q[16]``.
   * - Result
     - ``u_gate_rot_result``
     - ``write_address_q``, ``write_data_q``
     - ``stage_valid_q[16]``
     - The last result. The banks read it only with ``write_request`` and the register file only with ``turn_valid``, both set at the edge that loads it.
   * - Transmit FIFO entries
     - ``u_gate_tx_memory``
     - ``memory_q`` of ``u_tx_fifo``
     - ``wr_valid``, the transmit resampler's output valid
     - The queued samples. An entry is written only when a sample is offered and the queue has room.
   * - Configuration
     - ``u_gate_regs_configuration``
     - Control, interrupt enable, pilot, loop gain, nominal increment, reference, extension, bound and step margin registers, ``phase_write_data_q``, ``frame_shift_value_q``
     - Reset, or ``bus_request`` and ``bus_write`` with ``bus_address[12]`` low
     - The configured values. Register writes are the only bus writes below word address 4,096, so the gate stays closed while the coefficient windows are written.
   * - Slip count
     - ``u_gate_regs_slip_count``
     - ``slip_count_q``
     - Reset, or ``slip_count_delta`` not 0
     - The count, which changes only by the framer's delta.

The operand, angle product, angle, twiddle, coefficient, result, FIFO entry,
configuration and slip count registers load under the same conditions as in
release 1.0, since each gate's enable covers the write enable that the
register keeps or replaces, so they hold the same values at every edge. The
CORDIC stages, the multiplier operands' twiddle and the multiplier's two
stages now hold the last valid operation instead of following every cycle.
Every reader of those registers is a stage that loads only under a valid bit
of the same operation, so no output depends on the edges they miss.

Each enable is checked by an assertion in the RTL at every edge of the unit's
clock: the gate is open wherever a valid operation enters the group, a
register write is taken, the slip count steps or a reset is held. A further
assertion in ``rotation_engine`` checks that no angle or CORDIC valid bit is
set while the unit gate's enable (``active``) is low. The engine's clock stops
with that enable, so this assertion has no clock and is evaluated at the end of
every time step in which a valid bit or the enable changes. The assertions are
left out of synthesis.

Modes
-----

Three modes close on one layout: ``vdsl``, ``adsl`` and ``shift``. In
``vdsl`` and ``adsl`` the core and sample muxes are fixed by case analysis and
``test_mode`` is 0. In ``shift`` ``test_mode`` is 1 and ``scan_clk`` clocks every
functional register. The raw clocks are created in every mode, because the
mux select flip-flops and the divider sit ahead of the test muxes and need a
clock even where the source is stopped.

A mode change is a handshake with the chip clock controller, given in the
interface document. The core holds its stream handshakes low for four
old-clock cycles before the rate mux switches, so that no neighbour, which runs
on the pin clocks, sees a transfer while the core clock is stopped. Before the
hold it tops up the transmit FIFO, because the converter may take samples four
times faster while the IFFT is held. The core clock can stop for more than one
``afe_clk`` period while its mux changes clocks, so sample-clock edges reach
the core as a two-bit Gray count, which counts up to three edges between core
edges.

Units
-----

============================== ========= =========================================
Unit                           Domain    Function
============================== ========= =========================================
clk_glitch_free_mux, clk_div4, each      Clock selection, division, gating, test
clk_test_mux, clk_gate                   selection
reset_sync, sync_bit,          each      Reset release, single-bit and event
event_sync                               crossings
mode_switch                    core      Mode change protocol and ``mode_ack``
adc_capture, dac_launch        sample    Converter registers and ``dac_strobe``
converter_fifo (two)           both      16-entry Gray-pointer FIFOs
farrow (two)                   core      Receive and transmit resamplers
receive_framer                 core      Symbol framing, steps, realignment, tags
nco, loop_filter,              core      Timing loop
pilot_detector
tone_path, complex_multiplier  core      Echo subtraction, FEQ, output buffer
tx_reference                   core      Reference ping-pong for the echo path
rotation_engine,               core      Pass queue, coefficient rotation, bus
twiddle_cordic                           accesses turned by M
coef_bank (seven)              core      Macro capture, forwarding, port 0 arbitration
axi_lite_slave, register_file  bus, core Configuration, status, coefficient access
============================== ========= =========================================

Resamplers
~~~~~~~~~~

Each resampler is a Lagrange interpolator of ``FARROW_TAPS`` taps in Farrow
form. The sub-filters are constant-coefficient FIR filters whose integer
constants come from the reference model, and their outputs are combined by a
Horner chain of ``FARROW_TAPS - 1`` multiplications by the 16-bit fractional
delay. A whole multiply and add does not fit one stage at ss (about 12.1 ns
against 11.9 ns), so each Horner step takes two stages, carry-save and then
carry-propagate. A resampler accepts one sample per core cycle, although
samples arrive only every 4.5 core cycles in VDSL2 and every 9 in ADSL2+. An
output buffer with credits absorbs back-pressure, so the arithmetic pipeline
never stalls.

Tone path
~~~~~~~~~

A bin accepted in cycle n leaves in cycle n+8, against the limit of 10.

============ ===================================================================
Edge         Work
============ ===================================================================
n+1          Bin, tone and bank select registered at the port
n+2          Macros latch the port 1 address (FEQ bank ``tone[10:9]``, echo if
             ``tone < 512``, reference bank)
n+3          Read data, valid after the falling edge, captured at each macro
n+4, n+5     Echo product H·X in carry-save form, then resolved with Y subtracted
n+6, n+7     FEQ product W·D in carry-save form, then resolved
n+8          Round, saturate, output register, ``eq_valid``
============ ===================================================================

Each complex multiplier forms radix-4 Booth partial products for both real
products of an output (18 rows) and reduces them to carry-save form in six
full-adder levels, about 9.2 ns at ss. Plain array rows would need eight levels
and leave no margin for wire. The second stage adds the pair and the addend
with one carry-propagate adder. ``fft_ready`` is registered and drops when the
12-entry output buffer could not absorb every tone in flight, so back-pressure
on ``eq_ready`` never stalls the macro pipeline.

Timing loop
~~~~~~~~~~~

The detector takes the equalized pilot before rounding at edge n+7 and forms
the error with adders only, registered at n+8. The loop filter registers at n+9
and n+10, and the NCO increment takes the new value at n+11, against the limit
of 14. The NCO phase advances once per receive sample. A carry or borrow moves
a 2-bit integer part beside it, and the two form the receive delay, which is
continuous across a wrap.

Receive framing
~~~~~~~~~~~~~~~

The receive resampler makes one output per converter sample, so the office's
symbols drift against a count of samples by up to 50 ppm: 0.22 sample a symbol
in VDSL2 (4,416 × 50 ppm) and 0.055 in ADSL2+ (1,104 × 50 ppm). The framer
counts S samples a symbol from a position that software sets once with
``FRAME_SHIFT`` at training, and takes every step of the stream at the midpoint
of a cyclic extension, the first L samples of a framed symbol. A step there
moves only samples that no window uses, and it reaches the FFT as a phase ramp
of 2π·k/N over tone k on the symbols that start after it.

The step margin h keeps a loop whose offset passes near zero from stepping at
almost every symbol. Such a loop holds the delay near a whole sample, where
its jitter would cross the wrap back and forth. After a step of +1 the delay is
at least h, and a step of -1 needs it below -h, so a pair of opposite steps
needs a swing of 2h, 0.2 sample at the reset value of 0.1. With a pilot
jitter of 1.3 degrees the model's loop moves the delay by at most 0.08 sample
peak to peak in VDSL2 and 0.13 in ADSL2+ near zero offset, and no pass runs in
a second at 0 or ±0.001 ppm, against 264 to 502 passes a second without the
margin (record ``model-slip-v5``).

Until the step the delay runs outside [0, 1) by up to h, plus the drift of the
symbol that passes before the next midpoint (0.22 sample in VDSL2, 0.06 in
ADSL2+), plus the jitter. The model saw -0.321 to 1.321 sample in VDSL2 and
-0.155 to 1.155 in ADSL2+ over 400 steps (record ``model-slip-s1``). The
receive resampler is specified for -0.5 to 1.5 sample. Its 18-bit delay
reaches -2 to 2, and the Horner multipliers take an 18-bit signed operand. At
the ends of the range the 4-tap resampler's error is 4.3 dB above its error at
mid-sample, -37 dB up to tone N/8 and -15 dB up to N/4 (record
``model-slip-range``).

Each step moves the window by one sample against the office's symbol, and the
displacement D counts the moves. The window must keep the channel's spread
inside the extension wherever it sits. With an allowance A for that spread
before the trained window and B samples of movement on either side,
``L >= A + 2B``. An allowance of 14.5 µs (256 samples in VDSL2, 64 in ADSL2+)
covers the line, the converter filters and the resamplers, and it leaves
B = (L - A)/2, which gives the reset values 32 and 8 at the reset extensions of
320 and 80. When D reaches ±B the next midpoint drops or repeats D samples
together with any step there, so that symbol's window returns to its trained
place and every symbol keeps its S samples. The framer makes at most B + 2
drops or repeats from the midpoint on, so B must not exceed ``ceil(L/2) - 3``
(157 and 37 at the reset extensions). At 50 ppm a realignment comes every B
steps, 27.6 times a second in both modes. Over 400 steps at ±50 ppm the
model keeps every window within B of its trained place, at the reset bounds
and at B = 4 (record ``model-slip-s1``).

========================================= =============== ===============
At 50 ppm                                 VDSL2           ADSL2+
========================================= =============== ===============
Symbols a second                          4,000           4,000
Drift per symbol                          0.221 sample    0.055 sample
Symbols between steps                     4.5             18.1
Steps a second                            883             221
Realignments a second (reset B)           27.6            27.6
Passes a second                           about 911       about 248
Core cycles a symbol                      19,872          9,936
========================================= =============== ===============

Rotation engine
~~~~~~~~~~~~~~~

A pass turns every stored coefficient by the net move m of one midpoint: the
2,048 FEQ words of tone k by ``exp(-j·2π·m·k/N)``, which undoes the window's
move, and the 512 echo words by the conjugate, because the echo follows the
window. The transmit resampler never steps. At a wrap it takes one IFFT sample
more or fewer, so the upstream signal, and with it the echo, stays on the
office's grid while the receive window moves against that grid.

A pass runs between two symbols with ``fft_ready`` low, so it has both ports of
every macro to itself. It reads a word on port 1 and writes it back on port 0,
one word a cycle. One complex multiplier serves the pass, and a pipelined
CORDIC gives the twiddle for any tone each cycle. A pass takes 2,560 cycles
plus the pipeline depth, against the limit of 2,700. A symbol lasts 19,872
core cycles in VDSL2 and 9,936 in ADSL2+, and its bins take 2,048 and 512 of
them, so a pass fits between any two symbols.

Each midpoint with a move queues an entry of its symbol's tag and m. The tags
travel through the FFT, and the tone path runs an entry's pass when the first
bin of a symbol at or after the entry's symbol is presented. Symbols captured
before the step therefore keep their coefficients, whatever the FFT's latency.
An entry lives from its midpoint to the first bin of its symbol. That is
S - floor(L/2) - 1 samples to the symbol's last sample on ``rxs`` (4,255
samples, 19,148 core cycles in VDSL2; 1,063 samples, 9,567 cycles in ADSL2+),
then the FFT's latency F from that sample's transfer to the presentation of
the symbol's first bin, then the pass. With ``rxs`` flowing and ``eq_ready``
high, the pass therefore ends at most 19,148 + F + 2,710 core cycles after the
midpoint in VDSL2 and 9,567 + F + 2,710 in ADSL2+, 29,858 and 20,277 at
F = 8,000. With an entry at every symbol, four entries and a tag distance of 3
cover F up to 3S + floor(L/2) samples, 60,336 core cycles in VDSL2 and 30,168
in ADSL2+. The FFT holds the first bin of a symbol while its pass runs, up to
2,710 cycles, and longer only when it has dropped symbols and several entries
pass at once.

Between passes the stored words are the trained words turned by M, the sum of
every pass's multiple. Register-bus coefficient accesses go through the same
multiplier and CORDIC with M, so software reads and writes the trained frame,
and a bus access and a pass wait for each other.

Coefficients are turned in place, so the twiddle's magnitude error and the
rounding of every write-back compound over passes. 16-bit twiddles would move
the magnitude by about 10 dB a minute at 50 ppm. Twiddles therefore carry 20
bits. The write-back rounds half up. The model finds no bias in it, and round
half to even changes only ties, about one product in 100,000. What limits the
words is the rounding. The realignment brings a word that a pass turns by a
small angle back over the same lattice points in every cycle, so that its
rounding errors add up (record ``model-slip-drift``). Each pass adds at most
half a unit in I and in Q, and the integration notes state the reload
interval that this bounds for a drift under 0.1 dB (record
``model-slip-bound``).

Memories
--------

=================== ============================= ================ ============================
Instance            Contents                      Port 1 (read)    Port 0 (read and write)
=================== ============================= ================ ============================
u_feq0 to u_feq3    FEQ coefficients, tones       tone path,       rotation engine, register
                    512·b to 512·b+511            rotation engine  bus
u_echo              Echo coefficients, tones      tone path,       rotation engine, register
                    0 to 511                      rotation engine  bus
u_txref0, u_txref1  Transmit tones 0 to 511 of    tone path        mapper writes, register bus
                    one symbol                                     reads
=================== ============================= ================ ============================

The macros present read data after the falling edge of their clock, so each
read is captured by a register beside the data pins on the next rising edge. A
port 1 read that meets a port 0 write to the same word in the same cycle takes
the written word through a forwarding mux, because the macro's own result is
undefined then. The macros' Liberty views are typical only, so every timing
figure that rests on them is an estimate.

Floorplan
---------

The core area is the cell area plus the macros' 1,991,780 µm², divided by the
starting utilization of 48%, in a 3:2 rectangle. A 20 µm margin on every side
holds the supply ring. At a cell area of 450,000 µm² the core is about 2,760 µm
by 1,840 µm.

The die may not grow past release 1.0's 5,178,100 µm², which is the 48%
outline of that release's 400,051 µm² of cells. The core is therefore at most
release 1.0's 2,730.56 µm by 1,825.12 µm. A netlist with less cell area gets
its own, smaller 48% outline, and one with more keeps that core, so its
starting utilization rises. The floorplan script stops above 48.5%, which is
about 2,400 µm² of extra cells, or some 120 clock gates.

Each macro is 683.1 µm wide and 416.54 µm tall, has pins on all four sides with
port 0 data on the south edge and port 1 data on the north edge, and blocks
met1 to met4. Rows of macros keep a 70 µm channel to the core edge and 60 µm
gaps between macros, and these channels hold only capture registers, buffers
and taps. Three macros and their gaps take 3 × 683.1 + 2 × 60 + 70 = 2,239 µm
of a row, which fits the core width with about 520 µm to spare on the west.
Macros are placed R0 or MX only, because a turned macro's met4 supply pins
would run parallel to the met5 straps and never meet them.

================= ==== ============================================================
Row               Turn Macros, from west to east
================= ==== ============================================================
North             MX   u_feq0, u_feq1, u_feq2
Band              MX   u_txref1, above u_txref0 and u_echo
South             R0   u_txref0, u_echo, u_feq3
================= ==== ============================================================

The north row is mirrored and the south row upright, so port 1 of every macro
faces the central band. The two reference macros and the echo macro face one
channel that holds the echo multiplier and its capture registers, and the FEQ
multiplier sits below the north row. The west column, about 520 µm wide, holds
the sample path beside the converter pins at the middle of the west edge. The
fit is checked by script at every floorplan, because a smaller cell area than
planned narrows the core.

=============================== =========
Edge                            Ports
=============================== =========
West                            ``afe_clk``, ``adc_data``, ``dac_data``, ``dac_strobe``
East                            The five streams (``fft_``, ``rxs_``, ``map_``, ``ifft_``, ``eq_``)
North                           Register bus, clocks, resets, mode and test
=============================== =========

Power
-----

The supply grid is met1 rails, met4 vertical straps and met5 horizontal straps,
with a ring in the die margin. Met4 straps use at most 20% of the met4 tracks
so that signals keep met4. Over the macros only met5 straps run, joined to each
macro's met4 supply pins. Signals route on met1 to met4. The block's supply
pins are the met5 straps themselves and the ring's north and south sides, which
all run west to east across the whole die. Each is a pin shape along its whole
length. The chip's grid joins them on met5, at their west and east ends or with
straps of its own on the same tracks, and the integration notes list them
(Supplies and power). The static IR drop must stay at or under 3% on each rail
with each macro taken at 5 mW.

The block must take at most 55.0 mW in the testbench's workload run (the
coefficient load over the register bus, then three streamed symbols) in
VDSL2 at tt_025C_1v80, on the routed netlist with its parasitics, over the
whole run, with each macro counted at 5 mW on top of its own model. The
macros take 35.9 mW of that, so the logic may take at most 19.1 mW. Clock
gates that follow the data keep the registers of a unit from being clocked
while they hold still (Clock gating). The bench's ADSL2+ counterpart of the
workload (``adsl_reference``, in mode ``adsl``) is measured by the same check
and reported beside the target, without a limit.
