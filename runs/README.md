# Runs

runs/signoff.csv holds the figures of the recorded sign-off runs, written by `signoff run ... --record`.

Each row is a run that decided something; its record is the .rst file named in the last column. Timing is the flow's own estimate at the slow corner (setup) and the fast corner (hold), with 5% OCV and 30 ps of setup uncertainty, so it is not a sign-off figure. Area is the cell area without macros.

| run | commit | stage reached | WNS (ns) | TNS (ns) | hold (ns) | overflow | DRC | area (um2) | record |
|---|---|---|---|---|---|---|---|---|---|
| slice synthesis, SLICE_WORDS 8 and 4 | 3ab008a | synthesis | not timed | not timed | not timed | not run | not run | 2,907 (8), 2,460 (4) | synthesis.rst |
| slice, 54.378 x 166.32 um | a6a3beb | clock tree | +0.0016 | 0 | +0.0081 | not run | not run | 3,491 at placement | anser_slice_place.rst |
| top, slices 54.378 um wide | f6463df | placement | -0.0232 | -3.782 | -0.0114 (ideal clocks) | not run | not run | 6,055 at synthesis | anser_top_place.rst |
| top, slices 59.832 um wide | c0e52d1 | placement | +0.0031 | 0 | +0.0009 (ideal clocks) | not run | not run | 6,055 at synthesis | anser_top_place.rst |
| top clock tree, first try | c0e52d1 | clock tree | -0.0791 | -6.978 | +0.0077 | not run | not run | cells 52,096 | anser_top_clock.rst |
| slice, 59.832 x 166.32 um | e835172 | global route (detailed route stopped) | +0.0009 | 0 | +0.0077 | 0 (global) | 10,444 at 90% of pass 2 | 3,491 at placement | anser_slice_route.rst |
| slice, macro pins on their tracks | 64f6e1c | detailed route, 0 violations | +0.0003 at global route | 0 | +0.0079 | 0 (global) | 0 | 3,474 at placement | anser_slice_detailed_route.rst |
| slice ECO and sign-off | a3995e0 | final, GDS, full sign-off (FAIL: ir, electrical) | +0.0085 (sign-off) | 0 | +0.0040 (sign-off) | 0 | 0 judged markers | 3,698 final | anser_slice_detailed_route.rst |
| top, second clock tree | b0b0560 | clock tree | -0.0099 | -0.067 | +0.0078 | not run | not run | 8,939 | anser_top_clock.rst |
| top, second clock tree, global route | this record's commit | global route, no timing repair | -0.2343 | not read | -0.0756 | 0 | not run | not read | anser_top_clock.rst |
| top, first detailed route | c053a06 | detailed route, stopped after pass 1 | -0.2343 at global route | not read | -0.0756 at global route | 0 (global) | 13,440 after pass 1 | not read | anser_top_route.rst |
| slice, M6 pairs in the corridor bands | 5295304 | final, GDS, full sign-off (OPEN: ir 1.07%) | +0.0116 (sign-off) | 0 | +0.0031 (sign-off) | 0 | 0 | 3,719 final | anser_slice_grid.rst |
| top, column at 48%, ICGx5, resistance-aware global route | 1e3d9cd | global route | -0.0589 | not read | +0.0048 | 0 | not run | 8,936 after the tree | anser_top_route2.rst |
| slice, M5 pair over the compressed register files | 708dccb | final, GDS, full sign-off (PASS) | +0.0099 (sign-off) | 0 | +0.0039 (sign-off) | 0 | 0 | 3,720 final | anser_slice_rfpair.rst |
| top, third pass, on the slice views of 5295304 | 148fc95 | detailed route, stopped in iteration 14 at 238 violations | -0.0710 at global route | -7.552 | +0.0032 | 0 (global) | 250 after iteration 13 | 8,948 at global route | anser_top_route3.rst |
| top on the slice of 708dccb, global route | bc9ea58 | global route | -0.0958 | -15.519 | +0.0062 | 0 | not run | not read | anser_top_route3.rst |
| top, M2-to-M7 via stacks of two cuts, on the slice of 708dccb | a214d1d | global route | -0.0695 | -11.801 | +0.0008 | 0 | not run | not read | anser_top_route3.rst |
| slice rebuilt from an empty build folder, route on 12 threads | 706755c | final, GDS, full sign-off (PASS) | +0.0099 (sign-off) | 0 | +0.0039 (sign-off) | 0 | 0 | 3,720 final | anser_top_route4.rst |
| top on the floorplan of a214d1d, routed | 66f8351 | detailed route, 2 markers left at the metadata banks' pins | -0.1259 extracted | -23.165 | not read | 0 (global) | 2 | not read | anser_top_route4.rst |
| top, banks 2.16 um apart, ECO in rounds | a28b7d4 | final, GDS, full sign-off (FAIL: slack, electrical, in pending) | -0.0091 (sign-off) | -0.038 | -0.0013 (sign-off) | 0 | 0 | 8,997 final | anser_top_route4.rst |
| top, repair rounds on the routed top | 4339072 | final, GDS, full sign-off (PASS) | +0.0021 (sign-off) | 0 | +0.0040 (sign-off) | 0 | 0 | 8,746 (sign-off) | anser_top_repair.rst |
| slice on port budgets split per bus, sprawling clock leaves re-hung | cd78119 | final, GDS, full sign-off (PASS) | +0.0084 (sign-off) | 0 | +0.0045 (sign-off) | 0 | 0 | 3,700 (sign-off) | anser_slice_budgets.rst |
| top on the slice of cd78119 | 8f429c7 | second repair round, stopped on RSZ-0074 | -0.0305 at the round's start | not read | +0.0040 | 0 (global) | 0 after the route and round 1 | not read | anser_slice_budgets.rst |
| top on the slice of cd78119, later rounds without buffering | 5f54e94 | third repair round stopped on GRT-0116 (round 2 routed) | +0.0024 (round 2 route, extracted) | not read | +0.0040 | 0 (global) | 0 after round 2's route | not read | anser_slice_budgets.rst |
| top on the slice of cd78119, closing ECO of one split | 174416a | final, GDS, full sign-off (FAIL: electrical, one pin over its capacitance limit) | +0.0102 (sign-off) | 0 | +0.0040 (sign-off) | 0 (global) | 0 | 8,718 (sign-off) | anser_top_closing.rst |
| top, closing ECO listing capacitance violators | 33150dd | final, GDS, full sign-off (PASS); flat timing misses hold on 4 scan inputs | +0.0102 (sign-off) | 0 | +0.0040 (sign-off) | 0 (global) | 0 | 8,718 (sign-off) | anser_top_closing.rst |
| top, closing ECO with delay cells at four flat hold pins | 357fdf4 | final, GDS, full sign-off (PASS); flat timing met | +0.0104 (sign-off) | 0 | +0.0040 (sign-off) | 0 (global) | 0 | 8,718 (sign-off) | anser_top_closing.rst |
| clean slice, strip inputs on HB1xp67 for setup | 8049c55 | final, GDS, full sign-off (FAIL: slack, hold -0.2 ps at FF) | +0.0023 (sign-off) | 0 | -0.0002 (sign-off) | 0 (global) | 0 | 3,736 (sign-off) | anser_closure.rst |
| top, fitted estimate, tree as built, on the slice of 8acefdb | 8acefdb | global route | -0.0988 | -8.694 | +0.0050 | not read | not run | cells 51,448 | anser_closure.rst |
| top, fitted estimate, gated branches balanced, same placement | 3754811 (trial) | global route | -0.0793 | -10.560 | +0.0041 | not read | not run | cells 52,238 | anser_closure.rst |
| clean slice, reference register read on the wires, feedthrough cells kept in their bands | fdefa0e | final, GDS, full sign-off (PASS) | +0.0100 (sign-off) | 0 | +0.0043 (sign-off) | 0 (global) | 0 | 3,738 (sign-off) | anser_closure.rst |
| clean top, fitted estimate, balanced gated branches | 3754811, resumed at e058d0c | detailed route (0 markers), threshold swaps; first repair round routing | -0.0744 at global route, -0.1077 extracted, -0.0037 after swaps | -1.891 at global route | +0.0010 at global route | 0 (global) | 0 after the route | not read | anser_closure.rst |
| clean build by make signoff, both levels | a5cf432 | final, GDS, full sign-off at both levels (PASS); flat timing met; bus plan check 11 of 128 failed | +0.0146 (sign-off) | 0 | +0.0047 (sign-off) | 0 (global) | 0 | 8,909 (sign-off) | anser_closure.rst |
| slice with feedthrough end buffers fixed beside their pins, strips released, hold mended at global route | a658bad | final, GDS, full sign-off (PASS with --record) | +0.0088 (sign-off) | 0 | +0.0029 (sign-off) | 0 (global) | 0 | 3,776 (sign-off) | anser_bus_plan.rst |
| top on the slice of a658bad, M7 blocked over the slices, rounds resuming by round | f658f7c, rounds and closing ECO at 6e58396 | final, GDS; bus plan check 132 of 132; top sign-off FAIL: slack (-6.1 ps at one clock gate's enable, 2 endpoints) and record | -0.0276 (rounds' measure, extracted), -0.0496 (final estimate) | not read | +0.0040 (rounds' measure) | 0 (global) | 0 after each route | not read | anser_bus_plan.rst |
| top, closing ECO sizing the cells of setup paths on the extraction | 32565ef | final, GDS, full sign-off at both levels (PASS); make signoff PASS; flat timing met; bus plan check 132 of 132 | +0.0090 (sign-off) | 0 | +0.0046 (sign-off) | 0 (global) | 0 | 8,842 (sign-off) | anser_bus_plan.rst |
| release 1.0: clean build by make signoff on the moved slice budgets, --release at both levels | 2f64077 (build began empty at 71bab99) | final, GDS, full sign-off at both levels (PASS, --release PASS); make signoff PASS; flat timing met with every port group in budget; bus plan check 132 of 132 | +0.0090 (sign-off) | 0 | +0.0046 (sign-off) | 0 (global) | 0 | 8,842 (sign-off) | anser_bus_plan.rst |
| two-word metadata banks with queues of four, column at its frozen width: build from an empty folder | 1db65ad (slice at b19c8fe, top from synthesis at 7198292) | final, GDS, full sign-off at both levels (PASS after the record was renewed); make signoff PASS; flat timing met with every port group in budget; bus plan check 132 of 132 | +0.0129 (sign-off) | 0 | +0.0033 (sign-off) | 0 (global) | 0 | 9,342 (sign-off) | anser_md_banks.rst |
| six-word metadata banks, top rebuilt from synthesis | 08845f6 (slice stages of b19c8fe) | final, GDS, full sign-off at both levels (PASS, record renewed by a first run with --record); make signoff PASS; flat timing met; bus plan check 132 of 132 | +0.0088 (sign-off) | 0 | +0.0048 (sign-off) | 0 (global) | 0 | 10,200 (sign-off) | anser_md_six_words.rst |
