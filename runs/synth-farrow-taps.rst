Synthesis: cell count and the resampler length
==============================================

Synthesis at ss_100C_1v60 with the clock at 12.5805 ns (``make synth``, the
project's script with registers kept and modules kept for their counts). The
first run, at the planned ``FARROW_TAPS`` of 6, gave 47,105 cells against the
planned 37,000. The same RTL was then synthesized at 4 and 5 taps.

============= ======== ============ =============================
FARROW_TAPS   Cells    Registers    Area with macros (µm²)
============= ======== ============ =============================
6             47,105   8,436        2,484,758
5             39,230   7,538        2,416,420
4             35,173   6,808        2,375,893
============= ======== ============ =============================

Four taps come nearest 37,000 (1,827 under), so ``FARROW_TAPS`` is 4. The two
resamplers are the reason: each costs about 2,400 cells a tap (delay lines,
the mu pipeline and the output buffer), against the plan's 1,500. Nothing was
added or removed to reach a size.

Cells per module at 4 taps, after the reset change of commit fdc3d9d
(34,071 cells, 6,808 registers):

=================================== ========= =========
Module                              Copies    Cells
=================================== ========= =========
complex_multiplier                  3         9,130
farrow                              2         8,934
twiddle_cordic                      1         5,879
coef_bank                           7         1,725
tone_path                           1         1,722
register_file                       1         1,291
converter_fifo                      2         1,287
rotation_engine                     1         1,193
loop_filter                         1         973
tx_reference                        1         488
grenfell_cdr (glue)                 1         464
axi_lite_slave                      1         277
pilot_detector                      1         233
nco                                 1         139
clocking, synchronizers, converter  40        233
=================================== ========= =========

The estimate that synthesis prints (worst slack -10.2 ns) is by ideal clocks
and fan-out wires before any repair. It is an unbuffered ``eq_ready`` fan-out
to the output buffer's enables, which placement's repair buffers; the placed
timing is in the placement record.
