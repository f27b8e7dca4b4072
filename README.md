# Anser-CMP

Anser-CMP is a four-slice FP32 line compressor for a GPU's L2 write-back path, built in ASAP7 at 1.0 GHz. Two 512-bit L2 ports deliver 128-byte lines, a dispatcher hands each line to one of four copies of one hardened slice partition, each slice predicts and packs the line's 32 words, and a collector sends the result on one 512-bit fabric port. A four-way cache of 2-bit line sizes is filled over a 64-bit metadata port, and an AHB-Lite port reaches the registers.

![Routed top: M4 to M7 wires over the four slices and the column](runs/anser_top_route.png)

The picture is the final top of the build of the six-word metadata banks (`make top-route-picture`), north up, with its M4 to M7 wires: the four slices, the column between them with the metadata memories in its middle band, and the ports on the north and south edges. The routed slice of release 1.0, whose sign-off figures this build repeats, is drawn in runs/anser_slice_route.png: its cells, its M2 and M3 wires, and its M4 to M6 wires, side by side.

## Status

The RTL changed after release 1.0 (commit 2f64077) to mend faults that failing tests showed. The metadata data banks keep six open words, fill one only where none of the bank's last seven writes used it, and queue four updates, so that hits sustain the line rate where updates alternate between words of one bank, streams change word in one bank, or three to eight streams taken in turn meet in one bank (`md_rate`). A register write cut by `hresetn` no longer crosses to the core with the reset cycle's data (`ahb_cut`). The port budget check of flat timing fails on a group outside its budget, and CI holds the top's placed design and settings to its floorplan and scan targets.

The top was built again from synthesis on the RTL of commit 08845f6 (runs/anser_md_six_words.rst), and the slice's stages, whose inputs have not changed since commit b19c8fe, were kept. The slice's sign-off ran again on the new testbench: SIGNOFF PASS (29 checks, `record` compared). The top's sign-off first ran in full with `--record`, which wrote its figures to runs/signoff.csv (SIGNOFF PASS, `record` not compared). `make signoff` on commit bfc8675 then kept every stage and the slice's sign-off, ran the top's sign-off again and the own checks, and ended in PASS: SIGNOFF PASS at the slice (29 checks) and at the top (30 checks, `record` 47 of 47), both with `lock` compared; flat timing meets setup at SS and hold at SS and FF in both modes with every slice port group within its budget; the scan chains shift at both levels; the own measures pass; and the bus plan check passes all 132 of its checks. `signoff run --release` and `make handoff` were not run on this build. Every figure below is from this build, unless it names release 1.0.

