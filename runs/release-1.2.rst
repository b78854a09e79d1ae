Release 1.2
===========

Release 1.2 is a functional ECO on release 1.1's routed database. It mends
the two faults that release 1.1's record lists as seen and not mended: a mode
change that stops a pass leaves the rotation engine's CORDIC valid bits set,
so a CORDIC stage gate stays open behind the closed unit gate, and six
``adc_data`` pins drive only a buffer 220 to 350 µm inside the core, so the
data sheet gives them up to 49.7 fF. Release 1.1's RTL, constraints, flow and
tool files stay as they are, and the ECO's changes are patches in eco/. The
layout keeps release 1.1's placement, clock tree, supply grid and the wiring
of every net that the ECO does not change.

Causes
------

**CORDIC valid bits.** A restart in RUN or DRAIN (``stop``) cancels the
operation stage valid bits, but ``angle_valid_q`` and the nine registered
CORDIC stage valid bits kept taking their inputs. At the restart edge
``angle_valid_q`` still takes the cancelled bit, and the unit gate, held open
for that edge by ``restart``, then closes over it. Each CORDIC stage gate is
enabled by the valid bit of the stage ahead of it, so the stage gate behind
the stale bit stays open on every core cycle until the next bus turn or pass.
No output reads the stale bits: ``twiddle_valid`` is read only by an
assertion, and the multiplier takes its operands on the operation's own
stage valid bit.

**adc_data port buffers.** Release 1.1's record put this down to setup repair
in the placement stage. That was wrong: no command of the placement stage
removed or moved a port buffer of these bits, because they never had one
(runs/eco-port-buffers.rst). Timing-driven global placement buffered six
``adc_data`` nets beside their capture registers, ``buffer_ports`` passes
over an input whose only load is a buffer (``RSZ-0213 Skipping input port
adc_data[10] buffering``), and the placement stage's keep loop then held
those far buffers under ``set_dont_touch``.

The patches
-----------

eco/rtl.patch clears ``angle_valid_q`` and every CORDIC stage valid bit on
``stop``, at the edge where the stage valid bits clear, through a new
``flush`` input of ``twiddle_cordic``. A bus turn in flight at a restart in
IDLE or WAIT is not cut short, since ``stop`` is low there. The twiddle data
registers and every clock enable are unchanged. The patch also adds an
assertion with no clock, taken at the end of every time step, that no angle
or CORDIC valid bit is set while the unit gate's enable ``active`` is low. The
specification's clock gating section states the new behaviour.

eco/flow.patch changes the placement stage for the next full build: ahead of
``buffer_ports`` it removes every buffer that is the only load of an input
without a clock and is not dont_touch, so that every input gets its buffer at
the pin.

Runs of the RTL change (``make rtl-checks``, 14 runs, each with its listed
verdict; a probe prints the state and cycle of each restart)::

    pass harness_patched +case=run: pass as listed (... restart 1 at 12737.250 ns in RUN cycle 1000 ...)
    pass harness_release11 +case=drain1: assert as listed (exit 1, ... 1 assertion failures (1 idle-gate), ... in DRAIN cycle 1 ...)
    pass bench_release11 +test=mode_change_write: assert as listed (exit 1, ... in RUN cycle 328 ...)
    pass harness_patched +case=wait_turn: pass as listed (exit 0, 60 passed, 0 failed, ... in WAIT cycle 1 ...)
    pass harness_twin +case=wait_turn: fail as listed (exit 0, 40 passed, 20 failed, ...)
    14 passed, 0 failed

The assertion fails on release 1.1's RTL with a restart in RUN and in the
first and second cycles of DRAIN, and on the locked bench's
``mode_change_write``, whose mode change stops a pass in RUN at 141,455 ns;
it passes on the patched RTL. A restart in WAIT or IDLE during a bus turn
returns every word right on both RTLs (60 and 64 words), and a twin that
clears on every restart gets 20 words wrong in each. The locked bench's
eleven runs pass unchanged on the patched RTL, also with every assertion in
force.

``make eco-proof`` proves by k-induction (depth 2, 111 assertions, 28 s)
that release 1.1's rotation engine and the patched engine give the same
outputs (queue, pass and status signals, port 1 selects and addresses, write
requests with their address and data, and the turned word) for every input
sequence with ``scan_en`` low, each engine behind its own unit gate and its
own 17 stage gates. ``active`` and ``stage_enable`` are left out, since they
differ by design. The twin that clears the bits on every restart ends in a
counterexample at the turned word at step 34 (a bus turn in IDLE with a
restart while its twiddle is in flight). The induction over both whole
datapaths did not finish in 30 minutes, so the harness gives the patched
copy's CORDIC and multiplier registers release 1.1's next value wherever
both copies' inputs to them are equal (eco/proof/share.tcl). That is sound
only while the two datapaths are the same logic, and the target refuses,
before any solver runs, a patch that changes the multiplier or adds more than
valid-bit clears, comments and simulation-only blocks to the engine and the
CORDIC (seen to fail on a changed arctangent constant).

