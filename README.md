# grenfell-cdr

grenfell-cdr is the loop-timing clock recovery and per-tone equalizer of a
VDSL2/ADSL2+ modem. Farrow resamplers steered by a pilot-tone timing loop
carry the converter's samples onto the central office's grid, an echo
canceller and frequency-domain equalizer serve 2,048 tones at one tone per
core cycle, and a rotation engine turns all 2,560 stored coefficients when a
sample slips. It is implemented flat in sky130hd at 79.488 MHz with seven
512x32 SRAMs, and its three modes (`vdsl`, `adsl`, `shift`) share one layout.

<img src="doc/layout.png" width="480" alt="routed layout: three macros along the north edge, three along the south edge, one in the central band">

Release 1.4 is commit 7340d7c (the release run's commit), laid out anew by
the flow from rtl/ (runs/release-1.4.rst).
It mends release 1.3's handling of a mode change under traffic, which could
overflow the receive FIFO or run the transmit FIFO empty at a change to
VDSL2. Each converter FIFO counted the sample clock's edges in
the core through a toggle, and two edges that fell while the core clock
stopped in a change to ADSL2+ left the toggle where it was, so the FIFO fills
drifted over repeated changes. The edges now cross as a two-bit Gray count.
In the minimum-latency setting the hold alone emptied the transmit FIFO, so
the core now tops it up before the hold and gives the extra pulls back
afterwards, and the transmit resampler keeps writing it during the hold.
`make mode-change` changes the mode 60 times each way at drawn phases in both
FIFO settings; release 1.3's handling fails it. The whole sign-off of the new
layout gives SIGNOFF PASS, and in the release run every own check passes.

Release 1.3 is commit ea89bb4 (runs/release-1.3.rst): release 1.2's RTL patch
and placement fix, laid out anew, beside two mends of the reset crossings
(each converter FIFO end takes its own domain's reset asynchronously and the
other domain's at its own clock edges, and `irq` is held low until the core
has left its reset) and the narrowed reset exceptions.

Release 1.2 is commit 1ab4154, a functional ECO on release 1.1's routed
database (runs/release-1.2.rst): a mode change that stops a pass clears the
rotation engine's angle and CORDIC valid bits, and six `adc_data` pins get a
buffer at the core edge. Its ECO stage, patches, proof and sign-off
configuration stay in eco/ and signoff/grenfell_cdr_eco*.toml, outside the
build and CI; `make signoff` at commit 1ab4154 runs them.

Release 1.1 is commit dbd99f8: clock gates that follow the data, which took
the sign-off's power check from 61.4 mW to 48.8 mW (runs/release-1.1.rst). A
checkout of dbd99f8 rebuilds its layout and runs its own checks and its
sign-off with `make signoff`, as it was released.

Release 1.0 is commit 931be64, the RTL of the slip revision frozen at commit
121a261 (`FARROW_TAPS` 4) and the layout of that commit's flow
(runs/release-1.0.rst). A checkout of 931be64 rebuilds it with `make
signoff`; its hand-off record is runs/handoff.rst at that commit.

## Targets and results

Figures come from the runs named in [runs/](runs/README.rst). Routed timing,
power and the function figures are the sign-off's own on the routed and
extracted layout, from `make signoff SIGNOFF_FLAGS="-j 8 --record"` at
88941db in a clean clone (record `release-1.4`), and the own checks' figures
come from the same run. Three own checks of that run failed on listings that
the mend had moved (runs/release-1.4.rst); 58e779f mends them. The release
run, `make signoff SIGNOFF_FLAGS="-j 8 --release"` from a shallow clone of
7340d7c with an empty build folder and HOME, gave SIGNOFF PASS (31 passed,
`lock` and `record` 19 of 19 among them), every figure of the record run but
the simulator's wall time, the same DEF, database and synthesized netlist,
every own check passing and exit status 0, in 96 minutes. Figures that touch the memories rest on their
typical-only views and are estimates. Release 1.3's figure stands in brackets
where it differs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Power, workload run in `vdsl` at tt (goal) | at most 55.0 mW | 49.4 mW (estimate) | `release-1.4`, make signoff --record at 88941db |
| Setup, `vdsl` (12.5805 ns) | WNS at least 0 | +0.775 ns at ss, +3.586 at tt, +4.460 at ff (+0.614, +3.687, +4.423) | `release-1.4`, the same run |
| Setup, `adsl` (25.161 ns) | WNS at least 0 | +6.097 ns at ss (+4.344) | `release-1.4`, the same run |
| Setup, `shift` (40 ns) | WNS at least 0 | +5.054 ns at ss (+4.344) | `release-1.4`, the same run |
| Hold, every mode | at least 0 | +0.494 ns at ss, +0.231 at tt, +0.122 at ff (+0.655, +0.287, +0.143) | `release-1.4`, the same run |
| Clock-gate enable setup at ss | at least 0 | +1.319 ns `vdsl`, +7.823 `adsl`, +24.130 `shift`, 166 gate cells | `release-1.4`, make route-reports in the same run |
| Insertion delay through the rate mux | at most 3.5 ns | 3.336 ns latest at ss in `vdsl` and `adsl`; 1.800 ns at tt, 1.200 ns at ff (3.252 at ss) | `release-1.4`, make clock-tree in the same run |
| Skew per domain | at most 0.6 ns | 0.564 ns core, 0.453 ns sample, 0.191 ns `aclk` at ss (0.450, 0.357, 0.259) | `release-1.4`, the same |
| Router markers, DRC, LVS, antenna | clean | none, 0 DRC markers, LVS clean, no antenna violation | `release-1.4`, the same run |
| Slew, capacitance, fanout | within the limits | all pins | `release-1.4`, the same run |
| Static IR drop | 3% per rail | 0.05% (0.89 mV) (estimate) | `release-1.4`, the same run |
| Cells | about 37,000 | 35,997 synthesized, 43,131 placed | `release-1.4`, the same run |
| Die area (goal) | at most 5,178,100 µm² | 5,176,547 µm² | `release-1.4`, the same run |
| `adc_data` pin capacitance | at most 5 fF at ss, tt and ff | 4.3 to 4.4 fF on all 16 pins, each buffer within 20 µm of its pin | `release-1.4`, make port-capacitance and port-buffers in the same run |
| Mode change under traffic | every converter sample once, ERRORS bits 3:0 at 0 after each change | 480 of 480 changes at drawn phases in both FIFO settings; receive writer at most 14 of 16 entries, transmit reader at least 3; release 1.3's handling fails all 4 runs | make mode-change and mode-change-bad in the same run |
| Reset of one domain in mid-traffic | `rx_fifo_valid`, `tx_pull`, `ifft_ready` and `dac_load` change only at edges of their own clocks; `irq` low after a core reset | 11 of 11 runs pass; release 1.2's wiring fails | make reset-crossing and its bad input |
| Reset structure | no register that a reset clears asynchronously feeds a register, gate enable or memory pin that the reset does not clear | holds on 7,100 sinks; release 1.2's wiring fails with 93 groups | make reset-structure and reset-structure-release-1.2 at 58e779f |
| Stopped pass, CORDIC stage gates | closed after the restart | none of the 20 gate cells toggles from the restart to the next bus turn; 41.6 mW in that 120 ns window (estimate) | make stopped-pass-power and stopped-pass-gates in the same run |
| Restart assertion | fails on release 1.1's engine, passes on rtl/ | 14 of 14 runs as listed | make rtl-checks at 58e779f |
| Equivalence | the sign-off's `equiv` and `rtl` | pass | `release-1.4`, the same run |
| Scan chains | 8, balanced within 5% | 8 of 876 or 877 registers, 7,013 in all; shift simulation passes, also with extracted delays at ss, tt and ff | make check-scan, scan-shift and scan-shift-gate in the same run |
| Coverage | 90% of lines and branches | 98.53% of lines, 97.46% of branches | `release-1.4`, the same run |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; survivors 31, 98 and 108, release 1.3's 32, 101 and 110 (runs/bench-mutants.rst) | `release-1.4`, the same run |
| Throughput | at least 1000 tones per 1,000 cycles | 1000 | `release-1.4`, the same run |
| Bin to equalized tone | at most 10 cycles | 8 | `release-1.4`, the same run |
| Pass, all 2,560 coefficients, `vdsl` and `adsl` | at most 3,000 cycles | 2,582 in each | `release-1.4`, the same run |
| Pilot bin to new NCO increment | at most 14 cycles | 10, both modes | make pilot-latency in the same run |
| Clock switch under traffic | no pulse under 6.29 ns, no lost or repeated transfer | RTL: shortest 6.290 ns; routed netlist with extracted delays at ss, tt and ff: none lost or repeated, no phase shorter than the running clock's own (open, see below) | make clock-switch and clock-switch-gate in the same run |
| Converter FIFO latency | the interface rule | within it | make fifo-latency in the same run |
| Clock-gate enables | open wherever a group's registers must change | no assertion fails in the bench's 11 runs; both bad inputs fail | make enable-assertions in the same run |
| No unknown control output after reset | none | none, also with `aresetn` released 400 ns before `core_rst_n` | make four-state and four-state-bus-first in the same run |
| Review cases S1 to S5, V2, V4 | pass | all pass | make review-cases in the same run |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
reference model (model/), the RTL of release 1.4 (release 1.3's with the
mode-change mend), the locked testbench, which passes unchanged on the RTL
and the routed netlist, constraints for the three modes, the flow from
synthesis to a routed GDS, and the hand-off views (committed under views/,
rebuilt from the layout). The design review rows M1 and M2 in
doc/design_review.rst give the mode-change faults, their fixes and their
tests, beside release 1.3's reset rows R1 to R4. The causes, runs and
before-and-after table are in runs/release-1.4.rst.

Open:

- Release 1.2's ECO-only checks (the frozen table, the splice and DEF and GDS
  comparisons, the rotation engine proof against release 1.1's engine) run at
  commit 1ab4154 and were not run on releases 1.3 and 1.4, which are laid
  out anew. The proof shares the two copies' CORDIC and multiplier next values where their
  inputs are equal (eco/proof/share.tcl), since the induction over both whole
  datapaths did not finish.
- The reset tests are zero-delay simulations and a structural check: they
  show that a clear from the other domain reaches each FIFO end at an edge of
  its own clock, not the metastability of the one-flop assertion path of
  each synchronizer's edge-cleared output. The structural check takes a
  register without any clear as cleared by its clock domain's own reset
  (5,492 such sinks), and does not prove that such a register's value is
  qualified by cleared control.
- The equivalence tool of tools/ gives no answer on routed netlists; the
  sign-off's `equiv` and `rtl` checks stand for it.
- Mutant survivor 31 is proved with `scan_en` held low only. Survivor 98's
  and release 1.1's survivor 18's proofs join at the top by argument, not by
  a solver run (runs/bench-mutants.rst); survivor 18's proof was not run
  again on release 1.4.
- The mode-change bench is a zero-delay RTL simulation over drawn phases
  (480 changes in `make mode-change`, 2,400 more in seeds 3 to 8), not a
  proof. Its tightest margin is the receive FIFO in the elastic setting,
  whose writer saw 14 of its 16 entries. Neighbours that stall across a
  change (`rxs_ready` low, the IFFT not offering) can still set a FIFO error
  bit, as they can outside a change. The transmit top-up lengthens a change
  by up to 16 old-clock cycles before `mode_ack`.
- The receive framer's registers run through the coefficient load behind the
  receive control gate. The loop filter, the register file's access data
  registers and the transmit FIFO's write pointers keep their unit gates.
- The sign-off refuses `--release` together with `--record`; release 1.4's
  figures come from a `--record` run.
- The clock-switch pulse limit on the routed netlist: the check holds each
  phase to 6.29 ns or to the running clock's own phase, whichever is
  shorter (runs/gate-level-checks.rst).
- The reload interval rests on the model and holds for words of at least
  2,048 in magnitude that never saturate (runs/model-slip-bound.rst).
- The converter FIFO latency is measured on the RTL, without the layout's
  delays, back-pressure, commanded steps or realignments.
- The plan's rule that every core clock sink lies within 1.6 mm of the root
  is not met (about 2.4 mm of wire).
- No bench run toggles `scan_clk`; scan shift is simulated by the own
  scan-shift checks. The own-check benches repeat the block's port
  declarations.

## Test

`make test` is what CI runs (`.ci/run`): the model's self-test, the sign-off
groups lock, design, bench, coverage and mutants, the flow through placement
with the placed reports, the early sign-off, equivalence of the placed
netlist with the RTL, the floorplan check and its self-test on a bad input,
the review cases and the model's review (with the reset structure check), the
reset structure check on its hand-written bad netlist and on release 1.2's
reset wiring, and the project's own checks (`make checks`: clock switch,
pilot latency, four-state, converter FIFO latency, the locked bench's runs
with the clock-gating assertions in force, the reset crossing runs, the
four-state run with the bus reset released first and the mode-change runs)
with their self-test on bad inputs, and the restart runs of the rotation
engine (`make restart-checks`). It passed in 19.5 minutes on 4 threads in a
clean clone of commit 272ddb1 with an empty HOME.

