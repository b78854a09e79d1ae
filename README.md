# grenfell-cdr

grenfell-cdr is the loop-timing clock recovery and per-tone equalizer of a
VDSL2/ADSL2+ modem. Farrow resamplers steered by a pilot-tone timing loop
carry the converter's samples onto the central office's grid, an echo
canceller and frequency-domain equalizer serve 2,048 tones at one tone per
core cycle, and a rotation engine turns all 2,560 stored coefficients when a
sample slips. It is implemented flat in sky130hd at 79.488 MHz with seven
512x32 SRAMs, and its three modes (`vdsl`, `adsl`, `shift`) share one layout.

<img src="doc/layout.png" width="480" alt="routed layout: three macros along the north edge, three along the south edge, one in the central band">

The layout is routed to GDS, closes setup and hold in all three modes at
every corner, and passes the whole sign-off (SIGNOFF PASS). The design is
not signed off: the core clock tree misses its 3.5 ns insertion cap at ss by
0.28 ns at its latest sink, and the second review's cases S1, S3 and S4 need
an architecture change. Each miss stands in signoff/pending. The RTL is
frozen at commit eca89b3.

## Targets and results

Figures come from the runs named in [runs/](runs/README.rst). Routed timing
is the sign-off's own, on the routed and extracted layout of commit 82ae922
(`signoff-final`); clock insertion comes from `make clock-insertion` on the
same layout (runs/clock-tree.rst). Figures that touch the memories rest on
their typical-only views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, `vdsl` (12.5805 ns), ss | WNS at least 0 | +0.921 ns (+4.470 at ff) | `signoff-final`, 82ae922 |
| Setup, `adsl` (25.161 ns), ss | WNS at least 0 | +5.918 ns | `signoff-final`, 82ae922 |
| Setup, `shift` (40 ns), ss | WNS at least 0 | +5.847 ns | `signoff-final`, 82ae922 |
| Hold, ss and ff, every mode | at least 0 | +0.554 ns at ss, +0.107 ns at ff | `signoff-final`, 82ae922 |
| Insertion delay through the rate mux | at most 3.5 ns | 3.602 ns mean, 3.784 ns latest at ss (miss, estimate at a memory pin); 2.10 ns at tt, 1.42 ns at ff | `clock-trunk`, 82ae922 |
| Skew per domain | at most 0.6 ns | 0.394 ns core, 0.139 ns `aclk`, 0.370 ns sample at ss | `clock-trunk`, 82ae922 |
| `aclk` tree against the core's mean | within 0.3 ns | 0.097 ns | `clock-trunk`, 82ae922 |
| Global route overflow, router markers | none | none, none | `signoff-final`, 82ae922 |
| DRC, LVS, antenna | clean | 0 DRC markers, LVS clean, no antenna violation | `signoff-final`, 82ae922 |
| Static IR drop | 3% per rail | 0.05% (0.95 mV), at 60.4 mW (estimate) | `signoff-final`, 82ae922 |
| Cells | about 37,000 | 34,451 synthesized (`FARROW_TAPS` 4), 41,521 routed | `signoff-final`, 82ae922 |
| Starting utilization | 48% | 48.0% (51.0% routed) | `signoff-final`, 82ae922 |
| Scan chains | 8, balanced within 5% | 8 of 849 or 850 registers, shift simulation passes | `make scan-shift`, 82ae922 |
| Coverage | 90% of lines and branches | 99.75% of lines, 99.82% of branches | `signoff-final`, 82ae922 |
| Throughput | at least 1000 tones per 1,000 cycles | 1000 | `signoff-final`, 82ae922 |
| Bin to equalized tone | at most 10 cycles | 8 | `signoff-final`, 82ae922 |
| Slip, all 2,560 coefficients, `vdsl` | at most 3,000 cycles | 2,599 | `signoff-final`, 82ae922 |
| Slip, `adsl` | at most 3,000 cycles | 2,599 | `signoff-final`, 82ae922 |
| Slip against a stalled or slow stream | at most 3,000 cycles | 4,064 and 8,714 (miss) | `make review-cases`, case S4 |
| Pilot bin to new NCO increment | at most 14 cycles | 10, both modes | `make pilot-latency`, e005bd6 |
| Clock switch under traffic | no pulse under 6.29 ns, no lost or repeated transfer | shortest 6.290 ns; none lost or repeated (18 checks) | `make clock-switch`, e005bd6 |
| No unknown control output after reset | none | none, after every domain's reset | `make four-state`, e005bd6 |
| Signal layers | met1 to met4 | met1 to met4 | `make check-floorplan-routed`, 82ae922 |