Stopped-pass power runs take the locked bench's ``mode_change_write``, whose
mode change stops a pass in RUN at 141,455 ns, in mode ``vdsl`` at tt, over
the window from 141,470 ns to the first bus turn after the restart at
141,590 ns (signoff/grenfell_cdr_stopped_pass_power.toml on release 1.1's
layout, signoff/grenfell_cdr_eco_stopped_pass_power.toml on the ECO's, each
``--only power`` with its own ``--out``). ``make stopped-pass-gates`` counts
each twiddle stage gate's clock transitions in the window (the figures rest
on the typical-only memory views and are estimates)::

    release 1.1   44.198 mW   twiddle0 2, twiddle1 to twiddle9 9 each   10 of 10 gates toggle in the window
    release 1.2   41.306 mW   every twiddle gate 0                        0 of 10 gates toggle in the window

The ECO stage
-------------

``make eco-layout`` runs from release 1.1's routed and filled database as the
flow rebuilds it, and first checks its DEF and database against the SHA-256
of release 1.1's hand-off record (eco/release-1.1.sha256; a DEF with one byte
changed fails). Each step saves a database in build/eco, at 4 threads, and 8
for routing. The whole stage takes about 2.5 minutes, and two runs gave the
same final DEF.

========================== =======================================================================
Step                       Result
========================== =======================================================================
Synthesis                  the patched copy as the flow synthesizes: 35,845 cells (release 1.1
                           36,190; the synthesizer also reshaped unrelated logic)
Changed registers          10, compared in functional mode by name: ``angle_valid_q`` and the
                           valid bits of CORDIC iterations 2 to 18; the CORDIC's last valid bit
                           has no load and is removed in both netlists
1_cones                    18 cells and 18 nets, the fan-in cones of the 10 registers down to
                           13 register outputs; the restart logic comes with them
2_port_buffers             a ``buf_2`` (1.69 fF input, the smallest of the kit's buffers) for
                           each of ``adc_data[6]``, [10], [12] to [15], driving the old load
3_sweep                    no cell removed: the old next state of every changed register was a
                           plain wire from the stage ahead, and every such net keeps its loads
4_place                    24 cells on free sites with every other cell locked, mean 28.8 µm
                           and worst 142 µm from their targets (five cone cells fall on a
                           memory); 37 fill cells taken out, 47 new fill cells, no base cell
                           moved. ``eco_cone_7`` sized from xnor2_1 to xnor2_2 for its load
5_route                    the 44 changed nets routed in a scratch session that holds every
                           other net as special wiring with its own shapes, 9,117 µm of wire;
                           the first round gave no router marker and no antenna violation
7_final                    the spliced wiring read back, fill, the router's check over the
                           whole layout (0 markers), extraction at ss, tt and ff, GDS
========================== =======================================================================

The sign-off's ``[frozen]`` check compares the final layout with release
1.1's DEF and keeps ports, pins, pin order, outline, placement and clock tree.
It needs no exception, since no cell was removed, and the fill taken out is
not counted by its placement comparison (a first configuration that listed
the 37 fill cells was refused: "names that match no change"). Its figures,
which the configuration's goals hold to the ECO stage's lists
(``make eco-frozen-list``)::

    cells_added 24, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 44

``make eco-compare-def`` compares the two DEFs net by net::

    supply net vccd1: 68744 shapes, unchanged
    supply net vssd1: 67905 shapes, unchanged
    nets: 46030 unchanged, 20 listed and changed, 0 changed outside the list, 24 added, 0 removed; 44 listed

With one segment of an unlisted net moved by 5 nm it fails (``changed net
_0001_ (NOT LISTED)``). ``make eco-compare-gds`` compares the GDS files layer
by layer: in the top cell met1 gains 261 shapes, met2 254 and met4 7, met3
loses 13; over the hierarchy 28 of 52 layers change, each by the new cells
and fill (for example 415 more licon1 and 284 more ``VIA_M1M2_PR``
placements).

Sign-off
--------

The first whole sign-off of the ECO's layout, at commit 2308a66 (release
1.1's configuration with the ECO's files), failed only electrical and the
missing record::

    fail slew/vdsl/ss_100C_1v60: 2 pins over; worst eco_cone_7/Y 2.447 ns (at most 1.49), eco_cone_6/A 2.448 ns (at most 1.5)
    fail capacitance/vdsl/ss_100C_1v60: 1 pins over; worst eco_cone_7/Y 70.6 fF (at most 40.29)

