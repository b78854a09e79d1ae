Bench and mutants
=================

``signoff run signoff/grenfell_cdr.toml --only lock,design,bench,mutants`` at
commit 2163eea. The bench's ten runs pass in Verilator (34 s for all of them),
and the mutants check passes its bars.

Figures::

    bench_tones_per_kcycle=1000 bench_eq_latency_cycles=8
    bench_slip_cycles_vdsl=2599 bench_slip_cycles_adsl=2599

Before this run the bench had found five design faults, fixed in commits
7b97c73 and 2163eea: the register-bus ready outputs stayed high during the
bus reset, so the first read after it was taken and never answered; a sample
reset cleared both resampler histories; and the receive stream held a sample
across an NCO write when it waited for the FIFO to restart. Two expectations
of the bench were aligned with the interface as settled (a bank is held only
from its paired receive symbol's first bin, and ``mode_ack`` follows the mode
within 12 cycles of a core reset's release).

Mutant survivors
----------------

Of the 30 mutants drawn over all modules 4 survived, and of the 20 in control
logic 6 survived; the bars are 26 of 30 and 14 of 20. The survivors::

    rtl/grenfell_cdr.sv:1398  bus clock-gate enable term !bus_rst_sync_n stuck at 1
    rtl/tx_reference.sv:126   stale bank not cleared (complete_q stuck at 1)
    rtl/reset_sync.sv:31      test_mode bypass of u_afe_div_reset inverted
    rtl/irq.sv:20             irq clock-gate enable term stuck at 0
    rtl/sync_bit.sv:13        u_tx_fifo.u_edge_sync.stage1_q inverted
    rtl/register_file.sv:463  commanded slip meeting an NCO borrow in one cycle
    rtl/grenfell_cdr.sv:1383  transmit clock-gate enable term stuck at 1
    rtl/tx_reference.sv:63    pairing of receive symbols before the offset
    rtl/tx_reference.sv:74    stale-bank distance sign stuck at 0
    rtl/rotation_engine.sv:222 remaining_q without reset

Each survivor is a weakness of the bench and is listed as open until a test
catches it.

Better tests, commit 91c1cc2
----------------------------

Checks added to the errors and access runs (receive symbol 0 without a
transmit symbol, irq across a core reset, a stale bank paired again after the
offset is raised, a SLIP write meeting an NCO borrow, a bus reset dropping a
coefficient read that waits for a pass) catch five of the survivors. The
mutants check then gave 28 of 30 over all modules and 16 of 20 in control
logic. The draw after the sample mux change of commit e005bd6 added one
survivor (``u_smp_mux.g_look_ahead.settle0_q`` without reset).

Judged unobservable in functional mode, with the reason:

- ``rotation_engine.sv:222``, ``remaining_q`` without reset: it is read only
  while its slot is open, and every slot opens by loading 2,560.
- ``sync_bit.sv:13``, the transmit FIFO's edge synchronizer inverted: it adds
  one turn in the second core cycle after the FIFO reset, while the reader has
  not started and ignores it.
- ``grenfell_cdr.sv``, the transmit clock-gate term ``!stream_live_q``: the
  transmit resampler behind it is reset asynchronously and has nothing in
  flight at the edges that the mutant drops.
- ``reset_sync.sv:31``, the test_mode bypass of ``u_afe_div_reset``: only
  visible with ``test_mode`` high, which no run sets.

Still a weakness of the bench: ``tx_reference.sv:74`` (the stale-bank
distance), which shows only when the offset is raised onto a complete bank.

Bench for the RTL freeze, commits f7839d9 and b1a4162
------------------------------------------------------

The bench gained checks for byte strobes, reference reads during a fill, a
slip in a pass's drain window, the resampler's output limits, the test-mode
reset bypass, a withdrawn mode request, stale banks, and a register-bus reset
swept across every coefficient access type. The sweep found the one design
fault of this round (BVALID or RVALID for one cycle after ``aresetn`` fell,
fixed in eca89b3) and fails with 72 failures on the slave before that fix.
With ``--only lock,design,bench,coverage,mutants``: coverage 99.75% of lines
and 99.82% of branches, mutants 28 of 30 and 17 of 20, bench 31 s for the ten
runs on a lightly loaded machine (37.6 s under a load of ten).

The stale-bank test now catches ``tx_reference.sv:74``. The survivors::

    15   rtl/reset_sync.sv:31           test_mode bypass of u_afe_div_reset inverted
    16   rtl/clk_glitch_free_mux.sv:50  settle0_q never reset
    93   rtl/sync_bit.sv:13             u_tx_fifo.u_edge_sync.stage1_q inverted
    98   rtl/grenfell_cdr.sv:1394       stream_live_q stuck at 1 in the transmit clock enable
    111  rtl/rotation_engine.sv:222     remaining_q never reset

Numbers 15, 93, 98 and 111 are judged unobservable in functional mode, for
the reasons above. Number 16, the sample mux's look-ahead register without
reset, is still a weakness of the bench: no run yet shows it.
