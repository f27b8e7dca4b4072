Top placement
=============

The top ``anser_top`` was taken from its synthesized netlist, with the four
slices as black boxes read from the slice's abstract and timing views, through
the floorplan, scan stitching, global placement, legalization and setup
repair. Timing below is the flow's own estimate at the slow corner (setup) and
the fast corner (hold), with ideal clocks, placement parasitics, 5% OCV and
30 ps of setup uncertainty. The slices are timed by the views that the slice
flow wrote from its legal placement, and the metadata memories have a typical
view only, so every figure here is an estimate.

.. image:: anser_top_place.png
   :width: 800

The picture shows the placed top with north up and the cell density as a heat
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

The last pass holds 41,873 cells (8,636 of them taps and end caps, 1,055 ties
and 5,926 buffers) at 77.0% of the core, the four slices and five memories
included. Global placement took 340 s and placement with repair 556 s. A
second run of the final scripts from synthesis gave the same figures. The
291 endpoints that still fail are all in the metadata controller except one
column register of the ingress bus (-3.5 ps).

.. code-block:: text

   stage            place
   setup_wns_ps     -23.2
   setup_tns_ps     -3782.0
   hold_wns_ps      -11.4
   slvt_share       0.028
   utilization      0.7700

The outline is 357.264 x 175.5 um. The slices stand 8.64 um above the south edge, on
the M4, M5 and M6 tracks of the top, with channels of 5.05 um between them and
the column. The column is 113.6 um wide, sized from the synthesized cell area
and the memories at 56% over the core height. The L2 pins run from
x 141.0 to 216.3 um on the north edge (its middle half is 89.3 to 267.9 um), and the
south pins are centered on the column. The outer slices' unused feedthrough
inputs each have a tie cell of their own beside the pin, 258 in the channel next
to each outer slice and 268 in each die-edge margin.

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

The L2 valid inputs are the other RTL limit. ``l2a_valid`` arrives at 400 ps
and passes eight gates of the dispatcher's reservation before it selects the
data of 1,024 column registers (-121.3 ps with LVT and RVT). Setup repair with
only LVT and RVT left 3,107 endpoints failing at -141.8 ps. Freeing SLVT for
setup repair alone, with mapping and the slew repair still in LVT and RVT,
brought the worst path to -1.9 ps in pass 3 and -23.2 ps in pass 5, at a
SLVT share of under 3%. Passes 3 and 5 differ in the outline, the supply grid
and a fresh synthesis run, and the path has no margin in either, so it is the
one to shorten in the RTL.

The CI check (``make ci-top-place``) failed twice on real faults of the
floorplan. In pass 3 the core filled the die, so the lowest row's VSS rail lay
half outside it, pdngen dropped its vias (PDN-0195), and the supply check
reported the taps of row 0 unconnected (PSM-0069). The core now starts two rows
above the south edge. In pass 4 the memories' supplies came through M5 straps
to the M7 straps, but both layers run vertically, so they never met, and 659
M4 and 30 M5 shapes were left floating (PSM-0038, PSM-0069 on VDD and VSS).
The memories' M4 bars are now joined directly from the M7 straps that cross
them, and the check passes with both SDC files:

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

No clock tree was built, so hold is read with ideal clocks and has not been
repaired. The scan chains are stitched by location but have not been shifted
in simulation. Sign-off's early run judges the constraints, and its sdc check
fails until the configuration gives the scan ports in ``func`` and all ports in
``shift`` a port entry.