The RTL was frozen at commit a206f77 (the metadata controller's set read), together with the testbench fix of commit 89b2afd, and has changed since only for the mends above (commits f78f930, 7198292, 329450f and 08845f6). An RTL change needs a reason from a report, a review or a failing test, named in its commit. The outlines are fixed: the slice is 59.832 x 166.32 um (9,951.3 um2), and the top 397.656 x 175.5 um (69,788.6 um2). The top's column was sized at 48% at freeze and keeps that width, 132.246 um, so the six-word banks raise its utilization at synthesis to 52.1% (doc/design_review.rst, rows W1, F1 and L4). No ECO script or patch belongs to an earlier layout: the top's threshold swaps, repair rounds and closing ECO are stages of the flow, which chose their edits afresh on this layout.

| target | limit | measured | run |
|---|---|---|---|
| line rate, lines of 64 bytes or less | at least 950 lines per 1,000 cycles | 1000 on the sustained workload; on the metadata hit cases of `md_rate`, 997 to 1000 for one and two streams, steps and random lines, and 984 to 1000 for 3, 4, 6 and 8 streams taken in turn (two-word banks: 821 to 1000; release 1.0: workload 969, `md_rate` 500 to 941) | testbench `workload` and `md_rate`, top sign-off `bench` |
| line latency, worst slice position | at most 19 cycles | 16 | testbench `latency` |
| slice timing at sign-off, 1.0 GHz, every mode and corner | setup and hold met | setup +8.8 ps, hold +2.9 ps | slice sign-off |
| top timing at sign-off, 1.0 GHz, every mode and corner | setup and hold met | setup +8.8 ps, hold +4.8 ps | top sign-off |
| flat timing, top with four slices, extracted | setup and hold met | func setup +8.8 ps, hold +11.0 ps at SS and +4.8 ps at FF; shift hold +6.7 ps at SS and +4.8 ps at FF; the core reset's release into the slices 44 ps inside its 410 ps budget | `make flat-timing` |
| power at sign-off | none given | slice 65.44 mW, top 310.13 mW with its four slices | slice and top sign-off, `power` |
| slice cells | about 25,000 | 22,252 at synthesis | slice sign-off, `size` |
| top own cells | 32,000 planned, 48,000 in the synthesized netlist | 42,424 at synthesis | top sign-off, `size` |
| slice utilization, placed cells and macros | 56% | 56.14% | `make measure-slice` |
| plain channels between partitions | at most 10 um | 5.016 um between slices, 1.194 um from the inner slices to the metadata block | `make measure-top` |
| SLVT share | at most 35% per level | slice 0 cells, top 2.00% (1,206 of 60,231 cells) | `make measure-slice`, `make measure-top` |
| static IR drop | 1% slice, 2% top | slice 0.885% VDD and 0.881% VSS in sign-off (0.885% and 0.882% by the own measure); top 1.142% VDD and 1.395% VSS in sign-off (1.137% and 1.397% by the own measure) | `ir`, `make measure-slice`, `make measure-top` |
| line coverage, branch coverage | 90% each | 100%, 99.75% at the top (slice 100%, 98.99%) | slice and top sign-off, `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 of 30 and 18 of 20, top 30 of 30 and 20 of 20 | slice and top sign-off, `mutants` |
| scan shift through every chain | all pass | slice 10 chains of 402, top 72 chains of 57 to 433 (29,536 scan flops) on the final netlists | `make scan-slice`, `make scan-top` |

All figures come from the build of the six-word banks (RTL of commit 08845f6, top built from synthesis, slice stages of commit b19c8fe): the sign-off runs above, `make flat-timing` on the netlists and parasitics of the top's sign-off run, and the own checks. runs/signoff.csv holds the top's figures of this build, written by its first sign-off run with `--record` and compared by the second (47 of 47), and the slice's recorded figures, which the slice's `record` check compared and passed. `make ci` passed (exit status 0) in clean clones with an empty HOME on commit 74f2cf4, run with `TOP_THREADS=4 SLICE_THREADS=2` beside the build, and on commit e851ca2 at the pinned thread counts.

Closed:
- One `make signoff` rebuilds both levels from the committed files, ECOs included, signs each off in full and runs every own check (the build above, whose second `make signoff` passed). No stage reads a file kept by hand: the repair rounds run from the committed route, and the closing ECO takes its hold pins from flat timing that it runs on the repaired route (9 pins on this build, each given a delay cell).
- The bus plan check (`make bus-plan`) holds the routed top and the final slice to the plan's table bus by bus: stations, feedthroughs per instance, layers and pins, repeater count, spacing and end cells. It passes all 132 checks on this build. The causes of the 11 misses on the build of a5cf432 are fixed in the flow: the slice's repeater strips are released after global placement, each feedthrough wire's end cells are fixed on the band site nearest their pin, and the top blocks M7 over the slices (runs/anser_bus_plan.rst). Its self-test edits the databases in 34 ways and missed none on the release 1.0 build; it was not run on this build.
- The testbench passes at both levels, with coverage and mutant bars met, and measures the line rate on metadata hits (`md_rate`, with two words of one bank in turn, two streams, steps on three way layouts, random lines, and 3, 4, 6 and 8 streams taken in turn over random regions, among them layouts where seven and eight current words meet in one bank) and writes cut by `hresetn` (`ahb_cut`). It checks the exact edge at which the L2 ports open after a core reset, and the four-state run drives every input X wherever the specification says it is not sampled, on the RTL and on the top's logic mapped to gates (doc/testplan.rst).
- The slice passes sign-off: routing, DRC, LVS, electrical, timing in both modes at the slow and fast corners, equivalence, gate-level simulation, crossings, power, IR drop and placement. Its corridor bands are fed by M6 pairs, and a third M5 pair crosses each compressed register file.
- The top passes the same checks with the slices' views and layouts, at setup +8.8 ps and hold +4.8 ps, with no slew or capacitance violator in sign-off. The repair rounds left -19.5 ps of setup on the flow's extraction, which the closing ECO's sizing on the routed parasitics brought to -4.5 ps before its route. The six-word banks' larger column (52.1% at synthesis) routed to 0 markers in iteration 13 of the first detailed route.
- Every ECO route ends in its first try with no markers. The pin-access stops (DRT-1231) came from the incremental router's box edges cutting a wire's end off from its pin's access points; the flow drops such wires before each ECO route.
- The repair rounds list violators with the worst-pins form and split slew and capacitance violators' loads on the extraction. Their incremental global route may pass a congested north band, which had stopped round 2.
- Flat timing meets setup at SS and hold at SS and FF in both modes, the core reset's release into the slices included, and the four joined buses hold on it. The slice port budgets cover flat timing of this build in both modes (`ftc_ing` 415 of 440 ps, scan inputs 675 of 720 ps and 4,169 of 4,220 ps, `cfg` 483 of 540 ps, `ftc_ing_credit` 103 of 170 ps, `core_rst_n` 366 of 410 ps). The check fails on any group outside its budget (`tests/port_budgets/run.sh`). Flat timing builds its pin table with the clock reconvergence credit off, since a pin's required time had kept another path's credit and read the credit outputs 36 ps low in func (doc/design_review.rst, row E1).
- The own IR measure counts power as sign-off does and reads sign-off's drop to within 0.005 points at both levels. The metadata controller's look-ahead set read is checked by an assertion over every bench run (`make lookahead`).
- CI holds the top's global placement and settings to the floorplan and scan targets (`scripts/check_floorplan_top.tcl`), and the top's floorplan keeps the frozen outline at any cell count. The check passed on the CI placement of commit 74f2cf4, on the six-word banks with the column at 52.1%; its self-test caught each of its twelve edits on the global placement of the build of commit 1db65ad and was not run on this build.

Open:
- The metadata hit rate stays under 950 lines per 1,000 cycles where one bank takes every update for a stretch of new words, which the bank's single port without a write mask cannot serve faster: 803, 894, 947 and 977 at line steps of 8, 4, 2 and 1 with every word of a stream in one bank, 947 at step 8 with runs of four consecutive words in one bank (`make md-rate-one-bank`, which fails, outside CI), and one update per two cycles for a run of new words of one bank (`metadata`, 505). The interface specification states the bank rule that gives these rates (*Metadata cache*), and signoff/pending lists the miss. The specification promises the rate for up to eight streams taken in turn; by the same rule, nine or more streams fall below it where eight or more of their current words meet in one bank. The testbench has no case of nine or more streams.
- The slice's bus inputs are timed with a BUFx4 drive, where flat timing read slews of up to 287 ps just inside them; flat timing times them at their real slews. The control and scan inputs take an HB1xp67 for setup, and the slice's views hold the top to that slew at the timed ones.
- The repair rounds' 360 ps of setup at the slice reset pins was derived on an older slice and not derived again; flat timing reads 360 ps of the 410 ps budget on this build.
- The global route's estimate of the worst path lies 8.8 ps from the extraction of the detailed route on this build (-73.7 ps against -64.9 ps), inside the goal of about 20 ps, but it is not held by any check: it was 11.0 ps on release 1.0 and 28.3 ps on the build of commit 1db65ad.
- The repair rounds judge the nets that they touch on placement estimates, which read up to 55 ps better than the extraction of their route on this build (+10.1 ps against -45.1 ps after round 1, +10.0 ps against -19.5 ps after round 2); the closing ECO's sizing on the extraction takes up what is left, but cannot add buffers once a cell has changed in its session (EST-0104). The repair rounds judge only func at SS and FF, and from the second round on repair setup without buffering, to avoid RSZ-0074. The slice's ECO stage makes one round of swaps in one session, which can read setup too well on nets that it touched; sign-off extracts afresh.
- The repair rounds' routes are slow where their split buffers stand in the column's north band (1,378 s for round 1's detailed route on this build). A stopped build resumes after the last finished round (a note per round with the stage key's hash, `flow/anser_top/eco_rounds.sh`), and runs a round again when its database or parasitics are gone. The resume was tried with stand-in tools only, not on a real stop.
- The closing ECO's stage key hashes the slice's parasitics file whole, and its header carries the date of extraction, so any rebuild of the slice's final stage reruns the top's closing ECO (about 53 minutes) even when the parasitics are unchanged. The slice's GDS of the release 1.0 build also differed from that of 32565ef in 744 bytes of 46.6 MB, with the same layout figures, and the top's GDS merge counts that as a change.
- Repeated code not yet merged: the swap-file writing in the threshold and hold planners (flow/lib/eco.tcl), the re-reading of constraints on the parasitics, written out in six stages. Each of these files is in a stage key of the build, so merging them rebuilds from that stage.
- Known weaknesses of the tests: two slice mutants survive that no port-level test can show (`egr_bytes` while `egr_valid` is low, and a compressed-buffer read on a raw beat, whose data is never used; doc/testplan.rst); the look-ahead assertion is bound into the RTL outside sign-off, is absent from the mutant and gate-level runs, and compares the read with the set's own flops; an X on `md_req_ready`, `md_rsp_valid` or `ahb_htrans` where the block samples it fails only the gate-mapped form of the four-state run; no run can see a uniform delay of the `COMPRESS_EN` sample shorter than the crossing's slack; the scoreboard's core reset check is one edge stricter than the specification. The `hresetn` release is taken as asynchronous and not timed against `hclk` (doc/integration.rst).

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

The test command is `make ci`, which `.ci/run` calls. It builds the documents, runs `signoff run --only lock,design,bench` at both levels (with coverage and mutants at the top), the four-state simulation, the metadata look-ahead assertion over every bench run, the port budget check's self-test (`tests/port_budgets/run.sh`, one table within budget, a late and an early overrun), the slice and the top through global placement with their constraint, supply and macro checks and their floorplan and scan checks (`scripts/check_floorplan.tcl` for the slice, `scripts/check_floorplan_top.tcl` for the top: outline, slice and memory positions and orientations, pin edges and spans, routing and supply layers, scan chains), and `signoff run --early` at both levels. Two self-tests need databases that CI does not keep and are run by hand: the bus plan check's (`tests/busplan/run.sh`, on routed databases) and the top floorplan check's (`tests/floorplan/run.sh`, twelve edits of a global placement database and of the settings). In CI the top is placed with a stand-in slice abstract made from the plan's sizes, because the slice's views come from its final database, which CI does not build.
