Integration notes
=================

These notes are for the chip team that places ``grenfell_cdr`` beside the FFT,
IFFT, mapper, demapper, converter and chip clock controller. The ports and
registers are specified in the interface document.

Clocks and resets
-----------------

``clk_v`` and ``clk_a`` come from one PLL, and ``aclk`` must be exactly half the
selected core clock with rising edges aligned to it at the block's pins. The
block balances its ``aclk`` tree to the core tree, so the chip's skew between
the three pins adds to the block's own. ``afe_clk`` is asynchronous to all of
them.

The three resets may be asserted in any order. Hold each for at least four
cycles of its domain's clock. ``mode_adsl`` must be steady from the assertion of
``core_rst_n`` until ``mode_ack`` follows it after the release, because the
muxes follow the pin directly while the core is in reset. A core reset
abandons a rotation pass in progress, so the coefficients must be reloaded
after a core reset that meets a slip.

Mode change
-----------

The chip clock controller changes ``aclk`` together with ``mode_adsl`` and keeps
the register bus idle until ``mode_ack`` follows. ``clk_v`` may be stopped only
after ``mode_ack`` has risen, and must run for at least 64 of its cycles before
``mode_adsl`` falls again. The neighbours see every stream handshake low from
four old-clock cycles after the change of ``mode_adsl`` until eight new-clock
cycles after ``mode_ack``.

Neighbour latencies
-------------------

The echo of transmit symbol s lies in a receive symbol whose bins arrive about
one symbol and the FFT's latency later. Receive symbol r is paired with
transmit symbol ``r - offset`` through the ``REFERENCE`` register, and the pairing
holds while the FFT and IFFT latencies together stay under about 17,300 core
cycles in VDSL2 and 8,900 in ADSL2+. Software sets the offset at bring-up from
the measured symbol counts.

The FFT must send each symbol's tones in ascending order, ending at tone 2047
in VDSL2 and 511 in ADSL2+, because the rotation engine follows the stream. A
pass that meets a stream slower than one tone a cycle takes longer than 2,600
cycles, and one that meets a stream stopped inside a symbol waits for it.

Coefficient drift
-----------------

Coefficients are turned in place on every slip, and each pass rounds the
16-bit coefficient words. The reference model's drift run (``python3 -m model
drift``, recorded in runs/) gives the worst magnitude error of 0.1 dB after 366
passes of one sign in VDSL2 and after 429 in ADSL2+. At 50 ppm, which is 883
slips a second in VDSL2 and 221 in ADSL2+, software must reload the FEQ
coefficients at least every 0.41 s in VDSL2 and every 1.9 s in ADSL2+. These
figures come from the model, not from the design's timing, and are not
estimates of silicon.

Converter interface
-------------------

The converter registers sit beside the west-edge pins and are timed against the
``afe_clk`` pin.

================ ============ ============================================================
Signal           Direction    Requirement at the pins
================ ============ ============================================================
``adc_data``     in           Valid 25 ns after the ``afe_clk`` rising edge that launches it,
                              until that edge (hold 0 ns); in ADSL2+ only the edge that ends
                              a ``dac_strobe`` cycle carries data
``dac_data``     out          Changes no earlier than 0 ns and settles no later than 22 ns
                              after the ``afe_clk`` rising edge
``dac_strobe``   out          As ``dac_data``
================ ============ ============================================================

The measured clock-to-output and setup figures at each corner are added here
from the routed design's timing reports.
