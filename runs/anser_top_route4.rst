Top route, fourth pass
======================

The build folder was empty at the start of this pass, so both levels were
built again from synthesis. The slice ran with ``make slice``, now with its
detailed route on 12 threads, and the top with ``make top-groute``,
``top-route``, ``top-eco``, ``top-final`` and ``top-gds`` on 10 threads. Timing
marked as the flow's is its own estimate, with 5% OCV and 30 ps of setup
uncertainty. Every other figure is sign-off's or the project's own scripts'.

Slice
-----

The slice's stages before detailed routing keep their four threads, and their
figures equal those of commit 708dccb. On 12 threads the detailed route left
the same markers in every iteration as on 4 (10,119, 1,794, 1,747, 120, 22,
4, 0) and took 1,138 s against 7,114 s. Its sign-off run on commit 706755c
passed all 27 checks with the figures of commit 708dccb (setup +9.9 ps, hold
+3.9 ps, 65.381 mW, 253,485 um of wire), so runs/signoff.csv did not change.
``make scan-slice`` passed on the rebuilt netlist.

Top detailed route
------------------

The top on the floorplan of commit a214d1d routed far faster than in the
third pass and stopped at two markers:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 13 to 63
   * - Third pass (seven-cut stacks)
     - 35,864
     - 12,023
     - 11,200
     - 2,671
     - 1,486
     - 947
     - 626
     - 519
     - stopped at 238
   * - Two-cut stacks
     - 27,283
     - 6,839
     - 5,506
     - 760
     - 248
     - 134
     - 77
     - 19
     - 2

Both markers were M4 spacing between a lower metadata bank's obstruction and
the first read-data pin of the bank abutted above it, 48 nm away, at x 192.4
and 228.0 um. The upper banks now stand 2.16 um above the lower ones. A first
gap of 1.08 um put their M4 pins off the 48 nm tracks, and the router found no
path to five of them (DRT-0255). With 2.16 um the top was built again from
its floorplan and routed to zero markers in 22 iterations and 4,626 s.

Timing after the route
----------------------

The global-route estimate does not foretell the routed timing here. On the
first floorplan the second global routing read -69.5 ps, and the extracted
route -125.9 ps. On the floorplan with the gap the first global routing read
-53.6 ps, the second -202.2 ps, and the extracted route -237.6 ps. The worst
paths run from the dispatcher's line-release flops and the L2 inputs into
``col_ing_data``, through weak RVT drivers on long wires (an AOI21x1 at 398 ps
of slew), and their capture flops are clocked about 100 ps before the launch.

The ECO stage used to make one round of threshold swaps in one session. Setup
repair re-estimates each net that it touches from the global router, which
reads faster than the extraction, so one session on the first route stopped
at an apparent +5 ps that read -63 ps on the extracted parasitics. The stage
now runs rounds at the slow corner, each in a session of its own that
measures on the extracted parasitics before it repairs, with the hold
buffers held. The last round gives the drivers of pins over the slew limit
their fastest flavour. A pass at the fast corner then slows by one flavour
the driver with the most setup slack on each path under 2 ps of hold.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Cells changed
   * - route, extracted
     - -237.6
     - -20,961.5
     -
   * - after round 1
     - -8.5
     - -31.9
     - 557 to SLVT
   * - after rounds 2 and 3
     - -8.5
     - -31.9
     - 559 to SLVT
   * - last round, slew
     -
     -
     - 7 drivers to SLVT
   * - hold pass
     -
     -
     - 14 drivers one flavour slower

The fast corner's worst hold went from -4.2 ps to +2.3 ps in the hold pass.
One path had no driver to slow: the scan input ``scan_in[67]`` into
``col_ing_data[461]``, whose only cell is the input buffer, already RVT. It
needs a delay cell and a routing pass, which the ECO stage does not make. At
the final stage the flow read setup -8.5 ps and hold -3.7 ps with both
corners in one session, and an SLVT share of 1.8%.

.. image:: anser_top_route.png
   :width: 800

The picture is the final top, north up, drawn by ``flow/anser_top/image.tcl``
with ``IMAGE_STAGE=final`` and ``IMAGE_LAYERS="M4 M5 M6 M7"``.

Own checks
----------

``make scan-top`` shifted through all 72 chains of the final netlists (27,848
scan flops, chains of 57 to 402) and passed. Five flops stay off the chains:
the two core reset synchronizer stages and three synchronizer first stages.

``make measure-top`` on the final top, each slice at its sign-off power, read
a static drop of 1.535% on VDD (at ``place4242``) and 1.395% on VSS (at
``u_slice0``) against 2%, and channels of 5.016 um between slices against
10 um.

Flat timing ran on the netlists and SPEF of the top's first sign-off run of
this pass, which differs from the final top by the 7 slew swaps and
14 hold swaps, and of the slice's sign-off run:

