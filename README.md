# grenfell-cdr

grenfell-cdr is the loop-timing clock recovery and per-tone equalizer of a
VDSL2/ADSL2+ modem. Farrow resamplers steered by a pilot-tone timing loop
carry the converter's samples onto the central office's grid, an echo
canceller and frequency-domain equalizer serve 2,048 tones at one tone per
core cycle, and a rotation engine turns all 2,560 stored coefficients when a
sample slips. It is implemented flat in sky130hd at 79.488 MHz with seven
512x32 SRAMs, and its three modes (`vdsl`, `adsl`, `shift`) share one layout.

<img src="doc/layout.png" width="480" alt="routed layout: three macros along the north edge, three along the south edge, one in the central band">

The block is routed to GDS on the RTL of the slip revision with the
stopped-pass fix, frozen at commit 121a261 (`FARROW_TAPS` 4). The layout of
that commit's flow closes setup and hold in all three modes at ss, tt and ff,
meets the 3.5 ns clock insertion cap at every corner, and the whole sign-off
passes every check but one: SIGNOFF OPEN, with the die-area goal open. The
RTL's outline at 48% starting utilization is 5,178,076 µm², 0.6% over the
goal of 5,145,000 µm² that the outline of the earlier RTL set, and
signoff/pending lists it with its derivation. Release 1.0 is not named,
because a release run allows nothing pending.

## Targets and results

