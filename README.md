# Anser-CMP

Anser-CMP is a four-slice FP32 line compressor for a GPU's L2 write-back path, built in ASAP7 at 1.0 GHz. Two 512-bit L2 ports deliver 128-byte lines, a dispatcher hands each line to one of four copies of one hardened slice partition, each slice predicts and packs the line's 32 words, and a collector sends the result on one 512-bit fabric port. A four-way cache of 2-bit line sizes is filled over a 64-bit metadata port, and an AHB-Lite port reaches the registers.

![Routed slice: cells, M2 and M3 wires, M4 to M6 wires](runs/anser_slice_route.png)

The picture is the routed slice of commit 708dccb after its ECO, north up, three times side by side: the cells (flops green, logic blue, buffers orange, register files grey), the M2 and M3 wires, and the M4 to M6 wires (runs/anser_slice_rfpair.rst).

## Status

The slice is signed off: at commit 708dccb it is routed, streamed to GDS and passes all 27 checks of its sign-off, with a static drop of 0.885% against 1% (runs/anser_slice_rfpair.rst). The top is not signed off. Its third pass, on the views of the slice before that fix, reached 238 detailed-route violations in its fourteenth iteration and was stopped, because it was no longer converging in useful time. Most of what was left are M3 shorts against the supply via stacks under the M7 straps in the north band, which are now two cuts wide. Rebuilt so on the passing slice, the top is globally routed with no overflow (runs/anser_top_route3.rst). It has no routed database, GDS or sign-off run yet.