The cone's xnor2_1 stood at the mean of its pins, between the mode switch's
registers and the rotation engine, and drove a 693 µm net. The placement step
now sizes each new cell for its load as placed (the smallest size whose limit
at ss, less the flow's 20% margin, covers its pins and 0.15 fF a micron of
half perimeter), and takes a site only where the cell's own met1 keeps its
spacing to the held wiring; the larger cell's met1 had first shorted a loop
filter wire in the scratch route. ``make signoff SIGNOFF_FLAGS="-j 8
--record"`` at e7b86fd then gave::

    PASS  frozen       6 of 6 items passed
    PASS  electrical   28 of 28 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        16 of 16 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS grenfell_cdr_eco: 31 passed; not applicable: levels, faults, record

================================== ================================= =================================
Figure                             Release 1.1 (39bdd42)             Release 1.2 (e7b86fd)
================================== ================================= =================================
Setup at ss, vdsl / adsl / shift   +0.418 / +6.084 / +5.334 ns       +0.418 / +6.084 / +5.334 ns
Setup, vdsl at tt / ff             +3.285 / +4.387 ns                +3.284 / +4.386 ns
Hold at ss / tt / ff               +0.556 / +0.243 / +0.129 ns       +0.557 / +0.243 / +0.129 ns
Clock-gate enables at ss           +0.558 / +7.062 / +22.832 ns      +0.556 / +7.060 / +22.830 ns
Insertion, latest at ss            3.262 ns                          3.262 ns
Skew at ss, core / sample / aclk   0.529 / 0.459 / 0.094 ns          0.529 / 0.458 / 0.094 ns
Power (estimate)                   48.82 mW                          48.83 mW
IR drop (estimate)                 0.047%                            0.047%
Cells synthesized / placed         36,190 / 42,409                   35,845 / 42,433
Die area                           5,177,217 µm²                     5,177,217 µm²
Coverage, lines / branches         98.49% / 97.53%                   98.49% / 97.54%
Mutants                            28 of 30, 17 of 20                29 of 30, 17 of 20
Throughput, latency, pass          1000, 8, 2,582                    1000, 8, 2,582
adc_data capacitance at ss         49.7 fF                           6.44 fF (four pins over 5 fF)
================================== ================================= =================================

The same two checks against release 1.1 fail at exactly the changed
registers. ``make eco-equiv-release-1.1`` (a target added in 9a233b2, after the release
run, and not part of ``make signoff``) runs the ECO's
configuration with release 1.1's design file and synthesized netlist, ``--only
equiv,rtl``::

    FAIL  equiv   fail registers: 10 of 7026 registers' next states differ from the synthesised netlist: u_rotation_engine.angle_valid_q, u_rotation_engine.u_twiddle.iteration[10].stage.valid_q, ... and 5 more
    FAIL  rtl     fail registers: 10 of 7140 registers' next states differ from the RTL: u_rotation_engine.angle_valid_q, ... and 5 more

Release 1.1's own checks, run on the ECO's layout and the patched RTL in a
shadow checkout (``make eco-own-checks``), all pass: scan chains (6,995
registers on 8 chains, 0 faults), routed reports, the bench's assertion runs,
the review cases, scan shift, clock insertion and skew, the routed floorplan
and the hand-off checks, each with its bad input.

Release run
-----------

Release 1.2 is commit 1ab4154. A shallow clone of it with an empty build
folder and an empty HOME ran ``make signoff SIGNOFF_FLAGS="-j 8 --release"``
in 52 minutes 32 seconds with exit status 0. It rebuilt release 1.1's DEF and
database with the hand-off record's SHA-256, ran the ECO stage and every own
check, and gave::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS grenfell_cdr_eco: 32 passed; not applicable: levels, faults
    own check eco-port-capacitance failed, listed in signoff/pending

All 142 figures of its report equal the record run's, and the ECO's final
DEF, database, netlist and three SPEF files have the same SHA-256 as the
record run's (the GDS differs in its header dates). The clone's ``git
status`` was empty at the end. A first clean clone, of 3e3edc5, stopped the
sign-off at once with ``there is no file build/eco/design.json``, since no
prerequisite of the target built the ECO's design file; 1ab4154 adds it.

