Top placement
=============

The top ``anser_top`` was taken from its synthesized netlist, with the four
slices as black boxes read from the slice's abstract and timing views, through
the floorplan, scan stitching, global placement, legalization and setup
repair. Timing below is the flow's own estimate at the slow corner (setup) and
the fast corner (hold), with ideal clocks, placement parasitics, 5% OCV and
30 ps of setup uncertainty. In the last pass the slices are timed by the views
that the slice flow wrote from the widened slice's clock tree stage, so their
clock pins carry the slice's insertion delay. The metadata memories have a
typical view only, so every figure here is an estimate.

.. image:: anser_top_place.png
   :width: 800

The picture shows the placed top of pass 6 with north up and the cell density as a heat
map. The four slices stand over the strip, the two west ones placed R0 and the
two east ones mirrored, and the metadata memories form one block in the middle
of the column. Single cells are too small to draw at this width.

Results
-------

Each row is one pass of ``make top-place THREADS=4``, in order, with the
change that was made before it.

.. list-table::
   :header-rows: 1

   * - Pass
     - Change before the pass
     - Global WNS / TNS (ps)
     - Placed WNS / TNS (ps)
     - Hold WNS (ps)
     - SLVT
   * - 1
     - first pass
     - -473.5 / -706,505
     - not run
     - not run
     - 0%
   * - 2
     - ``test_mode`` kept at 0 in the flow
     - -364.3 / -231,128
     - -141.8 / -151,483
     - +1.2
     - 0%
   * - 3
     - SLVT freed for setup repair
     - not kept
     - -1.9 / -15.5
     - -12.1
     - 2.9%
   * - 4
     - core two rows above the die edge
     - -296.4 / -217,596
     - stopped
     - not run
     - not run
   * - 5
     - memory supplies joined from M7
     - -301.3 / -217,018
     - -23.2 / -3,782
     - -11.4
     - 2.8%
   * - 6
     - slice widened to 59.832 um, its clock tree views
     - -329.6 / -228,053
     - +3.1 / 0
     - +0.9
     - 3.0%

Pass 6 reads the views of the slice after it was widened from 54.378 um
(1,007 sites) to 59.832 um (1,108 sites), taken from a copy of the slice's
clock tree views (``make top-place THREADS=4
TOP_SLICE_VIEWS_DIR=build/anser_top/slice_views``). Synthesis gave the same
netlist as before, because the slice is a black box there. The outline grew
by four times the 5.454 um of extra slice width:

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 5 (slice 54.378 um)
     - Pass 6 (slice 59.832 um)
   * - Outline (um)
     - 357.264 x 175.5
     - 379.350 x 175.5
   * - Column (um)
     - 113.6 wide
     - 132.704 to 246.664 (113.96 wide)
   * - L2 pins on the north edge (x, um)
     - 141.0 to 216.3
     - 154.4 to 225.6
   * - Middle half of the north edge (x, um)
     - 89.3 to 267.9
     - 94.8 to 284.5
   * - Placed cells
     - 41,873
     - 42,222
   * - Buffers
     - 5,926
     - 6,273
   * - Global WNS / TNS (ps)
     - -301.3 / -217,018
     - -329.6 / -228,053
   * - Placed WNS / TNS (ps)
     - -23.2 / -3,782
     - +3.1 / 0
   * - Hold WNS, ideal clocks (ps)
     - -11.4
     - +0.9
   * - SLVT share
     - 2.8%
     - 3.0%
   * - Utilization of the core
     - 77.0%
     - 78.3%
   * - Run time, global / place (s)
     - 340 / 556
     - 390 / 440

The 42,222 cells of pass 6 include 8,651 taps and end caps, 1,055 ties and
6,273 buffers, and the utilization counts the four slices and five memories.
The outline is 2.16 times as wide as tall. The slices stand 8.64 um above the
south edge at x 3.024, 67.872, 251.664 and 316.512 um, with channels of 5.0 um
between them and the column. The column width is sized from the synthesized
cell area and the memories at 56% over the core height, as before, so only the
slices moved. The L2 pins lie within the middle half of the north edge and
the south pins run from x 157.9 to 221.5 um, centered on the column.

.. code-block:: text

   stage            place
   setup_wns_ps     3.1
   setup_tns_ps     0.0
   hold_wns_ps      0.9
   slvt_share       0.030
   utilization      0.7830

Synthesis gave 37,616 cells. Without the 2,714 buffers, the two tie cells, the
four slices and the five memories, that is 34,891 logic cells, of which 11,764
are flops and 317 are clock gates, for 6,055 um² of cell area. The locked
ceiling of 32,000 cells is exceeded, and the 1.5 times allowance for the
synthesized netlist (48,000) is not. The cell area is close to the plan's
6,100 um², but the count is higher, because the logic uses many small cells.

Causes and fixes
----------------

