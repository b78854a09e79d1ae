# grenfell-cdr

grenfell-cdr is the loop-timing clock recovery and per-tone equalizer of a
VDSL2/ADSL2+ modem. Farrow resamplers steered by a pilot-tone timing loop
carry the converter's samples onto the central office's grid, an echo
canceller and frequency-domain equalizer serve 2,048 tones at one tone per
core cycle, and a rotation engine turns all 2,560 stored coefficients when a
sample slips. It is implemented flat in sky130hd at 79.488 MHz with seven
512x32 SRAMs, and its three modes (`vdsl`, `adsl`, `shift`) share one layout.

<img src="doc/layout.png" width="480" alt="routed layout: three macros along the north edge, three along the south edge, one in the central band">

Release 1.2 is commit 1ab4154, a functional ECO on release 1.1's routed
database (runs/release-1.2.rst). It mends two faults that release 1.1's
record lists. A mode change that stops a pass now clears the rotation
engine's angle and CORDIC valid bits with its stage valid bits, so no CORDIC
stage gate stays open behind the closed unit gate. Six `adc_data` pins that
drove only a buffer 220 to 350 µm inside the core get a buffer at the core
edge. At that commit the frozen design (rtl/, constraints/, flow/, tools/)
is release 1.1's, and `make signoff` rebuilds release 1.1's database from it
with the SHA-256 of its hand-off record. The RTL change and the placement
stage's fix for the next full build are patches in eco/, applied to a copy of
the tree. rtl/ and flow/ now carry both patches, and the flow lays the design
out anew. The ECO stage (eco/) synthesizes the patched copy, copies the fan-in cones of
the ten registers whose next state changed into the base database, adds the
port buffers, places the 24 new cells with every other cell locked, routes
the 44 changed nets in a scratch session that holds every other net as
special wiring, and splices their wiring back. The ECO's own sign-off
configuration (signoff/grenfell_cdr_eco.toml) keeps release 1.1's ports,
pins, outline, placement and clock tree under `[frozen]`, and its whole
sign-off gives SIGNOFF PASS. One target is not met: four `adc_data` pins stay
over 5 fF (6.44 fF at ss on `adc_data[6]`), since the first free sites beside
them lie behind release 1.1's hold buffers, which the frozen placement keeps
(signoff/pending).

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
power and the function figures are the sign-off's own on the ECO's routed and
extracted layout, from `make signoff SIGNOFF_FLAGS="-j 8 --record"` at
e7b86fd (record `release-1.2`); the own checks' figures come from the same
run, and the release run from a clean clone of 1ab4154 repeats every one.
Figures that touch the memories rest on their typical-only views and are
estimates. Release 1.1's figure stands in brackets where it differs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Power, workload run in `vdsl` at tt (goal) | at most 55.0 mW | 48.8 mW (estimate) | `release-1.2`, make signoff --record at e7b86fd |
| Setup, `vdsl` (12.5805 ns) | WNS at least 0 | +0.418 ns at ss, +3.284 at tt, +4.386 at ff | `release-1.2`, the same run |
| Setup, `adsl` (25.161 ns) | WNS at least 0 | +6.084 ns at ss | `release-1.2`, the same run |
| Setup, `shift` (40 ns) | WNS at least 0 | +5.334 ns at ss | `release-1.2`, the same run |
| Hold, every mode | at least 0 | +0.557 ns at ss, +0.243 at tt, +0.129 at ff | `release-1.2`, the same run |
| Clock-gate enable setup at ss | at least 0 | +0.556 ns `vdsl` (+0.558), +7.060 `adsl`, +22.830 `shift`, 156 gate cells | `release-1.2`, make route-reports on the ECO's layout in the same run |
| Insertion delay through the rate mux | at most 3.5 ns | 3.262 ns latest at ss in `vdsl`, 3.255 ns in `adsl`; 1.789 ns at tt, 1.187 ns at ff | `release-1.2`, make clock-tree on the ECO's layout in the same run |
| Skew per domain | at most 0.6 ns | 0.529 ns core, 0.458 ns sample, 0.094 ns `aclk` at ss | `release-1.2`, the same |
| Frozen layout against release 1.1 | ports, pins, pin order, outline, placement and clock tree kept | kept; 24 cells added, none removed, moved or resized, 44 nets rerouted; changed wiring only on the ECO's nets, no supply shape changed | `release-1.2`, the sign-off's frozen check and make eco-compare-def |
| Router markers, DRC, LVS, antenna | clean | none, 0 DRC markers, LVS clean, no antenna violation | `release-1.2`, the same run |
| Static IR drop | 3% per rail | 0.05% (0.84 mV) (estimate) | `release-1.2`, the same run |
| Cells | about 37,000 | 35,845 synthesized from the patched copy (36,190), 42,433 placed (42,409) | `release-1.2`, the same run |
| Die area (goal) | at most 5,178,100 µm² | 5,177,217 µm², release 1.1's outline | `release-1.2`, the same run |
| `adc_data` pin capacitance | at most 5 fF at ss, tt and ff | 12 of 16 pins; 6.44 fF at ss on `adc_data[6]`, 5.35 on [13], 5.29 on [5], 5.04 on [10] (49.7 fF) | `release-1.2`, make eco-port-capacitance in the same run (open) |
| Stopped pass, CORDIC stage gates | closed after the restart | all 10 closed from the restart to the next bus turn (9 clock transitions each on 9 of them in release 1.1); 41.3 mW against 44.2 mW in that 120 ns window (estimate) | make stopped-pass-power-before, -after and stopped-pass-gates in the same run |
| Equivalence of the ECO's layout | `equiv` and `rtl` pass against the patched source, fail against release 1.1's at the changed registers | pass; against release 1.1 both fail at exactly the 10 changed registers | `release-1.2`; make eco-equiv-release-1.1 at 9a233b2 |
| Release 1.1 against the patched engine | same outputs with `scan_en` low | proved by k-induction; the twin that clears on every restart fails at the turned word | make eco-proof |
| Restart assertion | fails on release 1.1, passes on the patch | 14 of 14 runs as listed (RUN, DRAIN cycles 1 and 2, the bench's `mode_change_write`, bus turns in WAIT and IDLE) | make rtl-checks in the same run |
| Scan chains | 8, balanced within 5% | 8 of 874 or 875 registers, 6,995 in all; shift simulation passes, also with extracted delays at ss, tt and ff | make scan-shift, make scan-shift-gate on the ECO's layout |
| Coverage | 90% of lines and branches | 98.49% of lines, 97.54% of branches | `release-1.2`, the same run |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20; survivors 32, 94, 101 and 109, as in release 1.1, and 18 now proved equivalent by the sign-off; no mutant of the draw lies in the patched lines (runs/bench-mutants.rst) | `release-1.2`, the same run |
| Throughput | at least 1000 tones per 1,000 cycles | 1000 | `release-1.2`, the same run |
| Bin to equalized tone | at most 10 cycles | 8 | `release-1.2`, the same run |
| Pass, all 2,560 coefficients, `vdsl` and `adsl` | at most 3,000 cycles | 2,582 in each | `release-1.2`, the same run |
| Pilot bin to new NCO increment | at most 14 cycles | 10, both modes | make pilot-latency on the patched RTL in the same run |
| Clock switch under traffic | no pulse under 6.29 ns, no lost or repeated transfer | RTL: shortest 6.290 ns; routed netlist with extracted delays at ss, tt and ff: none lost or repeated, no phase shorter than the running clock's own (open, see below) | make clock-switch, make clock-switch-gate on the ECO's layout |
| Converter FIFO latency | the interface rule | within it | make fifo-latency on the patched RTL |
| Clock-gate enables | open wherever a group's registers must change | no assertion fails in the bench's 11 runs; both bad inputs fail | make enable-assertions on the patched RTL |
| No unknown control output after reset | none | none | make four-state on the patched RTL |
| Review cases S1 to S5, V2, V4 | pass | all pass | make review-cases on the patched RTL |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
reference model (model/), the RTL of release 1.1 with release 1.2's patch, the
locked testbench (which passes unchanged on the patched RTL and on the ECO's
netlist), constraints for the three modes, the flow from synthesis to a
routed GDS, the ECO stage from release 1.1's routed database to release
1.2's, and the hand-off views (committed under views/, rebuilt from the ECO's
layout). The ECO's whole sign-off passes, with `[frozen]`, `equiv` and `rtl`
among its checks. The design review's ECO round (E1 to E5) has its fixes and
runs in doc/design_review.rst. The cause of each fault, the ECO's figures
and the before-and-after table are in runs/release-1.2.rst, and the cause of
the far `adc_data` buffers in runs/eco-port-buffers.rst.

