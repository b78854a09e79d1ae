# grenfell-cdr

grenfell-cdr is the loop-timing clock recovery and per-tone equalizer of a
VDSL2/ADSL2+ modem. Farrow resamplers steered by a pilot-tone timing loop
carry the converter's samples onto the central office's grid, an echo
canceller and frequency-domain equalizer serve 2,048 tones at one tone per
core cycle, and a rotation engine turns all 2,560 stored coefficients when a
sample slips. It is implemented flat in sky130hd at 79.488 MHz with seven
512x32 SRAMs, and its three modes (`vdsl`, `adsl`, `shift`) share one layout.

<img src="doc/layout.png" width="480" alt="routed layout: three macros along the north edge, three along the south edge, one in the central band">

Release 1.1 is commit dbd99f8. It adds clock gates that follow the data to
the RTL of release 1.0: the resamplers' datapath stages, the rotation
engine's stages, the transmit FIFO's entries and the register file's
configuration are each clocked only at the edges that can change them, and
only these enables and the grouping of registers behind them changed. The
sign-off's power check falls from 61.4 mW to 48.8 mW (goal at most 55.0 mW),
and the logic's share from 25.5 mW to 12.9 mW. The layout closes setup and
hold in all three modes at ss, tt and ff within the die-area goal, and the whole
sign-off with its release bars gives SIGNOFF PASS with nothing pending and
every own check passing (runs/release-1.1.rst).

Release 1.0 is commit 931be64, the RTL of the slip revision frozen at commit
121a261 (`FARROW_TAPS` 4) and the layout of that commit's flow
(runs/release-1.0.rst). A checkout of 931be64 rebuilds it with `make
signoff`; its hand-off record is runs/handoff.rst at that commit. The items
that stay open are listed below.

## Targets and results

