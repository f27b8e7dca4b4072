Metadata banks, register reset cut and own checks
=================================================

Two RTL faults and two own checks that could not fail were mended after
release 1.0, and both levels were built again from an empty build folder.
This record gives the testbench figures before and after, the floorplan
trial, the checks seen to fail, and the build.

Metadata hit rate
-----------------

Each data bank served an update outside its one open word as a read cycle
and a write cycle, and its queue held two updates. The ``md_rate`` run, added
to the testbench, measured on the RTL of release 1.0 (seed 1):

.. code-block:: text

   ERROR 3871.700 ns: md_rate_alternating: 500 lines per 1000 cycles on metadata hits, below 950

Each bank now keeps its two most recently written words open, written
through, and queues four updates. The figures are lines per 1,000 cycles from
``signoff run --only bench`` at the top:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.0
     - three open words, first try
     - two open words, queue of three
     - two open words, queue of four
   * - two words of bank 0 in turn
     - 500
     - 1000
     - 1000
     - 1000
   * - two sequential streams, two region pairs
     - 601, 639
     - 1000, 1000
     - 990, 992
     - 1000, 999
   * - line steps of 2, 4 and 8
     - 941, 888, 800
     - 1000 each
     - 997, 993, 985
     - 1000 each
   * - random lines over 128 words
     - 929
     - 1000
     - 991
     - 1000
   * - ``workload``
     - 969
     - 1000
     - 998
     - 1000
   * - new words of one bank (``metadata``)
     - 503
     - 506
     - 504
     - 505

On the queue of four, ``md_rate`` also runs the step streams on way layouts
where consecutive words share a bank: 997, 993 and 1000 at steps 2, 4 and 8
on a hashed layout, and 1000 on a layout where every second word change stays
in one bank (941 at step 4 on the paired layout, and 938 and 888 at step 8 on
the two layouts, on the queue of three).
Coverage stands at 100% of lines and 99.75% of branches, and the mutants at
30 of 30 and 20 of 20 in control.

The first try, with three open words, look-ahead reads and write-back, added
about 780 um² of cells in the column (268.5 um² a bank against 72.9 um² in an
unplaced ASAP7 synthesis), and its CI placement built a die of 408.672 um
against the frozen 397.656 um. It was not adopted (design review, rows F1 to
F3). A queue of three entries let a step-8 stream on mixed ways fall to 934
to 948 in a cache-level bench (row K1), so the queue holds four.

Register reset cut
------------------

The ``ahb_cut`` run sweeps ``hresetn`` of 1 to 3 cycles over the data phase
of writes to ``CTRL``, ``STATUS`` and ``CMD``, with other ``HWDATA`` during
the reset. On the RTL of release 1.0:

.. code-block:: text

   CTRL reads 00000000 after a write of F0 over F1 cut by a 1-cycle hresetn after edge 1, 0 cycles after the previous access, with HWDATA 00000000 during the reset, expected F0 or F1
   24 of 288 CTRL writes cut by hresetn left a value other than F0 or F1
   8 of 96 STATUS writes of 200 cut by hresetn cleared L2A_ERR or read wrong
   4 of 48 CMD writes of FLUSH cut by hresetn invalidated the cache

With ``launch`` gated by ``hresetn`` the run passes.

Port budget check
-----------------

``scripts/port_budgets.py`` now exits 1 on any group outside its budget. Its
self-test on the old and the new script:

.. code-block:: text

   old:  port budgets self-test: MISSED late (exit 0, expected fail)
         port budgets self-test: MISSED early (exit 0, expected fail)
   new:  port budgets self-test: late fails, as expected: port budgets: ERROR: flat timing uses more than the budget: cfg late 0.560 ns over 0.540 ns
         port budgets self-test: early fails, as expected: port budgets: ERROR: flat timing uses more than the budget: cfg early -0.020 ns under 0.000 ns

Top floorplan
-------------

The column had been sized from the synthesized cells at 48%, so the new
banks would have widened the die. The flow takes the frozen column width of
132.246 um instead. A trial floorplan on the two-word banks built the frozen
die, and the top's floorplan check passed on its global placement:

.. code-block:: text

   column 132.246 um wide, 49.1% used by its synthesized cells and memories
   die 397.656 x 175.500 um, column 132.704 to 264.952 um (132.248 wide)
   FLOORPLAN CHECK PASS

Its self-test, on a global placement database of the first try, caught each
of its twelve edits (``FLOORPLAN TEST PASS: every case caught``).

Build
-----