The first global placement read -473.5 ps. Two kinds of path led. The flow had
freed ``test_mode`` along with ``scan_en``, so the whole core reset tree was
timed from an input port at 500 ps through the reset bypass gate. That bypass
never switches in either mode, so the top's flow now keeps the case analysis
on ``test_mode`` and frees only the scan enable.

The second kind comes from the RTL. In the metadata controller, the state
register selects, in one cycle, the 256-to-1 reduction of the dirty bits, the
lowest dirty way, the bank, and then the bank's write data, address and
enables and the write-back data register:

.. code-block:: text

   pass 2  u_md_cache.state_q[3] to u_md_cache.g_bank[2].u_data.u_macro/wd_in[30]
           20 cells (15 gates, 5 buffers), arrival 1061.8 ps, required 920.0 ps, slack -141.8 ps
   pass 5  u_md_cache.state_q[2] to u_md_cache.g_bank[0].u_data.u_macro/wd_in[59]
           22 cells (15 gates, 7 buffers), arrival 943.2 ps, required 920.0 ps, slack -23.2 ps
   pass 6  u_md_cache.state_q[2] to u_md_cache.g_bank[3].u_data.u_macro/ce_in
           26 cells (14 gates, 12 buffers), arrival 916.9 ps, required 920.0 ps, slack +3.1 ps

The L2 valid inputs are the other RTL limit. ``l2a_valid`` arrives at 400 ps
and passes eight gates of the dispatcher's reservation before it selects the
data of 1,024 column registers (-121.3 ps with LVT and RVT). Setup repair with
only LVT and RVT left 3,107 endpoints failing at -141.8 ps. Freeing SLVT for
setup repair alone, with mapping and the slew repair still in LVT and RVT,
brought the worst path to -1.9 ps in pass 3, -23.2 ps in pass 5 and +3.1 ps in
pass 6, at a SLVT share of 3% or less. Passes 3, 5 and 6 differ in the outline
or the supply grid, and the worst paths have a few picoseconds of margin in
any of them, so the metadata controller's state decode is still the path to
shorten in the RTL. In pass 6 the worst path into each group of endpoints is:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells after the start (buffers)
     - Slack (ps)
   * - ``u_md_cache.state_q[2]``
     - ``g_bank[3]`` data bank ``ce_in``
     - 26 (12)
     - +3.1
   * - ``u_md_cache.state_q[1]``
     - ``u_md_cache.state_q[1]``
     - 24 (9)
     - +3.1
   * - ``fab_ready``
     - ``u_order_queue.wr_q[2]``
     - 13 (5)
     - +3.2
   * - ``u_md_cache.state_q[2]``
     - ``g_bank[0]`` data bank ``wd_in[47]``
     - 26 (12)
     - +5.1
   * - ``u_md_cache.state_q[2]``
     - ``md_req_data[58]`` register
     - 27 (12)
     - +6.3
   * - ``l2a_valid``
     - ``col_ing_data[875]`` register
     - 12 (4)
     - +9.7

The CI check (``make ci-top-place``) failed twice on real faults of the
floorplan. In pass 3 the core filled the die, so the lowest row's VSS rail lay
half outside it, pdngen dropped its vias (PDN-0195), and the supply check
reported the taps of row 0 unconnected (PSM-0069). The core now starts two rows
above the south edge. In pass 4 the memories' supplies came through M5 straps
to the M7 straps, but both layers run vertically, so they never met, and 659
M4 and 30 M5 shapes were left floating (PSM-0038, PSM-0069 on VDD and VSS).
The memories' M4 bars are now joined directly from the M7 straps that cross
them. In pass 6 the check passes with both SDC files:

.. code-block:: text

   constraints constraints/anser_top.sdc: 0 problems
   macros: 9 checked, 0 illegal
   supplies: 0 problems
   CHECK PASS: global with anser_top.sdc
   note: 317 clock gates held open by their test enable are released for this check
   constraints constraints/anser_top_shift.sdc: 0 problems
   CHECK PASS: global with anser_top_shift.sdc

Not checked
-----------

No clock tree is built in this record, so hold is read with ideal clocks and
has not been repaired. The scan chains are stitched by location but have not
been shifted in simulation.

Sign-off's early run on the pass 6 placement (``signoff run
signoff/anser_top.toml --early build/anser_top/place.odb``) ended SIGNOFF
PARTIAL, the best verdict of an early run, with lock, placement, exceptions,
constrained and sdc passing:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 147 s
   PASS  constrained  19 of 19 items passed, 148 s
   PASS  sdc          21 of 21 items passed, 151 s
   figures: timed_endpoints=52261 exceptions=20 excepted_endpoints=394 max_delays_ns=13

That run read the slice's Liberty views from the folder that the sign-off
configuration names, which still held the views of the 54.378 um slice. The
early run judges constraints and taps, not slack, and both slices have the
same ports, so the verdict does not depend on the width. The slack above is
the flow's own, with the widened slice's views.
