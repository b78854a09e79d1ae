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
the transmit resampler. When the NCO phase wraps, the receive stream steps one
sample, and a rotation engine turns every stored coefficient so that the
equalized tones do not move.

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
pointer or a request and acknowledge handshake.

Clock tree budget
~~~~~~~~~~~~~~~~~

The insertion delay from the clock pin through the rate mux must stay at or
under 3.5 ns at every corner in both modes. The fixed cells alone take 1.3 to
1.9 ns at ss_100C_1v60, so the tree is built from a scripted trunk rather than
left to a stock tree over the 2.8 mm core.

================================================ ============
Element                                          ss delay
================================================ ============
Pin to root, one clkbuf_16, about 0.9 mm         0.45 ns
Glitch-free mux output, one cell                 0.4 ns
Test mux                                         0.45 ns
Trunk on met3 and met4, repeaters every 0.7 to   0.92 ns
1.0 mm, to the farthest sink at 1.84 mm
Clock gate at the trunk tap                      0.45 ns
One or two leaf levels                           0.5 ns
Total                                            3.17 ns
================================================ ============

The rate mux and test mux sit together in the band between the macro rows, at
the point from which the farthest macro clock pin is nearest, fed from the
``clk_v`` and ``clk_a`` pins on the north edge. The macros' outer clock pins
lie 3,355 µm apart, so no root can bring every sink within 1.6 mm. The
farthest sinks (the clock pins of ``u_feq3`` and ``u_txref0``) lie 1.84 mm
from the root, and the farthest register 1.29 mm. The wire from the pin to the
farthest sink is 2.75 mm wherever the root sits, so the total stays at about
3.17 ns at 0.5 ns a millimetre, which leaves 0.33 ns of the 3.5 ns cap. Skew
is planned at 0.3 ns against the limit of 0.6 ns. These figures are planned
from the placed layout and are measured only once the tree is built.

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
on the pin clocks, sees a transfer while the core clock is stopped.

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
nco, loop_filter,              core      Timing loop
pilot_detector
tone_path, complex_multiplier  core      Echo subtraction, FEQ, output buffer
tx_reference                   core      Reference ping-pong for the echo path
rotation_engine,               core      Coefficient rotation after a slip
twiddle_cordic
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
of 14. The NCO phase advances once per receive sample. Its fraction is the
fractional delay, and a carry or borrow is a slip.

Rotation engine
~~~~~~~~~~~~~~~

A pass turns every FEQ coefficient by its tone's phase step. One complex
multiplier serves the pass at one coefficient per cycle, and a pipelined CORDIC
gives the twiddle for any tone each cycle. Coefficients are turned in place, so
the twiddle's magnitude error compounds over passes. At 50 ppm there are about
880 slips a second in VDSL2, and 16-bit twiddles would move the magnitude by
about 10 dB a minute. Twiddles therefore carry 20 bits, and the integration
notes state the longest interval between coefficient reloads that keeps the
drift under 0.1 dB.

The pass takes the coefficients in tone order. For tones 0 to 511 it alternates
FEQ bank 0 and the echo macro on port 0, reading and writing in opposite cycle
parities, which stays behind a stream that moves one tone a cycle. Banks 1 to
3 are read on port 1 and written on port 0, each once the stream has finished
that bank or no symbol is in progress. A pass takes 2,560 cycles plus the
pipeline depth, against the limit of 3,000.

The echo path passes the transmit resampler, the converters and the receive
resampler. A slip steps the two resamplers' grids together against the
converter, so the echo delay is unchanged and the echo coefficients are written
back unturned, while the pass still visits all 2,560 words.

Memories
--------

=================== ============================= ================ ============================
Instance            Contents                      Port 1 (read)    Port 0 (read and write)
=================== ============================= ================ ============================
u_feq0 to u_feq3    FEQ coefficients, tones       tone path,       rotation engine, register
                    512·b to 512·b+511            rotation engine  bus
u_echo              Echo coefficients, tones      tone path        rotation engine, register
                    0 to 511                                       bus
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
pins are the met5 strap ends on the north and south edges, and the static IR
drop must stay at or under 3% on each rail with each macro taken at 5 mW.
