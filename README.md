# grenfell-cdr

grenfell-cdr is the loop-timing clock recovery and per-tone equalizer of a
VDSL2/ADSL2+ modem. Farrow resamplers steered by a pilot-tone timing loop
carry the converter's samples onto the central office's grid, an echo
canceller and frequency-domain equalizer serve 2,048 tones at one tone per
core cycle, and a rotation engine turns all 2,560 stored coefficients when a
sample slips. It is implemented flat in sky130hd at 79.488 MHz with seven
512x32 SRAMs, and its three modes (`vdsl`, `adsl`, `shift`) share one layout.

<img src="doc/layout.png" width="480" alt="routed layout: three macros along the north edge, three along the south edge, one in the central band">

Release 1.0 is commit 931be64. The block is routed to GDS on the RTL of the
slip revision with the stopped-pass fix, frozen at commit 121a261
(`FARROW_TAPS` 4), and the layout of that commit's flow is the release
layout. It closes setup and hold in all three modes at ss, tt and ff, meets
the 3.5 ns clock insertion cap at every corner, and the whole sign-off with
its release bars gives SIGNOFF PASS with nothing pending, every own check
passing (runs/release-1.0.rst). The die-area goal is the 48% outline of the
frozen RTL, which the layout meets. The items that stay open are listed
below.

## Targets and results