## What is closed and what is open

Closed: the specification (doc/), the bit-accurate reference model (model/),
the RTL of every unit at full size, frozen at eca89b3, the self-checking
testbench (ten runs, coverage and mutants above their bars), constraints for
the three modes, and the flow from synthesis to a routed GDS with scan chains,
a scripted clock trunk, a routed hold repair, no overflow and no router
marker. The whole sign-off gives SIGNOFF PASS (29 checks passed) on that
layout (`signoff-final`), in all three modes at ss, tt and ff; `make signoff`
ran every stage, the project's own checks and the sign-off. The design is
still not signed off, because the project's own insertion check fails and
the review cases below stay open.

Open:

- The core clock tree reaches 3.602 ns mean and 3.784 ns at its latest sink
  at ss, against the 3.5 ns cap (runs/clock-trunk.rst, runs/clock-tree.rst). The balance
  delay cells come out slower once routed, a wider balance step breaks the
  skew limit, and the result moves by about 0.1 ns with the placement.
- The second review's cases S1, S3 and S4 hold on the design and stay listed
  as misses in doc/design_review.rst: the FFT window drifts by one sample per
  slip, a slip turns symbols that were captured before it, and a pass that
  follows a slow stream exceeds 3,000 cycles. Each needs an architecture
  change, which the frozen RTL does not have.
- The reference model shows coefficient drift of 0.1 dB after 366 passes in
  VDSL2 (a reload every 0.41 s at 50 ppm), and a residual pilot step on the
  symbol whose window holds a slip (runs/model-r14-drift.rst,
  runs/model-r15-slips.rst).
- Five mutants survive the bench, each listed with its cause in
  runs/bench-mutants.rst.
- The clock-switch check runs on the RTL only, not on the routed netlist.
- The scan shift simulation has no delays: it shows the chains' connections
  and the shift protocol, and leaves the lockup latches' timing to the
  sign-off's shift-mode hold check.
- The plan's rule that every core clock sink lies within 1.6 mm of the root
  cannot be met; the tree's far ends lie about 2.4 mm of wire from the pins.
- Flat timing across a hierarchy does not apply: the design is one level, so
  the sign-off's timing is already flat.

## Test

`make test` is what CI runs (`.ci/run`): the model's self-test, the sign-off
groups lock, design, bench, coverage and mutants, the flow through placement
with the placed reports, the early sign-off, equivalence of the placed
netlist with the RTL, the floorplan check and its self-test on a bad input,
the second review's cases, and the project's own checks (`make checks`) with
their self-test on bad inputs. It took 13 minutes on 4 threads.

`make signoff` rebuilds every stage to GDS, runs the project's own checks on
the routed layout (scan chains, routed reports, scan shift simulation, clock
insertion and skew, routed floorplan, each with its bad-input self-test) and
then the whole sign-off; a failed own check fails the target after the
sign-off has run. `make signoff SIGNOFF_FLAGS=--record` also writes
runs/signoff.csv. From a clean checkout it took 37 minutes on 4 threads for
the layout and 6 for the sign-off.

Other targets: `make place`, `make route`, `make gds`, `make check-scan`,
`make reports`, `make route-reports`, `make picture` (`PICTURE_VIEW=routed`),
`make vectors`, `make review-cases`, `make checks`, `make scan-shift`,
`make clock-insertion`, `make check-floorplan-routed`.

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
| flow/, scripts/ | layout stages and the floorplan, pin, picture and check scripts |
| tools/ | tool-specific make include, synthesis script, layout hooks and equivalence job |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | the table of runs and a record of each that decided something |
