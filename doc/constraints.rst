Timing constraints
==================

``grenfell_cdr`` is timed in three modes on one layout: ``vdsl`` (VDSL2),
``adsl`` (ADSL2+) and ``shift`` (scan shift). Each mode has its own
constraint file in ``constraints/``, which reads the shared clock, port,
reset and crossing files. Setup is checked at ss_100C_1v60 and hold at
ss_100C_1v60 and ff_n40C_1v95.

Clocks
------

Every clock has a setup uncertainty of 3% of its period and a hold
uncertainty of 50 ps. The raw clocks are created in every mode, because the
glitch-free muxes' select registers and the divider sit ahead of the test
muxes and need a clock even where their source is stopped.

============ ================================ ============ ============ ======================= ======================= =======================
Clock        Source                           Period (ns)  Setup (ns)   ``vdsl``                ``adsl``                ``shift``
============ ================================ ============ ============ ======================= ======================= =======================
``clk_v``    port, PLL output A               12.5805      0.378        core domain             core mux select only    core mux select only
``clk_a``    port, PLL output B               25.1610      0.755        core mux select only    core domain             core mux select only
``aclk``     port, chip clock controller      25.1610 or   0.755 or     register bus, 25.1610   register bus, 50.3220   not created
                                              50.3220      1.510
``afe_clk``  port, converter                  56.6123      1.699        sample domain           divider, sample mux     divider, sample mux
                                                                                                select                  select
``afe_div4`` ``afe_clk`` divided by 4, on     226.4493     6.794        sample mux select only  sample domain           sample mux select only
             ``u_afe_div4/u_out/X``
``scan_clk`` port, tester                     40.000       1.200        not created             not created             every register behind
                                                                                                                        a test mux
============ ================================ ============ ============ ======================= ======================= =======================

``afe_div4`` is created on the buffer after the divider's counter, because a
generated clock on the counter's own output stops the clock tree builder.
Its edges follow rising edges of ``afe_clk``. ``aclk`` is half the core clock
with rising edges aligned, so paths between the register bus and the core are
timed. ``afe_clk`` is asynchronous to the core and register-bus clocks, and
every path between them is a crossing (see `Exceptions`_).

On-chip variation is a derate of 5% early and late on every cell and net. The
memories have a typical view only, so their cell delays carry 10%.

Case analysis
-------------

The select registers of the glitch-free muxes stop case analysis on
``mode_adsl``, so the functional modes also hold the enable registers' outputs.
Each mux is then transparent to one clock, and no register sits behind a live
mux. In ``shift`` only ``test_mode`` is held. ``scan_en`` is left free there
and timed as a tester input.

=============================== ========== ========== ========== ==========================================================
Pin                             ``vdsl``   ``adsl``   ``shift``  Reason
=============================== ========== ========== ========== ==========================================================
``mode_adsl``                   0          1          free       mode kept quasi-static by the mode handshake
``test_mode``                   0          0          1          test muxes pass the functional clocks, or ``scan_clk``
``scan_en``                     0          0          free       clock gates follow their enables, scan registers load D
``u_core_mux/enable0_q*/Q``     1          0          free       core mux passes ``clk_v`` in VDSL2
``u_core_mux/enable1_q*/Q``     0          1          free       core mux passes ``clk_a`` in ADSL2+
``u_smp_mux/enable0_q*/Q``      1          0          free       sample mux passes ``afe_clk`` in VDSL2
``u_smp_mux/enable1_q*/Q``      0          1          free       sample mux passes ``afe_div4`` in ADSL2+
=============================== ========== ========== ========== ==========================================================

Exceptions
----------

Every crossing and asynchronous input keeps a bound: a ``set_max_delay`` of
10 ns with ``-ignore_clock_latency`` for setup, paired with a hold false path.
Two bounds in ``shift`` differ, as the table gives.
There are no clock groups and no multicycle paths.

=========================================== ========= ========================================================================
Paths                                       Modes     Reason
=========================================== ========= ========================================================================
to ``mode_ack``                             all       sampled by the chip clock controller through its own synchronizer, the
                                                      bound keeps the answer prompt
to the converter FIFO synchronizers'        all       Gray pointers, sample-edge counts, the event handshake and the latency
first stages (``u_rx_fifo``,                          setting enter two-flop synchronizers, and the bound keeps the skew
``u_tx_fifo``, ``stage1_q*/D``)                       between pointer bits below one core period
from the converter FIFO words               all       a word is read in the other domain only after the pointer that covers
(``memory_q*``)                                       it has passed the synchronizer, two reader cycles after it was written
to the mode switch synchronizers            all       the mode request, the muxes' enables and the sample reset enter the core
(``u_mode_switch/*/stage1_q*/D``)                     through two-flop synchronizers
to the glitch-free muxes' first stages      all       the select leaves the core and enters each side's synchronizer on that
(``u_core_mux``, ``u_smp_mux``,                       side's falling edge, beside the other side's enable
``sync*_q*/D``)
from ``core_rst_n``, ``afe_rst_n``,         ``vdsl``, asserted asynchronously and released through the synchronizer's first
``aresetn`` to the reset synchronizers'     ``adsl``  stage, so only the spread of their arrival is bounded
stages (``u_*_reset``,
``u_core_running_sync``,
``stage*_q*/RESET_B``)
from the same to the glitch-free muxes'     ``vdsl``, the clocks that these registers select stop in reset, so they take the
registers (``u_core_mux``, ``u_smp_mux``,   ``adsl``  ports directly; each is the select synchronizer's first stage or samples
``*_q*/RESET_B``)                                     a stage that still holds its reset value, so a late release changes
                                                      nothing