.. code-block:: text

   func slow   worst setup -40.3 ps  u_clock_reset.u_core_reset.stage2 -> u_slice3/u_predictor.before_previous[53]/D
   func slow   worst hold  -12.2 ps  scan_in[67] -> col_ing_data[461]/SI
   func fast   worst hold   -3.3 ps  scan_in[67] -> col_ing_data[461]/SI
   shift slow  worst hold   -8.9 ps  scan_in[67] -> col_ing_data[461]/SI
   shift fast  worst hold   +2.3 ps
   u_slice0 ingress via u_slice1: setup +154.2 ps, hold +309.8 ps
   u_slice3 ingress via u_slice2: setup +382.1 ps, hold +257.1 ps
   u_slice0 egress via u_slice1:  setup +335.3 ps, hold +174.5 ps
   u_slice3 egress via u_slice2:  setup +402.3 ps, hold +154.4 ps

The setup miss is the core reset's release into every slice's predictor,
which the slice's timing view does not show at the top (the core reset
budget of 400 ps is used to 468 ps). The outer slices' feedthrough buses
meet both checks with margin. The port budgets rebuilt from flat timing,
outside delay from the mean clock arrival at each slice's flops in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Old max
     - New max
     - Old min
     - New min
   * - ``ing`` in
     - 0.620
     - 0.586
     - 0.000
     - 0.013
   * - ``egr_credit`` in
     - 0.620
     - 0.376
     - 0.000
     - 0.049
   * - ``ftc_ing`` in
     - 0.350
     - 0.406
     - 0.000
     - 0.011
   * - ``core_rst_n`` in
     - 0.400
     - 0.468
     - 0.000
     - 0.175
   * - ``cfg`` in
     - 0.400
     - 0.475
     - 0.000
     - 0.055
   * - ``scan`` in, func
     - 0.500
     - 0.644
     - 0.000
     - 0.013
   * - ``egr`` out
     - 0.700
     - 0.448
     - 0.000
     - -0.033
   * - ``ftc_egr`` out
     - 0.400
     - 0.354
     - 0.000
     - -0.022
   * - ``scan_out`` out, func
     - 0.500
     - 0.640
     - 0.000
     - 0.049

Five late budgets are overrun in func (``ftc_ing``, ``core_rst_n``, ``cfg``,
``scan`` and ``scan_out``), and two outputs leave the slice earlier than the
old minimum. The slice's sign-off configuration still carries the old
budgets. The full table is in ``build/flat/port_budgets_func.txt`` and
``port_budgets_shift.txt``.

Sign-off
--------

The first full sign-off run of the top, on commit 5466c70's ECO, failed
six checks. Four were the configuration's: power and IR stopped on memory
powers for register files that only the slices hold; the crossings check
found ``hresetn`` listed under the reset scheme, although the register block
uses it raw because the bus releases it synchronously, and no entry for the
register handshake; and the structure check found 27 bus inputs that no
register reads (the byte address, ``HTRANS[0]`` and write data bits 2, 3 and
10 to 31). Commit a28b7d4 lists these with their reasons and takes each
slice's power from its own run. It also gives the last ECO round its slew
swaps, which took the slew misses at SS from 40 pins to 4.

The second run, on the final top of commit a28b7d4 with
``signoff run signoff/anser_top.toml --record``, is the one in
runs/signoff.csv:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 24 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 64 s
   PASS  crossings    8 of 8 items passed, 78 s
   PASS  bench        14 of 14 items passed, 82 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  grid         7 of 7 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 324 s
   FAIL  electrical   3 of 13 items passed, 324 s
   PASS  placement    4 of 4 items passed, 325 s
   FAIL  slack        35 of 42 items passed, 328 s
   PASS  corners      11 of 11 items passed, 328 s
   PASS  rtl          6 of 6 items passed, 360 s
   PASS  gatesim      20 of 20 items passed, 363 s
   PASS  macros       15 of 15 items passed, 414 s
   PASS  mutants      2 of 2 items passed, 451 s
   PASS  power        4 of 4 items passed, 472 s
   PASS  lvs          7 of 7 items passed, 559 s
   PASS  ir           2 of 2 items passed, 706 s
   PASS  routing      6 of 6 items passed, 814 s
   PASS  drc          3 of 3 items passed, 1102 s
   PASS  clocks       16 of 16 items passed, 1332 s
   PASS  exceptions   3 of 3 items passed, 1332 s
   PASS  constrained  19 of 19 items passed, 1333 s
   PASS  sdc          21 of 21 items passed, 1334 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL anser_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna

Its figures: setup -9.1 ps at SS in func (11 of 25,371 endpoints, worst
``fab_ready`` into the order queue's entry clock gate), hold -0.6 ps at SS
and -1.3 ps at FF (``scan_in[67]``), power 305.4 mW with each slice at
65.38 mW, static drop 1.394% (9.76 mV), 639,900 um of wire, 118,015 cells at
both levels. The two failing checks stand in signoff/pending with their
figures. That run started before those rows were written, so its verdict is
FAIL. A third run on the same build with the rows in place ended with
SIGNOFF OPEN: 27 passed, open slack and electrical, with the same figures.

Not done
--------

No repair round that places buffers or larger cells and routes the touched
nets again exists in the flow, so the last setup, hold, slew and capacitance
misses stay open. The slice's sign-off configuration keeps the plan's port
budgets. The tree's balance between the column's gated branches and its
other registers, which costs the worst paths about 100 ps, was not examined.
The slice's ECO stage still makes one round of swaps in one session.
