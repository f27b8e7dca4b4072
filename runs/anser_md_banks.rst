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