`make signoff` builds the layout through the flow (every stage to GDS) and
the hand-off, runs the project's own checks, then the whole sign-off
(signoff/grenfell_cdr.toml), and then the checks that read its extraction and
power. Besides the checks above and the routed layout's scan, clock tree,
floorplan and hand-off checks, the own checks hold release 1.2's fixes on the
new layout, each with its bad inputs:

| Check | Runs on | Bad inputs |
|---|---|---|
| `make rtl-checks`, the restart assertion runs | rtl/ (harness cases and the bench's `mode_change_write`), which must pass | release 1.1's engine (rtl/ with eco/rtl.patch reversed and the assertion alone), which must stop on the idle-gate assertion, and the twin, whose turn sweeps must fail |
| `make port-buffers`, every `adc_data` pin drives only buffers within 20 µm | the placed DEF (build/flow/9_place.def) | a copy with one port buffer moved to the middle of the die, and a DEF cut short |
| `make port-capacitance`, every `adc_data` pin at most 5 fF at ss, tt and ff | the data sheet reports of `make datasheet` (build/handoff_datasheet) | a copy with `adc_data[0]` at 9 fF at ss, and a report cut short |
| `make stopped-pass-power` and `make stopped-pass-gates`, no twiddle stage gate toggles after a stopped pass | a power run of the final layout (signoff/grenfell_cdr_stopped_pass_power.toml), after the sign-off | `make stopped-pass-gates-selftest`: copies of the run with one gate toggling, with no activity file and with the report cut short |

The reset tests run within `make checks` and `checks-selftest`, and the
reset structure check within `make review-cases`, beside `make
reset-structure-bad` and `make reset-structure-release-1.2`. A failed own
check fails the target after the sign-off has run, unless signoff/pending
lists it under its own name; such a listed miss is reported, and the target
fails if the check passes. `make signoff SIGNOFF_FLAGS=--record` also writes
runs/signoff.csv; the sign-off refuses `--record` beside `--release`. The
target leaves the checkout as it found it: the records it renews go to
build/records, and `make records` copies them to runs/. `make -n signoff`
prints the sign-off's command line rather than running it, although make
runs the recipe for its sub-makes. Release 1.2 is built by `make signoff` at
commit 1ab4154, with the ECO's files in eco/, which this checkout keeps as
they were released but no longer builds.

Other targets: `make place`, `make route`, `make gds`, `make check-scan`,
`make reports`, `make route-reports`, `make picture` (`PICTURE_VIEW=routed`),
`make vectors`, `make review-cases`, `make checks`, `make scan-shift`,
`make clock-insertion`, `make check-floorplan-routed`, `make handoff`,
`make handoff-views`, `make datasheet`, `make integration-doc`,
`make clock-switch-gate`, `make clock-switch-gate-duty`, `make scan-shift-gate`,
`make enable-assertions`, `make power-phases`, `make power-tables`,
`make power-table-bad`, `make rtl-checks`, `make restart-checks`, `make port-buffers`,
`make port-buffers-bad`, `make port-capacitance`, `make port-capacitance-bad`,
`make stopped-pass-power`, `make stopped-pass-gates`, `make stopped-pass-gates-selftest`,
`make reset-crossing`, `make four-state-bus-first`, `make reset-selftest`, `make reset-structure`,
`make reset-structure-bad`, `make reset-structure-release-1.2`, `make records`.

## Tools

The project needs the installed sign-off command `signoff` (configuration in
signoff/), which alone decides what is signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the steps that each runs
are listed in [tools/README.rst](tools/README.rst). The flow also uses
OpenROAD for the layout picture, Python 3 with NumPy for the model and the
scripts, and the sky130A kit with its SRAM macros.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, constraints and exceptions, design review |
| rtl/ | SystemVerilog, one module per file; `rtl/files.f` gives the order |
| tb/ | top-level testbench, the second review's case bench, the own check benches and the restart harness and probe |
| model/ | bit-accurate reference model and its review runs |
| tests/cases/ | vectors generated by the model (`make vectors`); the restart patches (restart/) and the reset tests' inputs (reset/), written by hand |
| constraints/ | SDC for `vdsl`, `adsl` and `shift` |
| flow/, scripts/ | layout stages, hand-off and data-sheet sessions, and the floorplan, pin, picture and check scripts |
| views/ | hand-off LEF, timing models and constraints, generated by `make handoff-views` |
| tools/ | tool-specific make include, synthesis script, layout hooks, simulator calls and equivalence job |
| eco/ | release 1.2, built at commit 1ab4154: the RTL and flow patches, the ECO stage's scripts and make files and the rotation engine proof |
| signoff/ | sign-off configurations of the flow's layout and of release 1.2's ECO, the stopped-pass and power configurations, the locked limits and the pending list |
| runs/ | the table of runs and a record of each that decided something |