The RTL is frozen from commit a206f77 (the metadata controller's set read), together with the testbench fix of commit 89b2afd. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit. The outlines are fixed: the slice is 59.832 x 166.32 um (9,951.3 um2), placed at 55.79% of its core. The top was first fixed at 379.35 x 175.5 um, but its column then held 66% after the clock tree and its first detailed route did not converge, so it is fixed again at 397.656 x 175.5 um (69,788.6 um2), with the column sized at 48% (doc/design_review.rst, row W1).

| target | limit | measured | run |
|---|---|---|---|
| line rate, lines of 64 bytes or less | at least 950 lines per 1,000 cycles | 969 | testbench `workload` (`signoff run --only bench`) |
| line latency, worst slice position | at most 19 cycles | 16 | testbench `latency` |
| slice timing at sign-off, 1.0 GHz, every mode and corner | setup and hold met | setup +9.9 ps, hold +3.9 ps | slice sign-off (runs/anser_slice_rfpair.rst) |
| top timing | setup and hold met | flow estimate on global-route parasitics: setup -69.5 ps, hold +0.8 ps | `make top-groute` (runs/anser_top_route3.rst) |
| slice cells | about 25,000 | 22,252 at synthesis | slice sign-off, `size` |
| top own cells | 32,000 planned, 48,000 in the synthesized netlist | 37,177 at synthesis | `make top-synth` |
| slice utilization, placed cells and macros | 56% | 55.79% | `make measure-slice` |
| plain channels between partitions | at most 10 um | 5.0 um between slices | top floorplan |
| SLVT share | at most 35% per level | slice 1 cell, top 0.7% after the clock tree | `make measure-slice`, top clock-stage report |
| static IR drop | 1% slice, 2% top | slice 0.885% VDD and 0.881% VSS (sign-off); top 1.68% VDD and 1.70% VSS on the placement of commit a214d1d, with each slice at its sign-off power of 65.39 mW, estimated parasitics and an input activity of 0.1 (own measure) | slice sign-off, `ir`; `scripts/measure.sh top ir` with MEASURE_DB on that placement |
| line coverage, branch coverage | 90% each | 100%, 99.75% | `signoff run --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 of 30 and 18 of 20, top 29 of 30 and 20 of 20 | `signoff run --only mutants` |
| scan shift through every chain | all pass | slice 10 chains of 402 on the final netlist | `make scan-slice` |

Slice figures are from its sign-off run on commit 708dccb (runs/signoff.csv). Top figures are from the build of commit a214d1d on the slice of commit 708dccb, through global route (runs/anser_top_route3.rst). `make ci` passed (exit status 0) on commit f3b9c1d in a clean clone with an empty HOME. Later commits change only documents and run records.

Closed:
- The testbench passes at both levels, with coverage and mutant bars met, and the four-state run passes.
- The slice is signed off (SIGNOFF PASS, 27 checks): routing, DRC, LVS, electrical, timing in both modes at the slow and fast corners, equivalence, gate-level simulation, crossings, power, IR drop and placement.
- The slice's corridor bands are fed by M6 pairs, and a third M5 pair crosses each compressed register file (sign-off drop 3.46%, then 1.07%, now 0.885%). No supply shape stands within a layer's spacing of a pin.
- The own IR measure counts power as sign-off does, and on the same slice database it reads sign-off's drop to within 0.003 points.
- The metadata controller's look-ahead set read is checked by an assertion over the ten bench runs (`make lookahead`, 11,073 cycles).
- The scan chains of the final slice netlist shift a walking one, a walking zero and random bits through exactly their length.

Open:
- Top: a detailed route to zero violations, the ECO stage, GDS, the top's sign-off, flat timing, the top's scan shift, and the slice port budgets rebuilt from flat timing. The top must be built on the slice of commit 708dccb. Its M2-to-M7 via stacks, which closed every M3 track under the M7 straps and left the third pass's last markers, are now two cuts wide (10.2% more M3 resources at global route, own IR 1.68% and 1.70% at placement), and the effect on detailed routing is not yet measured.
- Top timing on routed parasitics: setup -71.0 ps after the second global routing of the third pass, and -95.8 ps on the views of the passing slice, on L2 input paths into the column's ingress registers (a hold buffer on the input, and capture flops clocked up to 50 ps before the mean arrival). The full global reroute after repair has twice ended 50 to 70 ps below the first routing. The ECO stage swaps thresholds only. A repair round on the routed database, with the touched nets routed again, was tried on the slice and not finished, and is not part of the flow.
- Known weaknesses of the tests: four mutants survive that no port-level test within the specification can show (the core reset synchronizer's first stage never reset, because the specification bounds the first ready only from below; `egr_bytes` while `egr_valid` is low; a compressed-buffer read on a raw beat, whose data is never used; a tag-clear count bit); the assertion on the metadata controller's look-ahead set read (`make lookahead`, in every cycle in which a victim choice or a flush scan uses it, over all ten bench runs) is bound into the RTL outside sign-off and is absent from the mutant and gate-level runs, and it compares the read with the set's own flops, which leaves a wrong update of those flops to the scoreboard; the four-state run does not fail when `md_req_ready` or `ahb_htrans` is X; no run can see a uniform delay of the `COMPRESS_EN` sample shorter than the crossing's slack.

## Documents

- doc/interface.rst: ports, registers, compressed format and the outcome of every meeting of requests, enough to verify from.
- doc/plan.rst: the plan, with floorplan, clocking, bus plan, port budgets and latency budget.
- doc/design_review.rst: the faults found in the plan and its changes, with their fixes and covering runs.
- runs/: one record per run that decided something, and the run table.

## Tools

The project needs the `signoff` command, which is its sign-off, together with Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with docutils, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Building

`make slice` builds the slice from RTL through placement, clock tree, routing, the ECO stage, fill and GDS, and writes its views from the final database, one corner a session. `make top-place`, `top-clock`, `top-groute`, `top-route`, `top-final` and `top-gds` build the top from the slice's views, and `slice-handoff` and `top-handoff` collect the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC). `make scan-slice`, `scan-top`, `measure-slice`, `measure-top` and `flat-timing` run the project's own checks. Every stage saves a database under `build/` and reruns only when the content of its inputs changes. Each level runs on a pinned thread count (`SLICE_THREADS` 4, `TOP_THREADS` 10), and the slice's detailed route on one of its own (`SLICE_ROUTE_THREADS` 12). The slice's detailed route gave the same markers in every iteration and the same sign-off figures on 12 threads as on 4. `make top-eco` chooses threshold swaps on the routed top's extracted parasitics and applies them without routing again.

## Tests

The test command is `make ci`, which `.ci/run` calls. It builds the documents, runs `signoff run --only lock,design,bench` at both levels (with coverage and mutants at the top), the four-state simulation, the metadata look-ahead assertion over the ten bench runs, the slice and the top through global placement with their constraint, supply, macro and floorplan checks, and `signoff run --early` at both levels. In CI the top is placed with a stand-in slice abstract made from the plan's sizes, because the slice's views come from its final database, which CI does not build.