The hand-off products of the release run (the shadow checkout's hand-off
record, build/eco/own/build/records/handoff.rst in the clone)::

    The final layout is the one that commit 1ab4154's flow built.

    ===================================================== ============ ================================================================ ======== ===========================================================
    File                                                  Size (bytes) SHA-256                                                          Built at Content
    ===================================================== ============ ================================================================ ======== ===========================================================
    ``build/handoff/grenfell_cdr.gds``                    107,963,858  786d9977dcce53ad705e08933180e444f717fa75e227b57db872fc71ae4cbf14 1ab4154  GDS, kit cells and memories merged
    ``build/handoff/grenfell_cdr.odb``                    163,957,386  4f0cbc2e330c438599fa9aacb13739fdf48144af8ecebba5a6c912ee6b113a9d 1ab4154  routed database
    ``build/handoff/grenfell_cdr.def``                    93,705,551   db7c9bc7e6f8cdda199924e0aa59f2a71d476181a9f22d49a03f3be72108b5a8 1ab4154  routed DEF
    ``build/handoff/grenfell_cdr.v``                      9,472,031    f1a805bdb5a1326ea5cdb2f1e6365b37e553848205d5e878ce8612f235cb4193 1ab4154  routed netlist without fill, decap, taps and antenna diodes
    ``build/handoff/grenfell_cdr_physical.v``             49,007,981   133c3dd443058403e7ccb32a4f2ab5385c939b4d85560e38e7bd97f09c8f3afd 1ab4154  routed netlist with every cell and the supplies
    ``build/handoff/spef/grenfell_cdr_ss_100C_1v60.spef`` 80,414,457   8b3c63cc90487f32c65583b3a5ba40387a73575c77e3ec504eeda52166ffa8c6 1ab4154  parasitics at ss_100C_1v60, extracted in the layout session
    ``build/handoff/spef/grenfell_cdr_tt_025C_1v80.spef`` 77,872,186   c07fab24476fbdd2396d11726d31ed39674ae992dcf13674b1eaaa675a43c905 1ab4154  parasitics at tt_025C_1v80, extracted in the layout session
    ``build/handoff/spef/grenfell_cdr_ff_n40C_1v95.spef`` 74,969,608   6be2654370ad093305fd59d8473ce86a2fead63c685e8a187b7aa0376b3ba004 1ab4154  parasitics at ff_n40C_1v95, extracted in the layout session
    ===================================================== ============ ================================================================ ======== ===========================================================

The adc_data pins
-----------------

The ECO's data sheet reports (``make eco-port-capacitance``, worst of the two
modes, fF)::

    adc_data[5]           5.29           4.97           4.79  over 5.0 fF
    adc_data[6]           6.44           6.00           5.72  over 5.0 fF
    adc_data[10]          5.04           4.89           4.74  over 5.0 fF
    adc_data[13]          5.35           4.96           4.74  over 5.0 fF
    12 of 16 pins at most 5.0 fF at every corner

The other twelve lie between 3.9 and 4.7 fF at ss. The target is not met,
and signoff/pending lists it. The plan took the first site inside the core
edge as free beside each pin. Beside ``adc_data[6]`` to ``[11]`` the first
three to four sites of every row hold release 1.1's input and hold buffers,
which the frozen placement keeps, so the nearest free site to ``adc_data[6]``
lies 30.8 µm from the core edge's row start and its buffer 31.7 µm from the
pin, and ``adc_data[10]``'s nearest lies in a row 8.5 µm below its pin.
``adc_data[13]`` shares that row with ``[10]``'s buffer, and ``adc_data[5]``
keeps release 1.1's hold buffer at its pin (5.76 fF in
release 1.1's data sheet reports). The
buffers stand 21.1 to 31.7 µm from their pins, not within about 20 µm. The
flow patch places a buffer 19.44 µm from every ``adc_data`` pin in a full
build (``make placement-fix-base``).

Not checked
-----------

- The equivalence tool of tools/ gave no answer on the swept netlist against
  the patched source, nor on release 1.1's routed netlist against its own
  (3 to 15 minutes each); the sign-off's ``equiv`` and ``rtl`` checks, the
  ECO's register comparison and its cone check stand for it.
- The proofs read the RTL with ``SYNTHESIS`` defined, so the RTL's
  simulation-only assertions are not part of them.
- The scratch route's diode path (antenna repair in the scratch session and
  fill taken out under diodes) never ran, since the router left no antenna
  violation.