The build folder began empty at commit b19c8fe. The slice's inputs have not
changed since, so its stages of that run stand. The top was built from
synthesis on the RTL of commit 7198292, in one run of ``make signoff``, on 10
threads (the slice's route on 12):

.. code-block:: text

   slice: synth 45 s, floorplan 24 s, global 115 s, place 47 s, clock 82 s,
          groute 465 s, route 1,590 s, extract 14 s, ECO plan 83 s, final 76 s
   top:   synth 88 s, floorplan 14 s, global 339 s, place 103 s, clock 445 s,
          groute 1,024 s, route 4,000 s, extract 35 s, hold swaps 42 s,
          repair rounds 2,968 s, closing ECO 2,198 s, final 119 s, GDS 17 s

The slice came out with the figures of release 1.0 (setup +8.759 ps, hold
+2.891 ps at sign-off). The top's floorplan built the frozen die with the
column 49.3% used at synthesis (7,169.7 um² of cells, 4,213.4 um² of
memories). Its detailed route reached 0 markers in iteration 30 (27,598,
6,642, 5,174, 772, ... 13, 13, 4, then 2 up to iteration 20). The last marker,
a short between VDD and a signal on M3 at x 219.4 um, y 170.4 um in the
column's north band, stood alone from iteration 21 to 29.

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
   * - global route, after repair
     - -74.4
     - +3.3
   * - route, extracted, before and after threshold swaps
     - -102.7, -26.1
     - not read
   * - repair round 1, extracted before it
     - -40.6
     - -1.4
   * - repair round 2, extracted before it
     - -17.7
     - +3.5
   * - after round 2
     - -4.2
     - +3.5
   * - closing ECO (34 flat hold pins, 35 cells), extracted
     - +0.8
     - +3.2
   * - sign-off
     - +12.9
     - +3.3

The closing ECO's measure listed one slew violator, ``_39690_/A1`` at
320.08 ps against 320 ps. Sign-off's ``electrical`` passed 13 of 13 items.

The top's first sign-off passed 29 checks and failed ``record``, since the
new banks moved its figures beyond 2%:

.. code-block:: text

   FAIL  record       12 of 19 items passed, 0 s
           fail bench_lines_per_kcycle: 1000, recorded as 969 (within 19.4)
           fail cell_area_um2: 9341.6, recorded as 8842.1 (within 177)
           fail excepted_endpoints: 420, recorded as 394 (within 0.02)
           fail synth_cells: 39536, recorded as 37168 (within 743)
           fail timed_endpoints: 54033, recorded as 52297 (within 1.05e+03)
           fail wire_length_um: 6.5763e+05, recorded as 6.4161e+05 (within 1.28e+04)

``signoff run --record`` with ``--only`` bench, size, placement, routing,
power, slack, constrained and exceptions wrote the new figures from the same
databases, and ``make signoff`` ran again.

The second ``make signoff``, on commit 1db65ad, kept every stage and the
slice's sign-off, ran the top's sign-off again and then the own checks:

.. code-block:: text

   anser_slice: SIGNOFF PASS, 29 checks passed
     setup_slack_ns=0.008759 hold_slack_ns=0.002891 power_mw=65.4441 cell_area_um2=3775.88 wire_length_um=247450 ir_drop_pct=0.884857
   anser_top: SIGNOFF PASS, 30 checks passed
     setup_slack_ns=0.012912 hold_slack_ns=0.003339 power_mw=308.46 cell_area_um2=9341.57 utilisation_pct=77.3034 placed_cells=55864 wire_length_um=657633 ir_drop_pct=1.39529
   signoff-top    PASS  1712 s
   bus-plan       PASS  11 s      (132 checks, 0 failed)
   measure-top    PASS  268 s
   scan-top       PASS  423 s     (72 chains of 57, 383, 392 and 402 flops, 28,280 scan flops)
   flat-timing    PASS  803 s
   make signoff: PASS

Flat timing met setup at SS and hold at SS and FF in both modes:

.. code-block:: text

   func  SS  worst setup    8.8 ps  u_slice2/u_packer.read_q[0] -> u_slice2/u_compressed_buffer...wdata_in[6]
   func  SS  worst hold     6.0 ps  scan_in[40] -> u_collector.entry_data_q[2344]/SI
   func  FF  worst hold     3.3 ps  u_md_cache.g_bank[0].u_bank.data_q[89] -> u_md_cache.g_set[63].plru_set_q[2]/SI
   shift SS  worst hold     0.3 ps  scan_in[40] -> u_collector.entry_data_q[2344]/SI
   shift FF  worst hold     3.3 ps  as at func FF
   every timed group stays within its budget (cfg 481 of 540 ps, ftc_ing_credit 151 of 170 ps,
   ftc_ing 402 of 440 ps, core_rst_n 360 of 410 ps, scan 713 of 720 ps and 4,207 of 4,220 ps)

The top floorplan check passed on this build's global placement (``FLOORPLAN
CHECK PASS``, 12,200 of 12,200 scan flops on the top's chains), and its
self-test on that database caught every one of its twelve edits (``FLOORPLAN
TEST PASS: every case caught``).

Not run on this build: ``signoff run --release``, ``make handoff`` and the bus
plan check's self-test.

Commit d6ead7b adds two rows of the project's own to signoff/pending, which
the sign-off runs read. ``make signoff`` of that commit kept every stage and
ran both sign-offs and the own checks again: slice SIGNOFF PASS with 29
checks (564 s), top SIGNOFF PASS with 30 (1,879 s), flat timing met in both
modes (961 s), scan, measures and bus plan passed, with the figures above,
and ``make signoff: PASS``.