Figures come from the runs named in [runs/](runs/README.rst). Routed timing
is the sign-off's own, on the routed and extracted layout of commit 121a261's
flow (record `closure-fix`, `make signoff SIGNOFF_FLAGS="-j 8 --record"` at
e3117f8, figures in runs/signoff.csv); clock insertion comes from `make
clock-insertion` on the same layout (runs/clock-tree.rst). The same `make
signoff` from an empty build folder at beaac93 rebuilt the same routed layout
and gave every figure of the table again (runs/signoff-clean.rst). Figures that touch
the memories rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, `vdsl` (12.5805 ns) | WNS at least 0 | +1.168 ns at ss, +3.898 at tt, +4.602 at ff | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8 |
| Setup, `adsl` (25.161 ns) | WNS at least 0 | +5.917 ns at ss | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8 |
| Setup, `shift` (40 ns) | WNS at least 0 | +5.029 ns at ss | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8 |
| Hold, every mode | at least 0 | +0.548 ns at ss, +0.243 at tt, +0.131 at ff | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8 |
| Insertion delay through the rate mux | at most 3.5 ns | 2.996 ns mean, 3.152 ns latest at ss (estimate at a memory pin); 1.720 ns latest at tt, 1.142 ns at ff | `clock-tree`, make clock-insertion on 121a261's layout (committed in d7c46a7) |
| Skew per domain | at most 0.6 ns | 0.472 ns core, 0.257 ns sample, 0.242 ns `aclk` at ss | `clock-tree`, make clock-insertion on 121a261's layout (committed in d7c46a7) |
| `aclk` tree against the core's mean | within 0.3 ns | 0.123 ns | `clock-tree`, make clock-insertion on 121a261's layout (committed in d7c46a7) |
| Global route overflow, router markers | none | none, none | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8 |
| DRC, LVS, antenna | clean | 0 DRC markers, LVS clean, no antenna violation | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8 |
| Static IR drop | 3% per rail | 0.04% (0.76 mV), at 61.4 mW (estimate) | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8 |
| Cells | about 37,000 | 36,079 synthesized (`FARROW_TAPS` 4; 41,288 at 5 on the RTL of 3478b90), 43,165 placed | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8 |
| Starting utilization | 48% | 48.0% (51.1% routed) | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8 |
| Die area (goal) | at most 5,145,000 µm² | 5,178,076 µm² (open, listed) | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8 |
| Scan chains | 8, balanced within 5% | 8 of 874 or 875 registers; shift simulation passes, also with extracted delays at ss and ff | `make scan-shift`, `make scan-shift-gate`, in make signoff at e3117f8 |
| Coverage | 90% of lines and branches | 98.47% of lines, 97.54% of branches | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20; survivors 32, 94, 101 and 109 are proved equivalent (runs/bench-mutants.rst) | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8; proofs at df67ce7 |
| Throughput | at least 1000 tones per 1,000 cycles | 1000 | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8 |
| Bin to equalized tone | at most 10 cycles | 8 | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8 |
| Pass, all 2,560 coefficients, `vdsl` | at most 3,000 cycles | 2,582, worst over every pass of the slip runs, stalled and slow streams included | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8 |
| Pass, `adsl` | at most 3,000 cycles | 2,582 | `closure-fix`, layout of 121a261's flow, make signoff at e3117f8 |
| Pilot bin to new NCO increment | at most 14 cycles | 10, both modes | `make pilot-latency`, in make signoff at e3117f8 |
| Clock switch under traffic | no pulse under 6.29 ns, no lost or repeated transfer | RTL: shortest 6.290 ns; routed netlist with extracted delays: no phase shorter than the running clock's own (6.148 ns low at ss); none lost or repeated | `make clock-switch`, `make clock-switch-gate`, in make signoff at e3117f8 |
| No unknown control output after reset | none | none, after every domain's reset | `make four-state`, in make signoff at e3117f8 |
| Review cases S1 to S5, V2, V4 | pass | all pass, none listed as a miss | `make review-cases`, in make signoff at e3117f8 |
| Signal layers | met1 to met4 | met1 to met4 | `make check-floorplan-routed`, in make signoff at e3117f8 |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
bit-accurate reference model (model/), the RTL of the slip revision with the
stopped-pass fix, frozen at commit 121a261, the self-checking testbench
(eleven runs) and the review-case bench, constraints for the three modes,
the flow from synthesis to a routed GDS with scan chains, a scripted clock
trunk that meets the insertion cap, and the hand-off views (`make handoff`,
committed under views/ and compared by the sign-off's rebuilt check). The
second review's cases S1, S3 and S4 pass on the revised design, and the
findings V1 to V5 of the revision each have their test
(doc/design_review.rst). The fault found after the first freeze (a
coefficient access right after a mode change that stopped a pass took a
stale result) is mended in 121a261, and the bench run `mode_change_write`
that showed it is one of the sign-off's runs. Every mutant survivor of the
sign-off is proved equivalent (runs/bench-mutants.rst). The converter FIFO
latency in the data sheet is measured by RTL simulation (`make
fifo-latency`), which corrected two statements of the documents
(doc/design_review.rst). The coefficient reload interval is a bound: every
word of at least 2,048 stays within 0.1 dB for 31 passes after a load,
whatever the passes, so the words are reloaded every 0.034 s in VDSL2 and
0.12 s in ADSL2+ at 50 ppm (runs/model-slip-bound.rst). The intervals of the
four random sets before it (0.10 s and 0.33 s) were not safe, since a search
found words that leave 0.1 dB after 49 and 62 passes.

Open:

- The die-area goal: 5,178,076 µm² against 5,145,000 µm² (signoff/pending).
  The slip revision added about 15,700 µm² of cells (receive framer, the
  resamplers' continuous delay and the new registers), and the floorplan
  keeps 48% of the revised area. Synthesis at its highest effort saves 1.2%
  of cell area (die 5,167,964 µm²), where the goal needs 4%
  (runs/die-area.rst). The goal needs a decision beyond this design: a goal
  set on the revised RTL, or another starting utilization.
- Release 1.0 is not named, since `--release` allows nothing pending.
- Survivor 101 is proved equivalent in three solver runs (the top with one
  result word for both transmit resamplers, the gated resampler's control,
  and the pushed word from a free state), but the argument that joins them
  is not a solver run. No single miter of the gated resampler with both
  copies' products has finished (runs/bench-mutants.rst).
- The reload interval rests on the model and holds for words of at least
  2,048 in magnitude that never saturate. The worst word lies between the
  bound and the search (31 to 49 passes in VDSL2, 31 to 62 in ADSL2+).
- The converter FIFO latency (`make fifo-latency`) is measured on the RTL at
  a steady sample rate, with a constant NCO increment and no back-pressure,
  not with the layout's delays. Its receive rows reach the ends of the
  rule's range.
- The clock-switch check on the routed netlist holds each phase to 6.29 ns or
  to the running clock's own phase, whichever is shorter: the cells ahead of
  the core mux shorten the low phase of `clk_v` by 0.142 ns at ss, and both
  phases reach 6.29 ns only for a `clk_v` high time within a 0.5 ps window
  (runs/gate-level-checks.rst).
- The plan's rule that every core clock sink lies within 1.6 mm of the root
  cannot be met; the tree's far ends lie about 2.4 mm of wire from the pins.

## Test

`make test` is what CI runs (`.ci/run`): the model's self-test, the sign-off
groups lock, design, bench, coverage and mutants, the flow through placement
with the placed reports, the early sign-off, equivalence of the placed
netlist with the RTL, the floorplan check and its self-test on a bad input,
the review cases and the model's review, and the project's own checks
(`make checks`: clock switch, pilot latency, four-state and converter FIFO
latency) with their self-test on bad inputs. It took 8.5 minutes on 4
threads in a clean clone of commit 0423295.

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
layout and every own check passing (runs/signoff-clean.rst).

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
