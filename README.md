# Anser-CMP

Anser-CMP is a four-slice FP32 line compressor for a GPU's L2 write-back path, built in ASAP7 at 1.0 GHz. Two 512-bit L2 ports deliver 128-byte lines, a dispatcher hands each line to one of four copies of one hardened slice partition, each slice predicts and packs the line's 32 words, and a collector sends the result on one 512-bit fabric port. A four-way cache of 2-bit line sizes is filled over a 64-bit metadata port, and an AHB-Lite port reaches the registers.

![Routed top: M4 to M7 wires over the four slices and the column](runs/anser_top_route.png)

The picture is the final top of the clean build of commit a5cf432 (`make top-route-picture`), north up, with its M4 to M7 wires: the four slices, the column between them with the metadata memories in its middle band, and the ports on the north and south edges. The routed slice of the same build is drawn in runs/anser_slice_route.png: its cells, its M2 and M3 wires, and its M4 to M6 wires, side by side.

## Status

Both levels are signed off on one clean build by `make signoff`, run in a fresh clone whose `build/` began empty: SIGNOFF PASS at the slice (28 checks) and at the top (29 checks), with `lock` compared against the locked limits. The build started at commit 3754811 and was resumed at each later commit, every stage kept only while its inputs' content was unchanged, so its databases are those of commit a5cf432 (runs/anser_closure.rst). Flat timing across the hierarchy meets setup and hold in both modes at both corners, the scan chains shift at both levels, and the own measures pass. The bus plan check fails 11 of its 128 checks (below, and in signoff/pending with the project's other misses under the key `anser-cmp`), so `make signoff` ends in FAIL on that step alone; every other step of its summary passes. `signoff run --release` passes at both levels on this build (slice 29 checks, top 30, `lock` and `record` included), so this is release 1.0: the databases of commit a5cf432, with the records and this README of the commit that follows it. The commits from a5cf432 to 6716362 change only the README, runs/, doc/design_review.rst, signoff/pending and the Makefile's key helper. The release runs were made while signoff/pending was empty; the project's own misses were put there afterwards under the key `anser-cmp`, and no release run has been made with them listed. From commit a7ed71c on, the flow fixes the bus plan misses at their causes, moves four slice port budgets to cover the release build's flat timing, and mends the slice's hold endpoints that repair leaves (runs/anser_bus_plan.rst). A `make signoff` of these changes runs in a fresh clone (runs/anser_bus_plan.rst): its slice passed sign-off and every slice line of the bus plan check, and its top reached its final database and GDS, on which the bus plan check passes all 132 checks; the top's repair rounds ended with setup 27.6 ps short on their own measure (flat timing -5.3 ps), and the top's sign-off and flat timing had not run when this README was written. Until that build ends, every figure below is the release build's, and the release's databases do not contain these changes. That build's layouts are in runs/anser_slice_route_a658bad.png and runs/anser_top_route_6e58396.png, and its top's setup miss stands in signoff/pending (`anser-cmp:top-setup`).