Figures come from the runs named in [runs/](runs/README.rst). Routed timing,
power and the function figures are the sign-off's own, on the routed and
extracted layout of release 1.1, from `make signoff SIGNOFF_FLAGS="-j 8
--record"` at 39bdd42 (record `release-1.1`, whose runs/signoff.csv is that
of dbd99f8); the release run and the clean clone repeat them. Clock insertion
comes from `make clock-insertion` in the same run (runs/clock-tree.rst).
Figures that touch the memories rest on their typical-only views and are
estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Power, workload run in `vdsl` at tt (goal) | at most 55.0 mW | 48.8 mW (61.4 mW in release 1.0), of which logic 12.9 mW (estimate) | `release-1.1`, make signoff --record at 39bdd42 |
| Power, ADSL2+ workload in `adsl` at tt (reported) | none | 44.8 mW (50.6 mW in release 1.0), of which logic 7.9 mW (estimate) | `release-1.1`, make power-phases in the same run |
| Setup, `vdsl` (12.5805 ns) | WNS at least 0 | +0.418 ns at ss, +3.285 at tt, +4.387 at ff | `release-1.1`, make signoff --record at 39bdd42 |
| Setup, `adsl` (25.161 ns) | WNS at least 0 | +6.084 ns at ss | `release-1.1`, make signoff --record at 39bdd42 |
| Setup, `shift` (40 ns) | WNS at least 0 | +5.334 ns at ss | `release-1.1`, make signoff --record at 39bdd42 |
| Hold, every mode | at least 0 | +0.556 ns at ss, +0.243 at tt, +0.129 at ff | `release-1.1`, make signoff --record at 39bdd42 |
| Clock-gate enable setup at ss | at least 0 | +0.558 ns `vdsl`, +7.062 `adsl`, +22.832 `shift`, 156 gate cells | `release-1.1`, make route-reports in the same run |
| Insertion delay through the rate mux | at most 3.5 ns | 3.061 ns mean, 3.262 ns latest at ss in `vdsl` (3.255 in `adsl`); 1.789 ns latest at tt, 1.187 ns at ff | `clock-tree`, make clock-insertion in the same run |
| Skew per domain | at most 0.6 ns | 0.529 ns core, 0.459 ns sample, 0.094 ns `aclk` at ss | `clock-tree`, make clock-insertion in the same run |
| `aclk` tree against the core's mean | within 0.3 ns | 0.106 ns | `clock-tree`, make clock-insertion in the same run |
| Global route overflow, router markers | none | none, none | `release-1.1`, make signoff --record at 39bdd42 |
| DRC, LVS, antenna | clean | 0 DRC markers, LVS clean, no antenna violation | `release-1.1`, make signoff --record at 39bdd42 |
| Static IR drop | 3% per rail | 0.05% (0.84 mV), at 48.8 mW (estimate) | `release-1.1`, make signoff --record at 39bdd42 |
| Cells | about 37,000 | 36,190 synthesized, 42,409 placed | `release-1.1`, make signoff --record at 39bdd42 |
| Starting utilization | between 48.0% and 48.5% | 48.0% (effective utilization 0.480 in the floorplan stage's log), the 48% outline of 399,665 µm² of cells: core 2,730.10 x 1,825.12 µm | `release-1.1`, make signoff --record at 39bdd42 |
| Routed utilization | none | 51.0%, cells, taps and macros over the core (the sign-off's `utilisation_pct`, which `make check-floorplan-routed` prints too) | `release-1.1`, make signoff --record at 39bdd42 |
| Die area (goal) | at most 5,178,100 µm² | 5,177,217 µm² | `release-1.1`, make signoff --record at 39bdd42 |
| Scan chains | 8, balanced within 5% | 8 of 874 or 875 registers; shift simulation passes, also with extracted delays at ss, tt and ff | `make scan-shift`, `make scan-shift-gate`, in the same run |
| Coverage | 90% of lines and branches | 98.49% of lines, 97.53% of branches | `release-1.1`, make signoff --record at 39bdd42 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20; survivors 18, 94, 101 and 109 are proved equivalent (18 and 101 with one argued step), 32 only with `scan_en` low (runs/bench-mutants.rst) | `release-1.1`; proofs at f783aee |
| Throughput | at least 1000 tones per 1,000 cycles | 1000 | `release-1.1`, make signoff --record at 39bdd42 |
| Bin to equalized tone | at most 10 cycles | 8 | `release-1.1`, make signoff --record at 39bdd42 |
| Pass, all 2,560 coefficients, `vdsl` | at most 3,000 cycles | 2,582, worst over every pass of the slip runs, stalled and slow streams included | `release-1.1`, make signoff --record at 39bdd42 |
| Pass, `adsl` | at most 3,000 cycles | 2,582 | `release-1.1`, make signoff --record at 39bdd42 |
| Pilot bin to new NCO increment | at most 14 cycles | 10, both modes | `make pilot-latency`, in the same run |
| Clock switch under traffic | no pulse under 6.29 ns, no lost or repeated transfer | RTL: shortest 6.290 ns; routed netlist with extracted delays at ss, tt and ff: none lost or repeated, no phase shorter than the running clock's own (open, see below) | `make clock-switch`, `make clock-switch-gate`, in the same run |
| Converter FIFO latency | the interface rule | within it, steady and with the loop tracking +50 ppm | `make fifo-latency`, in the same run |
| Clock-gate enables | open wherever a group's registers must change | no assertion fails in the bench's 11 runs; both bad inputs fail | `make enable-assertions`, in the same run |
| No unknown control output after reset | none | none, after every domain's reset | `make four-state`, in the same run |
| Review cases S1 to S5, V2, V4 | pass | all pass, none listed as a miss | `make review-cases`, in the same run |
| Signal layers | met1 to met4 | met1 to met4 | `make check-floorplan-routed`, in the same run |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
bit-accurate reference model (model/), the RTL of release 1.1 (the slip
revision with the stopped-pass fix and the clock gates that follow the
data), the self-checking testbench (eleven runs, locked for this release) and
the review-case bench, constraints for the three modes, the flow from
synthesis to a routed GDS with scan chains, a scripted clock trunk that meets
the insertion cap, and the hand-off views (`make handoff`, committed under
views/ and compared by the sign-off's rebuilt check). Release 1.1 gives
SIGNOFF PASS with `--release`, the power goal included, and nothing is
pending. The power by unit, class and gate before and after, for the whole
run, the coefficient load, the stream and the ADSL2+ workload, is in
runs/release-1.1.rst, and release 1.0's in runs/power-recovery.rst. The
design review's power-recovery round (P1 to P4) has its fixes and runs in
doc/design_review.rst. Both slip runs read a coefficient during a pass. The
converter FIFO latency in the data sheet is measured by RTL simulation
(`make fifo-latency`). The coefficient reload interval is a bound: every word
of at least 2,048 stays within 0.1 dB for 31 passes after a load, whatever the
passes, so the words are reloaded every 0.034 s in VDSL2 and 0.12 s in
ADSL2+ at 50 ppm (runs/model-slip-bound.rst).

Open:

- Mutant survivor 32 is proved with `scan_en` held low, as the sign-off's
  configuration holds it, but not with `scan_en` free. The rotation engine's
  result group now has a gate of its own, which `scan_en` opens, and a run
  with the products cut free shows a different word written to the bank;
  whether the top's own products allow it is not decided (47 steps without a
  counterexample, then the run's time-out). Survivors 18 and 101 are proved
  at the rotation engine and at the transmit resampler, and the step that
  joins each to the top is argued, not run (runs/bench-mutants.rst). The
  harness of survivor 94's proof clocks the mutant FIFO's entries from the
  source FIFO's entry gate rather than from its own; whether that hides a
  difference was not checked.
- Setup repair in the placement stage replaces the port buffers of six
  `adc_data` bits with buffers about 240 µm inside the core, so those pins
  present up to 49.7 fF at ss (4.5 fF in release 1.0, data sheet in
  doc/integration.rst). Keeping the port nets from repair did not stop it.
- The rotation engine's CORDIC valid bits survive a restart, so after a mode
  change that stops a pass a CORDIC stage gate can stay open until the next
  turn or pass (power only). The receive framer's registers still run on
  every cycle of the coefficient load behind the receive control gate. The
  loop filter (0.06 mW), the register file's access data registers (105
  bits) and the transmit FIFO's write pointers keep their unit gates, which
  open on more cycles than change them.
- The sign-off refuses `--release` together with `--record`, so the record
  was written by a run of its own at 39bdd42 and the release runs compare
  their figures with it.
- The clock-switch pulse limit on the routed netlist. The check holds each
  phase to 6.29 ns or to the running clock's own phase, whichever is
  shorter. The two phases of a 12.5805 ns clock add to 12.5805 ns, so once
  the path distorts the duty cycle they cannot both be 6.29 ns or more
  (runs/gate-level-checks.rst, doc/integration.rst; measured on release 1.0's
  layout and not repeated for release 1.1's).
- The reload interval rests on the model and holds for words of at least
  2,048 in magnitude that never saturate, and for magnitude only. The worst
  word lies between the bound and the search (31 to 49 passes in VDSL2, 31 to
  62 in ADSL2+). The bound's twiddle-gain term is seen to fail only on words
  built near full scale, and V5's drift limit only with two changes together
  (runs/model-slip-bound.rst, runs/model-slip-v5.rst).
- The converter FIFO latency is measured on the RTL, not with the layout's
  delays, and without back-pressure, commanded steps or realignments. The
  check tracks +50 ppm in the elastic setting only; -50 ppm and the
  minimum-latency setting were run by hand on release 1.0's RTL.
- The plan's rule that every core clock sink lies within 1.6 mm of the root
  cannot be met; the tree's far ends lie about 2.4 mm of wire from the pins.
- The resets run gives `scan_clk` one edge only, and no bench run toggles
  `scan_clk` (a note of the sign-off's bench check). Scan shift is simulated
  by the own scan-shift checks.
- The own-check benches repeat the block's port declarations rather than
  share them, since the four-state check depends on each bench's values at
  time 0.

## Test

`make test` is what CI runs (`.ci/run`): the model's self-test, the sign-off
groups lock, design, bench, coverage and mutants, the flow through placement
with the placed reports, the early sign-off, equivalence of the placed
netlist with the RTL, the floorplan check and its self-test on a bad input,
the review cases and the model's review, and the project's own checks
(`make checks`: clock switch, pilot latency, four-state, converter FIFO
latency and the locked bench's runs with the clock-gating assertions in
force) with their self-test on bad inputs. It took 11.5 minutes on 4
threads in a clean clone of commit 6f1e567 with an empty HOME.

`make signoff` rebuilds every stage to GDS and the hand-off views, runs the
project's own checks on the routed layout (scan chains, routed reports, the
review cases, scan shift simulation, clock insertion and skew, routed
floorplan, hand-off constraints and LEF, each with its bad-input self-test),
then the whole sign-off, and then the checks that need the sign-off's
extraction (clock switch and scan shift on the routed netlist with SDF
delays at ss, tt and ff, with their self-tests) and the power tables (`make
power-phases power-tables`: the load, stream and ADSL2+ power runs and the
tables by unit, class and gate, with the table's bad inputs). A failed own
check fails the target after the sign-off has run. `make signoff
SIGNOFF_FLAGS=--record` also writes runs/signoff.csv; the sign-off refuses
`--record` beside `--release`. With `--release` from a clean clone of
dbd99f8 with an empty build folder it took 55 minutes (beside a second
sign-off) and gave SIGNOFF PASS with every figure of the table and the same
routed layout (runs/release-1.1.rst); release 1.0's clean clone of 931be64
took 39 minutes (runs/release-1.0.rst).

Other targets: `make place`, `make route`, `make gds`, `make check-scan`,
`make reports`, `make route-reports`, `make picture` (`PICTURE_VIEW=routed`),
`make vectors`, `make review-cases`, `make checks`, `make scan-shift`,
`make clock-insertion`, `make check-floorplan-routed`, `make handoff`,
`make handoff-views`, `make datasheet`, `make integration-doc`,
`make clock-switch-gate`, `make clock-switch-gate-duty`, `make scan-shift-gate`,
`make enable-assertions`, `make power-phases`, `make power-tables`,
`make power-table-bad`.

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
| tb/ | top-level testbench, the second review's case bench and the own check benches |
| model/ | bit-accurate reference model and its review runs |
| tests/cases/ | vectors generated by the model (`make vectors`) |
| constraints/ | SDC for `vdsl`, `adsl` and `shift` |
| flow/, scripts/ | layout stages, hand-off and data-sheet sessions, and the floorplan, pin, picture and check scripts |
| views/ | hand-off LEF, timing models and constraints, generated by `make handoff-views` |
| tools/ | tool-specific make include, synthesis script, layout hooks, simulator calls and equivalence job |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | the table of runs and a record of each that decided something |