from ``mode_adsl``                          ``shift`` asynchronous and quasi-static, enters a two-flop synchronizer
to ``u_dac_strobe/strobe_q*/D``             ``shift`` the strobe register runs on ``scan_clk`` while the divider that sets
                                                      its phase keeps ``afe_clk``
from the resets to the ``RESET_B`` pins of  ``shift`` these registers keep their raw clocks, so the tester's resets reach
the mux select registers and the divider              them asynchronously. The bound of 20 ns counts from the ``scan_clk``
                                                      edge and holds the tester's 4 ns and the tree's mean arrival ahead of
                                                      the same 10 ns inside the block
from the tester's inputs to the             ``shift`` the tester, these first stages and the strobe register all run on
synchronizers' first stages and the                   ``scan_clk``, so the path gets the period less the setup uncertainty
strobe register                                       (38.8 ns, clock latency included) in place of the crossing bound,
                                                      which counts from the source edge and leaves the tester's input
                                                      delay no room
from the scan lockup latches                ``vdsl``, each latch passes a chain from one domain's registers to the next
(``scan_lockup_*``)                         ``adsl``  domain's scan input, which ``scan_en`` keeps out of the register
=========================================== ========= ========================================================================

Hold exceptions inside one clock
--------------------------------

Three hold false paths also cover paths whose launch and capture clocks are
one clock, or a clock and its divided copy. A crossing argument does not
apply to these, so each is covered by the proof below.

========================= ============================ ================================================= ==============
Exception                 Mode, launch and capture     Registers                                         Status
========================= ============================ ================================================= ==============
FIFO synchronizers        ``shift``, ``scan_clk``      31 first stages, from the Gray pointers, edge     holds with the
                                                       counts, event request, acknowledge and reset      shift protocol
                                                       state, and ``u_register_file/control_q[0]``
FIFO words                ``shift``, ``scan_clk``      words to ``read_data_q*/D`` (32)                  holds with the
                                                                                                         shift protocol
Mux synchronizers         ``vdsl``, ``clk_v``;         ``u_mode_switch/select_q`` and ``follow_q`` to    holds
                          ``adsl``, ``clk_a``          ``u_core_mux/sync0_q`` (``vdsl``) and
                                                       ``sync1_q`` (``adsl``)
Mux synchronizers         ``shift``, ``afe_clk`` and   ``u_smp_mux/enable0_q`` to ``sync1_q``,           holds
                          ``afe_div4``                 ``enable1_q`` to ``sync0_q``
========================= ============================ ================================================= ==============

FIFO synchronizers in ``shift``
   Both FIFO sides run on ``scan_clk``. Every first stage is a scan register
   whose scan enable is ``scan_en``. In shift, ``scan_en`` is high at every
   ``scan_clk`` edge, so each first stage loads its scan input and the D pin
   captures nothing. The constraints leave ``scan_en`` free, so this rests on
   the shift protocol: ``scan_clk`` pulses only while ``scan_en`` is high. The
   scan shift simulation (``make scan-shift``) asserts it at every rising edge
   of ``scan_clk`` while ``test_mode`` is high (``test_mode |-> scan_en``), and
   its self-test shows the assertion failing on a capture pulse. A capture cycle, as
   automatic test patterns would need, breaks the proof, and these hold checks
   must then be restored for ``scan_clk``.

FIFO words in ``shift``
   The exception names only the paths from the words to the read registers'
   D pins. In ``vdsl`` and ``adsl`` these cross between the sample and core
   clocks. In ``shift`` both ends run on ``scan_clk``, the read registers sit on
   their scan inputs, and the same protocol rule as for the synchronizers
   covers the 32 read paths. The words' own chain paths keep their hold check
   in every mode.

Mux synchronizers in ``vdsl`` and ``adsl``
   The select and follow registers of the mode switch run on the core clock
   behind the rate mux, the test mux, a clock gate and the tree. The core
   mux's first stage captures on the falling edge of the same clock taken
   straight from its pin buffer. The capture edge that hold is checked against
   lies half a period (6.29 ns in ``vdsl``, 12.58 ns in ``adsl``) before the
   launch edge, and the launch clock arrives later than the capture clock, so
   hold is met by at least half a period.

Mux synchronizers in ``shift``
   The sample mux's enables pass between ``afe_clk`` and ``afe_div4``, both on
   falling edges. ``afe_div4`` changes on rising edges of ``afe_clk``, so each
   launch lies half an ``afe_clk`` period (28.3 ns) from the nearest capture
   edge, far beyond the divider's own latency. The sample mux output also
   reaches no register in ``shift``, because its test mux passes ``scan_clk``.