Open:

- Four `adc_data` pins stay over the 5 fF target (signoff/pending). The
  first free sites beside `adc_data[6]` and `[10]` lie about 30 µm and 28 µm
  in, behind release 1.1's hold buffers on the neighbouring bits, which the
  frozen placement keeps; `[13]` shares a row with `[10]`'s buffer, and
  `[5]` keeps release 1.1's own hold buffer at its pin (5.76 fF in
  release 1.1's data sheet reports). The buffers stand 21 to 32 µm from their pins, not within
  about 20 µm. The flow patch puts every input's buffer at the pin in the
  next full build (make placement-fix-base). The same far buffers stand on
  15 other inputs (`fft_re` bits 1 to 10 and 12 to 15, `fft_tag[1]`), which
  the ECO leaves as they are.
- The rotation engine proof shares the two copies' CORDIC and multiplier
  next values where their inputs are equal (eco/proof/share.tcl), since the
  induction over both whole datapaths did not finish; a guard refuses a patch
  that changes those datapaths. The RTL's simulation-only assertions are not
  read by the proofs.
- The equivalence tool of tools/ gave no answer on the swept netlist, nor on
  release 1.1's own routed netlist; the sign-off's `equiv` and `rtl` checks
  and the ECO's own register comparison stand for it.
- Mutant survivor 32 is proved with `scan_en` held low only. Survivors 101's
  and 18's proofs join at the top by argument, not by a solver run
  (runs/bench-mutants.rst). Survivor 94's harness clocks the mutant FIFO's
  entries from the source FIFO's entry gate.
