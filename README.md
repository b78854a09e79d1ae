# grenfell-cdr

grenfell-cdr is the loop-timing clock recovery and per-tone equalizer of a
VDSL2/ADSL2+ modem. Farrow resamplers steered by a pilot-tone timing loop
carry the converter's samples onto the central office's grid, an echo
canceller and frequency-domain equalizer serve 2,048 tones at one tone per
core cycle, and a rotation engine turns all 2,560 stored coefficients when a
sample slips. It is implemented flat in sky130hd at 79.488 MHz with seven
512x32 SRAMs, and its three modes (`vdsl`, `adsl`, `shift`) share one layout.

<img src="doc/layout.png" width="480" alt="routed layout: three macros along the north edge, three along the south edge, one in the central band">

The layout is routed to GDS. The design is not signed off: the whole
sign-off has not been run, and the partial runs show the misses listed in
signoff/pending.

## Targets and results

Figures come from the runs named in [runs/](runs/README.rst). Routed figures
are sign-off's own timing on the routed, extracted layout (`signoff-partial-t4`);
placed figures have ideal clocks.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, `vdsl` (12.5805 ns), ss | WNS at least 0 | +1.107 ns routed (+1.117 placed) | `signoff-partial-t4`, 4f8e703 |
| Setup, `adsl` (25.161 ns), ss | WNS at least 0 | +5.911 ns routed | `signoff-partial-t4`, 4f8e703 |
| Setup, `shift` (40 ns), ss | WNS at least 0 | -2.673 ns routed (miss, reset inputs) | `signoff-partial-t4`, 4f8e703 |
| Hold, ss and ff, every mode | at least 0 | +0.469 ns at ss, +0.108 ns at ff | `signoff-partial-t4`, 4f8e703 |
| Insertion delay | at most 3.5 ns | 4.67 ns mean at the registers, 5.53 ns worst (miss) | `layout-t4`, `signoff-partial-t4` |
| Skew per domain | at most 0.6 ns | spread 0.32 ns core, 0.06 ns `aclk`; no project script yet | `layout-t4` |
| Global route overflow, router markers | none | none, none | `layout-t4` |
| DRC, LVS | clean | clean on the layout before the last two changes | `signoff-partial-t4` |
| Static IR drop | 3% per rail | passed in sign-off on the layout before the last two changes | `signoff-partial-t4` |
| Cells | about 37,000 | 34,622 synthesized (`FARROW_TAPS` 4), 40,344 routed | `synth-farrow-taps`, `layout-t4` |
| Starting utilization | 48% | 48.0% (50.9% routed) | `place-t4`, `layout-t4` |
| Scan chains | 8, balanced within 5% | 8 of 849 or 850 registers | `layout-t4` |
| Throughput | at least 1000 tones per 1,000 cycles | 1000 | `bench-mutants`, 2163eea |
| Bin to equalized tone | at most 10 cycles | 8 | `bench-mutants`, 2163eea |
| Slip, all 2,560 coefficients, `vdsl` | at most 3,000 cycles | 2,599 | `bench-mutants`, 2163eea |
| Slip, `adsl` | at most 3,000 cycles | 2,599 | `bench-mutants`, 2163eea |
| Slip against a stalled or slow stream | at most 3,000 cycles | 4,064 and 8,714 (miss) | `make review-cases`, case S4 |
| Pilot bin to new NCO increment | at most 14 cycles | 10, both modes | `make pilot-latency`, e005bd6 |
| Clock switch under traffic | no pulse under 6.29 ns, no lost or repeated transfer | shortest 6.290 ns; none lost or repeated (18 checks) | `make clock-switch`, e005bd6 |
| No unknown control output after reset | none | none, after every domain's reset | `make four-state`, e005bd6 |
| Signal layers | met1 to met4 | met1 to met4 | `layout-t4`, `make check-floorplan` |

## What is closed and what is open

Closed: the specification (doc/), the bit-accurate reference model (model/),
the RTL of every unit at full size, the self-checking testbench (ten runs,
passing, with the mutants check passing its bars), constraints for the three
modes, and the flow from synthesis to a routed GDS with scan chains, clock
tree, no overflow and no router marker. The early sign-off passes on the
placed layout, and the placed netlist is proved equivalent to the RTL.

Open:

- The whole sign-off has not been run; coverage, gate-level simulation,
  equivalence of the final netlist and the crossings check are unjudged, and
  DRC, LVS and IR drop were judged on the layout before the last two changes.
- `shift` misses setup by 2.67 ns and recovery by 1.33 ns on the tester's
  reset inputs, whose input delay counts from the 5.4 ns `scan_clk` tree.
- The clock tree misses the 3.5 ns insertion budget (4.67 ns mean). It is the
  stock tree builder's; the scripted trunk of the clock plan is not built.
  The insertion and skew script, the scan shift simulation and the routed
  database's floorplan check are not written yet.
- The second review's cases S1, S3 and S4 hold on the design and stay listed
  as misses in doc/design_review.rst: the FFT window drifts by one sample per
  slip, a slip turns symbols that were captured before it, and a pass that
  follows a slow stream exceeds 3,000 cycles. Each needs an architecture
  change.
- The reference model shows coefficient drift of 0.1 dB after 366 passes in
  VDSL2 (a reload every 0.41 s at 50 ppm), and a residual pilot step on the
  symbol whose window holds a slip (runs/model-r14-drift.rst,
  runs/model-r15-slips.rst).
- Six mutants survive the bench, four of them judged unobservable in
  functional mode (runs/bench-mutants.rst).
- The plan's rule that every core clock sink lies within 1.6 mm of the root
  cannot be met; the tree budget is re-derived at 3.17 ns.
- The shift-mode hold exceptions rest on the shift protocol (`scan_clk`
  pulses only with `scan_en` high), which the scan shift simulation must
  assert once it exists (doc/constraints.rst).
- The clock-switch check runs on the RTL only, not yet on the routed netlist.

## Test

`make test` is what CI runs (`.ci/run`): the model's self-test, the sign-off
groups lock, design, bench and mutants, the flow through placement with the
placed reports, the early sign-off, equivalence of the placed netlist with the
RTL, the floorplan check and its self-test on a bad input, and the second
review's cases, and the project's own checks (`make checks`) with their
self-test on bad inputs. It takes about 10 minutes on 4 threads.

`make signoff` rebuilds every stage to GDS, runs the project's own checks and
then the whole sign-off, outside CI; it has not been run yet.

Other targets: `make place`, `make route`, `make gds`, `make check-scan`,
`make reports`, `make route-reports`, `make picture` (`PICTURE_VIEW=routed`),
`make vectors`, `make review-cases`, `make checks`.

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
| tb/ | top-level testbench and the second review's case bench |
| model/ | bit-accurate reference model and its review runs |
| tests/cases/ | vectors generated by the model (`make vectors`) |
| constraints/ | SDC for `vdsl`, `adsl` and `shift` |
| flow/, scripts/ | layout stages and the floorplan, pin, picture and check scripts |
| tools/ | tool-specific make include, synthesis script and equivalence job |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | the table of runs and a record of each that decided something |