The RTL is frozen from commit a206f77 (the metadata controller's set read), together with the testbench fix of commit 89b2afd. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit. The outlines are fixed: the slice is 59.832 x 166.32 um (9,951.3 um2), and the top 397.656 x 175.5 um (69,788.6 um2), with the column sized at 48% (doc/design_review.rst, row W1).

| target | limit | measured | run |
|---|---|---|---|
| line rate, lines of 64 bytes or less | at least 950 lines per 1,000 cycles | 969 | testbench `workload` (`signoff run --only bench`) |
| line latency, worst slice position | at most 19 cycles | 16 | testbench `latency` |
| slice timing at sign-off, 1.0 GHz, every mode and corner | setup and hold met | setup +10.0 ps, hold +4.3 ps | slice sign-off |
| top timing at sign-off, 1.0 GHz, every mode and corner | setup and hold met | setup +14.6 ps, hold +4.7 ps | top sign-off |
| flat timing, top with four slices, extracted | setup and hold met | func setup +10.0 ps, hold +5.3 ps at SS and +2.8 ps at FF; shift hold +3.5 ps and +2.8 ps; the core reset's release into the slices 21 ps inside its 410 ps budget | `make flat-timing` |
| power at sign-off | none given | slice 65.34 mW, top 305.91 mW with its four slices | slice and top sign-off, `power` |
| slice cells | about 25,000 | 22,252 at synthesis | slice sign-off, `size` |
| top own cells | 32,000 planned, 48,000 in the synthesized netlist | 37,168 at synthesis | top sign-off, `size` |
| slice utilization, placed cells and macros | 56% | 56.18% | `make measure-slice` |
| plain channels between partitions | at most 10 um | 5.016 um between slices, 1.194 um from the inner slices to the metadata block | `make measure-top` |
| SLVT share | at most 35% per level | slice 0 cells, top 2.46% (1,302 of 52,836 cells) | `make measure-slice`, `make measure-top` |
| static IR drop | 1% slice, 2% top | slice 0.885% VDD and 0.881% VSS in sign-off (0.886% and 0.882% by the own measure); top 1.140% VDD and 1.393% VSS in sign-off (1.135% and 1.395% by the own measure) | `ir`, `make measure-slice`, `make measure-top` |
| line coverage, branch coverage | 90% each | 100%, 99.75% | `signoff run --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 of 30 and 18 of 20, top 30 of 30 and 20 of 20 (commit a0ce939) | `signoff run --only mutants` |
| scan shift through every chain | all pass | slice 10 chains of 402, top 72 chains of 57 to 402 (27,848 scan flops) on the final netlists | `make scan-slice`, `make scan-top` |

All figures come from the clean build of commit a5cf432: the sign-off runs recorded in runs/signoff.csv (`signoff run ... --record`), `make flat-timing` on the netlists and parasitics of the top's sign-off run, and the own checks of `make signoff`. `make ci` passed (exit status 0) on commits 8632c76, 81d4fe2, 3c5ae22 and 73da26a in clean clones with an empty HOME. `make handoff` built every view of both levels from the clean build's databases (runs/anser_closure.rst, section *Hand-off views*).

Closed:
- One `make signoff` rebuilds both levels from the committed files, ECOs included, and signs each off in full. No stage reads a file kept by hand: the repair rounds run from the committed route, and the closing ECO takes its hold pins from flat timing that it runs on the repaired route (six pins on this build, each given an HB1xp67).
- The testbench passes at both levels, with coverage and mutant bars met. It checks the exact edge at which the L2 ports open after a core reset, and the four-state run drives every input X wherever the specification says it is not sampled, on the RTL and on the top's logic mapped to gates (doc/testplan.rst).
- The slice passes sign-off: routing, DRC, LVS, electrical, timing in both modes at the slow and fast corners, equivalence, gate-level simulation, crossings, power, IR drop and placement. Its corridor bands are fed by M6 pairs, and a third M5 pair crosses each compressed register file.
- The top passes the same checks with the slices' views and layouts, at setup +14.6 ps and hold +4.7 ps, with no slew or capacitance violator.
- Every ECO route ends in its first try with no markers. The pin-access stops (DRT-1231) came from the incremental router's box edges cutting a wire's end off from its pin's access points; the flow now drops such wires before each ECO route (two nets in round 1, one in each later route).
- The repair rounds list violators with the worst-pins form and split slew and capacitance violators' loads on the extraction. Their incremental global route may pass a congested north band, which had stopped round 2.
- Flat timing meets setup and hold in both modes at SS and FF, the core reset's release into the slices included, and the four joined buses hold on it.
- The own IR measure counts power as sign-off does and reads sign-off's drop to within 0.005 points at both levels. The metadata controller's look-ahead set read is checked by an assertion over the ten bench runs (`make lookahead`).

Open:
- The bus plan check (`make bus-plan`) fails 11 of its 128 checks on the release build (14 of 132 with the end-buffer rule added since). 17 feedthrough cells stand outside their corridor bands, up to 2.7 um out, because the legaliser took the repeater strips' partial blockages as hard ones; corridor wire passes its band by more than the 1 um of pin access on 29 nets (up to 4.9 um), 17 um of feedthrough wire runs on the M6 tracks over the compressed column, an M7 jog of `col_ing_data[267]` runs 1.7 um over `u_slice1`, and the outer feedthrough pins' first buffer stands 34 to 66 um in. The flow from commit a7ed71c fixes each cause (runs/anser_bus_plan.rst): on the slice of a7ed71c every band and corridor line passed, and the end-buffer placement was then corrected after an independent review (doc/design_review.rst, rows C1 to C6). No full build of these changes has ended yet, so the top's lines and the final slice are not confirmed.
- On the release build the top uses slightly more than two of the slice's port budgets in flat timing: the `ftc_ing` inputs 431 ps against 430 ps, and the scan inputs 697 ps against 660 ps in func and 4,193 ps against 4,170 ps in shift. From commit a7ed71c the budgets are 440 ps, 720 ps and 4,220 ps, with the outer ingress split again (`fto_ing` outputs 305 ps, `ing` inputs 672 ps; doc/plan.rst, section *Rebuilt budgets*); the slice built on them has not been signed off yet.
- The slice's bus inputs are timed with a BUFx4 drive, where flat timing read slews of up to 287 ps just inside them; flat timing times them at their real slews. The control and scan inputs take an HB1xp67 for setup, and the slice's views hold the top to that slew at the timed ones.
- The repair rounds' 360 ps of setup at the slice reset pins was derived on an older slice and not derived again; flat timing reads 389 ps of the 410 ps budget on this build.
- The top of the build in progress misses setup after its two repair rounds: -27.6 ps on the rounds' measure, -5.3 ps in the closing ECO's flat timing (`l2b_valid` into a column clock gate's enable), against +5.8 ps on the release build. Its timing-driven placement reads the new slice views, and its global route read -148.8 ps after the full reroute (-74.4 ps before), with a `scan_en` chain of 18 buffers over its `set_max_delay` in the flow's own timing, which sign-off holds constant.
- The global-route estimate reads the worst path 33.3 ps short of extraction on the clean build (-74.4 ps against -107.7 ps), against a goal of about 20 ps, and its total negative slack under a fifth of the extracted one (runs/anser_closure.rst). About 55 ps of the column's worst paths is the 5% derate on the unshared part of the tree.
- The repair rounds' routes are slow where their split buffers stand in the column's north band: round 1 took 57 minutes, most of it on about one thread. A stopped build now resumes after the last finished round (a note per round with the stage key's hash, `flow/anser_top/eco_rounds.sh`); the resume was tried with stand-in tools only, not on a real stop.
- The repair rounds judge only func at SS and FF, and from the second round on repair setup without buffering, to avoid RSZ-0074. The slice's ECO stage makes one round of swaps in one session, which can read setup too well on nets that it touched; sign-off extracts afresh.
- The core reset, functional scan out and the outer ingress bus kept under 20 ps at each level on the builds of commits cd78119 and 357fdf4, and the slice's port skew was 41.4 ps against its 50 ps limit there. Neither was read again on the clean build.
- Repeated code not yet merged: the swap-file writing in the threshold and hold planners (flow/lib/eco.tcl), and the re-reading of constraints on the parasitics, written out in six stages.
- Known weaknesses of the tests: two slice mutants survive that no port-level test can show (`egr_bytes` while `egr_valid` is low, and a compressed-buffer read on a raw beat, whose data is never used; doc/testplan.rst); the look-ahead assertion is bound into the RTL outside sign-off, is absent from the mutant and gate-level runs, and compares the read with the set's own flops; an X on `md_req_ready`, `md_rsp_valid` or `ahb_htrans` where the block samples it fails only the gate-mapped form of the four-state run; no run can see a uniform delay of the `COMPRESS_EN` sample shorter than the crossing's slack. The `hresetn` release is taken as asynchronous and not timed against `hclk` (doc/integration.rst).

## Documents

- doc/interface.rst: ports, registers, compressed format and the outcome of every meeting of requests, enough to verify from.
- doc/plan.rst: the plan, with floorplan, clocking, bus plan, port budgets and latency budget.
- doc/design_review.rst: the faults found in the plan and its changes, with their fixes and covering runs.
- doc/testplan.rst: what each testbench run and extra run checks, and why the surviving mutants cannot reach a port.
- doc/integration.rst: how to place the block: views, outline, pins, supplies, clocks, resets, budgets and scan.
- runs/: one record per run that decided something, and the run table.

## Tools

The project needs the `signoff` command, which is its sign-off, together with Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with docutils, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Building

`make signoff` rebuilds both levels to GDS from the committed files, ECOs included, runs `signoff run` in full on signoff/anser_slice.toml while the top builds and then on signoff/anser_top.toml, then runs `scan-slice`, `scan-top`, `measure-slice`, `measure-top`, `flat-timing` and `bus-plan`, and ends with a summary of each level's verdict and figures and each check's result (build/signoff/summary.txt). It fails when any of them fails. Every stage and each sign-off run resumes when the content of its inputs is unchanged, so a run that stops goes on from where it was. `make handoff` writes each level's hand-off folder (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode) under `build/<level>/handoff`.

`make slice` builds the slice from RTL through placement, clock tree, routing, the ECO stage, fill and GDS, and writes its views from the final database, one corner a session. `make top-place`, `top-clock`, `top-groute`, `top-route`, `top-eco`, `top-eco-route`, `top-eco-fix`, `top-final` and `top-gds` build the top from the slice's views, and `make scan-slice`, `scan-top`, `measure-slice`, `measure-top` and `flat-timing` run the project's own checks. Every stage saves a database under `build/` and reruns only when the content of its inputs changes. Each level runs on a pinned thread count (`SLICE_THREADS` 4, `TOP_THREADS` 10), and the slice's detailed route on one of its own (`SLICE_ROUTE_THREADS` 12). The slice's detailed route gave the same markers in every iteration and the same sign-off figures on 12 threads as on 4. `make top-eco` chooses threshold swaps on the routed top's extracted parasitics, in rounds of one session each at the slow corner and a hold pass at the fast corner, and applies them without routing again (`TOP_ECO_ROUNDS`, 4, the last of which only measures and swaps slew drivers). `make top-eco-route` then repairs in rounds: it splits the loads of each slew and capacitance violator on the extraction, repairs setup and hold with buffers, larger cells and delay cells, drops the wires that the router's boxes would cut off from their pin's access points, and routes the touched nets again (`TOP_REPAIR_ROUNDS`, 2, ending early at a round with nothing to mend, and measured after the last). `make top-eco-fix` is the closing ECO on that route: it extracts it, runs flat timing on it with the slice's final netlist and parasitics, gives each driver still over its slew or capacitance limit a buffer for its farther loads and each top pin under 2 ps of flat hold slack a delay cell, sizes the cells of the paths still under 5 ps of setup slack, choosing each size on the routed parasitics, routes the touched nets again and measures the result.

## Tests

The test command is `make ci`, which `.ci/run` calls. It builds the documents, runs `signoff run --only lock,design,bench` at both levels (with coverage and mutants at the top), the four-state simulation, the metadata look-ahead assertion over the ten bench runs, the slice and the top through global placement with their constraint, supply, macro and floorplan checks, and `signoff run --early` at both levels. The bus plan check's self-test needs routed databases and is run by hand (`tests/busplan/run.sh`). In CI the top is placed with a stand-in slice abstract made from the plan's sizes, because the slice's views come from its final database, which CI does not build.