Figures come from the runs named in [runs/](runs/README.rst). Routed timing
is the sign-off's own, on the routed and extracted release layout (record
`release-1.0`, `make signoff SIGNOFF_FLAGS="-j 8 --release"` at 931be64,
whose main figures lie within 2% of runs/signoff.csv); clock insertion comes
from `make clock-insertion` in the same run (runs/clock-tree.rst). The same
`make signoff` with `--release` from a clean clone of 931be64 with an empty
build folder gave SIGNOFF PASS and every figure of the table again, with the
same routed DEF, database, netlists and SPEF (runs/release-1.0.rst). Figures
that touch the memories rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, `vdsl` (12.5805 ns) | WNS at least 0 | +1.168 ns at ss, +3.898 at tt, +4.602 at ff | `release-1.0`, make signoff --release at 931be64 |
| Setup, `adsl` (25.161 ns) | WNS at least 0 | +5.917 ns at ss | `release-1.0`, make signoff --release at 931be64 |
| Setup, `shift` (40 ns) | WNS at least 0 | +5.029 ns at ss | `release-1.0`, make signoff --release at 931be64 |
| Hold, every mode | at least 0 | +0.548 ns at ss, +0.243 at tt, +0.131 at ff | `release-1.0`, make signoff --release at 931be64 |
| Insertion delay through the rate mux | at most 3.5 ns | 2.996 ns mean, 3.152 ns latest at ss (estimate at a memory pin); 1.720 ns latest at tt, 1.142 ns at ff | `clock-tree`, make clock-insertion in the release run at 931be64 |
| Skew per domain | at most 0.6 ns | 0.472 ns core, 0.257 ns sample, 0.242 ns `aclk` at ss | `clock-tree`, make clock-insertion in the release run at 931be64 |
| `aclk` tree against the core's mean | within 0.3 ns | 0.123 ns | `clock-tree`, make clock-insertion in the release run at 931be64 |
| Global route overflow, router markers | none | none, none | `release-1.0`, make signoff --release at 931be64 |
| DRC, LVS, antenna | clean | 0 DRC markers, LVS clean, no antenna violation | `release-1.0`, make signoff --release at 931be64 |
| Static IR drop | 3% per rail | 0.04% (0.76 mV), at 61.4 mW (estimate) | `release-1.0`, make signoff --release at 931be64 |
| Cells | about 37,000 | 36,079 synthesized (`FARROW_TAPS` 4; 41,288 at 5 on the RTL of 3478b90), 43,165 placed | `release-1.0`, make signoff --release at 931be64 |
| Starting utilization | 48% | 48.0% (51.1% routed) | `release-1.0`, make signoff --release at 931be64 |
| Die area (goal) | at most 5,178,100 µm², the 48% outline of 121a261 | 5,178,076 µm² | `release-1.0`, make signoff --release at 931be64 |
| Scan chains | 8, balanced within 5% | 8 of 874 or 875 registers; shift simulation passes, also with extracted delays at ss and ff | `make scan-shift`, `make scan-shift-gate`, in make signoff --release at 931be64 |
| Coverage | 90% of lines and branches | 98.47% of lines, 97.54% of branches | `release-1.0`, make signoff --release at 931be64 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20; survivors 32, 94, 101 and 109 are proved equivalent (runs/bench-mutants.rst) | `release-1.0`, make signoff --release at 931be64; proofs at c6d86f3 |
| Throughput | at least 1000 tones per 1,000 cycles | 1000 | `release-1.0`, make signoff --release at 931be64 |
| Bin to equalized tone | at most 10 cycles | 8 | `release-1.0`, make signoff --release at 931be64 |
| Pass, all 2,560 coefficients, `vdsl` | at most 3,000 cycles | 2,582, worst over every pass of the slip runs, stalled and slow streams included | `release-1.0`, make signoff --release at 931be64 |
| Pass, `adsl` | at most 3,000 cycles | 2,582 | `release-1.0`, make signoff --release at 931be64 |
| Pilot bin to new NCO increment | at most 14 cycles | 10, both modes | `make pilot-latency`, in make signoff --release at 931be64 |
| Clock switch under traffic | no pulse under 6.29 ns, no lost or repeated transfer | RTL: shortest 6.290 ns; routed netlist with extracted delays at ss, tt and ff: none lost or repeated, no phase shorter than the running clock's own, which is 6.148 ns low at the core mux at ss with a 50% `clk_v` (open, see below) | `make clock-switch`, `make clock-switch-gate`, in make signoff --release at 931be64 |
| Converter FIFO latency | the interface rule | within it, steady and with the loop tracking +50 ppm (transmit 9.94 to 10.34 sample periods in VDSL2, elastic) | `make fifo-latency`, in make signoff --release at 931be64 |
| No unknown control output after reset | none | none, after every domain's reset | `make four-state`, in make signoff --release at 931be64 |
| Review cases S1 to S5, V2, V4 | pass | all pass, none listed as a miss | `make review-cases`, in make signoff --release at 931be64 |
| Signal layers | met1 to met4 | met1 to met4 | `make check-floorplan-routed`, in make signoff --release at 931be64 |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
bit-accurate reference model (model/), the RTL of the slip revision with the
stopped-pass fix, frozen at commit 121a261, the self-checking testbench
(eleven runs) and the review-case bench, constraints for the three modes,
the flow from synthesis to a routed GDS with scan chains, a scripted clock
trunk that meets the insertion cap, and the hand-off views (`make handoff`,
committed under views/ and compared by the sign-off's rebuilt check). The
release run gives SIGNOFF PASS with `--release` and signoff/pending is gone.
The die-area goal is the 48% outline of 121a261 (at most 5,178,100 µm²); the
earlier goal of 5,145,000 µm², set on the RTL before the slip revision, was
missed by 0.6%, and runs/die-area.rst keeps its derivation and the synthesis
trials. The second review's cases S1, S3 and S4 pass on the revised design,
and the findings V1 to V5 of the revision each have their test
(doc/design_review.rst). The fault found after the first freeze (a
coefficient access right after a mode change that stopped a pass took a
stale result) is mended in 121a261, and the bench run `mode_change_write`
that showed it is one of the sign-off's runs. Both slip runs read a
coefficient during a pass (ADSL2+ in `slip_adsl`, VDSL2 in `slip_stream`).
Every mutant survivor of the sign-off is proved equivalent
(runs/bench-mutants.rst). The converter FIFO latency in the data sheet is
measured by RTL simulation (`make fifo-latency`), at a steady rate and with
the timing loop tracking a +50 ppm offset through a slip; the tracking runs
found that an NCO carry shortens one transmit entry by up to one core cycle,
which the interface document now states. The coefficient reload interval is
a bound: every word of at least 2,048 stays within 0.1 dB for 31 passes after
a load, whatever the passes, so the words are reloaded every 0.034 s in VDSL2
and 0.12 s in ADSL2+ at 50 ppm (runs/model-slip-bound.rst), and the model's
V5 case runs over these intervals (runs/model-slip-v5.rst). The intervals of
the four random sets before it (0.10 s and 0.33 s) were not safe, since a
search found words that leave 0.1 dB after 49 and 62 passes.

Open:

- The clock-switch pulse limit on the routed netlist. The check holds each
  phase to 6.29 ns or to the running clock's own phase, whichever is
  shorter. The two phases of a 12.5805 ns clock add to 12.5805 ns, so once
  the path distorts the duty cycle they cannot both be 6.29 ns or more. The
  cells between `clk_v` and the core mux lengthen the high phase by 0.142 ns
  at ss, 0.097 ns at tt and 0.039 ns at ff, and a 50% `clk_v` gives 6.148 ns
  low at ss. Both phases reach 6.29 ns only for a `clk_v` high time within a
  0.5 ps window that differs per corner (6.1478 to 6.1483 ns at ss), which
  no clock source holds (runs/gate-level-checks.rst, doc/integration.rst).
- Survivor 101 is proved equivalent in three solver runs (the top with one
  result word for both transmit resamplers, the gated resampler's control,
  and the pushed word from a free state), but the argument that joins them
  is not a solver run. No single miter of the gated resampler with both
  copies' products has finished. Two of the harnesses (transmit_clock,
  transmit_gate) write parts of the top's transmit clock logic by hand and
  can drift from the RTL. Each quotes the RTL lines it copies, and a run
  fails before the solver when they no longer stand in rtl/; a change
  elsewhere that feeds the copied lines is not caught (runs/bench-mutants.rst).