- The receive framer's registers run through the coefficient load behind the
  receive control gate. The loop filter, the register file's access data
  registers and the transmit FIFO's write pointers keep their unit gates.
- The sign-off refuses `--release` together with `--record`, so the record
  was written by a run of its own and the release run compares with it.
- The clock-switch pulse limit on the routed netlist: the check holds each
  phase to 6.29 ns or to the running clock's own phase, whichever is
  shorter (runs/gate-level-checks.rst; measured on release 1.0's layout).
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
the review cases and the model's review, and the project's own checks
(`make checks`: clock switch, pilot latency, four-state, converter FIFO
latency and the locked bench's runs with the clock-gating assertions in
force) with their self-test on bad inputs. It took 11.5 minutes on 4
threads in a clean clone of commit 6f1e567 with an empty HOME. The restart
runs of the rotation engine on rtl/ and on the twin (`make restart-checks`)
have joined it since, and took 11 s on 4 threads from an empty build folder.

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

`RESET_CHECKS` names further own checks, which run with the others. A failed
own check fails the target after the sign-off has run, unless signoff/pending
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
`make records`.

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
| tests/cases/ | vectors generated by the model (`make vectors`) and the two patches of the restart runs |
| constraints/ | SDC for `vdsl`, `adsl` and `shift` |
| flow/, scripts/ | layout stages, hand-off and data-sheet sessions, and the floorplan, pin, picture and check scripts |
| views/ | hand-off LEF, timing models and constraints, generated by `make handoff-views` |
| tools/ | tool-specific make include, synthesis script, layout hooks, simulator calls and equivalence job |
| eco/ | release 1.2, built at commit 1ab4154: the RTL and flow patches, the ECO stage's scripts and make files and the rotation engine proof |
| signoff/ | sign-off configurations of the flow's layout and of release 1.2's ECO, the stopped-pass and power configurations, the locked limits and the pending list |
| runs/ | the table of runs and a record of each that decided something |