- The reload interval rests on the model and holds for words of at least
  2,048 in magnitude that never saturate, and for magnitude only. The worst
  word lies between the bound and the search (31 to 49 passes in VDSL2, 31 to
  62 in ADSL2+). The bound's twiddle-gain term is seen to fail only on words
  built near full scale after one pass (`slip-bound --no-twiddle`); left out
  at 2,048, where it is worth about 0.006 units a pass, it was not seen to
  fail. V5's drift limit fails on a bad input only with a narrowed margin
  (h = 0.01) and a twiddle gain of 1.004 together (runs/model-slip-bound.rst,
  runs/model-slip-v5.rst, model commits after the release, 4a4edae to
  ac8c428, which change no figure of the design).
- The converter FIFO latency is measured on the RTL, not with the layout's
  delays, and without back-pressure, commanded steps or realignments. The
  check tracks +50 ppm in the elastic setting only; -50 ppm and the
  minimum-latency setting were run by hand. Its receive rows reach the ends
  of the rule's range.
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
force) with their self-test on bad inputs. It took 8.9 minutes on 4
threads in a clean clone of commit 931be64.

`make signoff` rebuilds every stage to GDS and the hand-off views, runs the
project's own checks on the routed layout (scan chains, routed reports, the
review cases, scan shift simulation, clock insertion and skew, routed
floorplan, hand-off constraints and LEF, each with its bad-input self-test),
then the whole sign-off, and then the checks that need the sign-off's
extraction (clock switch and scan shift on the routed netlist with SDF
delays at ss, tt and ff, with their self-tests). A failed own check fails the
target after the sign-off has run. `make signoff SIGNOFF_FLAGS=--record`
also writes runs/signoff.csv. From a clean checkout of commit 7e0417f with
an empty build folder it took 42 minutes on 4 threads, and 36 minutes at
beaac93, each time with the figures of the table above, the same routed
layout and every own check passing (runs/signoff-clean.rst). With
`--release` from a clean clone of 931be64 it took 39 minutes and gave
SIGNOFF PASS (runs/release-1.0.rst).

Other targets: `make place`, `make route`, `make gds`, `make check-scan`,
`make reports`, `make route-reports`, `make picture` (`PICTURE_VIEW=routed`),
`make vectors`, `make review-cases`, `make checks`, `make scan-shift`,
`make clock-insertion`, `make check-floorplan-routed`, `make handoff`,
`make handoff-views`, `make datasheet`, `make integration-doc`,
`make clock-switch-gate`, `make clock-switch-gate-duty`, `make scan-shift-gate`.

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
