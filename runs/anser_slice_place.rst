Slice placement and first clock tree
====================================

The slice ``anser_slice`` was taken from the synthesized netlist through the
floorplan, scan insertion, global placement, legalization with setup repair
and a first clock tree, and its abstract and timing views were written from
each stage. Timing below is the flow's own estimate from placement parasitics
at the slow corner (setup) and the fast corner (hold), with 5% OCV and 30 ps
of setup uncertainty. The register files have a typical view only, so every
path into or out of them is an estimate.

.. image:: anser_slice_place.png
   :width: 800

The picture shows the placed slice turned a quarter turn, with its north edge
on the left. The two macro columns stand along the bottom (the west edge),
flops are green, logic blue, buffers orange, and the M6 straps (pink) stay
out of the two corridor bands at the ends.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
     - SLVT
     - Run time (s)
   * - global placement
     - -10.5
     - -19.4
     - -5.9 (ideal clocks)
     - 24,249
     - 61.6%
     - 0%
     - 198
   * - placement and setup repair
     - +3.6
     - 0
     - -5.8 (ideal clocks)
     - 24,269
     - 61.6%
     - 0%
     - 83
   * - clock tree, setup and hold repair
     - +1.6
     - 0
     - +8.1 (8 ps margin)
     - 26,287
     - 64.4%
     - 0%
     - 133

Cell counts include the 1,594 tap and end cells, so the placed slice holds
22,675 logic cells, 4,020 of them scan flops (``SDFHx1``). Utilization is
the area of cells, taps and macros over the 9,014.8 um² core. The
synthesized cells with their scan twins fill 58.35% of that core before any
repair, against the planned 56% (3,200 um² of cells where the plan estimated
3,000). The outline is the plan's 54.378 x 166.32 um, so this miss stays
open until the outline or the plan changes, and ``scripts/check_floorplan.tcl``
reports it.

After the tree the flops are clocked 258 to 303 ps after the clock pin and the
register files 297 to 320 ps after it, at the slow corner.
``report_clock_skew`` gives 213 ps, because it compares the flops with the
clock gates' own clock pins, which the builder feeds about 100 ps earlier.

Worst paths
-----------

At placement the worst endpoints are the egress outputs. Each is a scan flop
whose ``QN`` drives an inverter, a buffer and the port buffer (about 260 of
the 270 ps that the 700 ps output delay and the uncertainty leave), for
example::

    egr_data[167]$_DFF_P_/QN (SDFHx1)    112.3  112.3
    _24213_/Y (INVx1)                     32.7  144.9
    place1933/Y (BUFx2)                   46.9  191.9
    output4427/Y (BUFx4)                  64.5  256.4
    slack (MET)                                  10.5

The worst internal path runs from the chooser state (``u_chooser.state_q[1]``)
to ``group_kept[3]`` through 15 cells, with 39.8 ps to spare. No path is
limited by the RTL at this stage.

Changes and their causes
------------------------

*Edge rails.* With the core equal to the outline, the south VSS rail lay on
the edge, pdngen removed its vias (``PDN-0195 Removing 1510 via(s) between M1
and M2``), and ``check_power_grid`` then failed (``PSM-0069 Check
connectivity failed on VSS``). The core now stops one row short of the north
and south edges, which costs 29 um² and leaves the outline unchanged.

*Supply pins.* pdngen also made pin shapes where the M1 and M2 rails end on
the west and east edges, so the abstract offered supply pins on M1 and M2.
Those shapes are removed after pdngen, and only the M6 straps remain as pins.

*Dummy loads.* The tree builder stopped with ``CTS-0118 No phyiscal master
cell found for dummy cell CKINVDCx5p33_ASAP7_75t_R``. The tree is built with
``-dont_use_dummy_load``.

*Register-file clocks and hold.* The register files are taken off the clock
net while the tree is built and joined to it afterwards. Hung straight on the
nearest leaf, several shared one leaf, were clocked up to 416 ps late, and the
55 ps of hold that their inputs need (50 ps derated by 10%) took 3,801 hold
buffers. Scan chains that were cut by location alone crossed between the
free branch and the gated ones at every step, and showed the skew on their
shift paths. The fixes, in order:

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold endpoints before repair
     - Cells after repair
   * - register files on the nearest leaf, chains by location
     - +0.8
     - 0
     - 2,012
     - 28,615
   * - a BUFx4 for each register file on a leaf, chains by clock branch
     - -54.2
     - -538.8
     - 987
     - 29,338
   * - as above, with the HB delay cells freed for hold repair
     - -164.2
     - -20,327
     - 861
     - 26,508
   * - BUFx4 fed one level above the leaf, hold repair kept from setup
     - +1.6
     - 0
     - 728
     - 26,671
   * - BUFx12f instead of BUFx4
     - +1.6
     - 0
     - 640
     - 26,287

The second and third rows allowed hold repair to break setup, and it put
three ``HB4xp67`` cells (about 100 ps each) on a write path that also carries
the fan-out of ``u_packer.read_q[0]``. The BUFx4 drove the two 25 fF clock pins
with 133 ps of slew, 70 ps behind the flops. The first two rows used a hold
margin of 10 ps and the others 8 ps.

Constraints and checks
----------------------

``signoff run signoff/anser_slice.toml --early build/anser_slice/place.odb``
passes lock, taps, exceptions and constrained, and fails sdc only because the
configuration has no ``[[timing.port]]`` entries yet (``no [[timing.port]]
gives input_ns (the SDC has [0, 0.62] ns as written at SS)``). A scratch
configuration that adds the plan's budgets as port entries gave
``SIGNOFF PARTIAL`` with sdc passing, and one that asked 0.70 ns on ``ing_*``
failed as expected.

``make ci-slice-place`` rebuilds the slice through global placement (about
six minutes) and passes its constraint, macro and supply checks in both modes.
``scripts/check_floorplan.tcl`` then fails on the utilization alone. Each
check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Result
   * - compressed buffer macro 2 turned from MY to R0
     - ``scripts/check_floorplan.tcl``
     - ``FAIL macro ...g_macro\[2\]...: R0 (pins facing east need MY)``
   * - an output delay on a port that does not exist
     - ``flow/lib/check_stage.tcl``
     - ``FAIL ... [WARNING STA-0366] port 'no_such_port' not found.``
   * - the egress output delays removed
     - ``flow/lib/check_stage.tcl``
     - ``FAIL ... There are 268 unconstrained endpoints.``
   * - one cell's VDD pin disconnected
     - ``check_supplies`` in ``flow/lib/checks.tcl``
     - ``FAIL supply pin _19068_/VDD is not on a supply net``

Not done
--------

No global or detailed routing was run, so congestion, the corridor layers
and the feedthrough repeater positions were not checked against the bus
plan. Timing rests on placement parasitics and ideal clocks up to placement.
The views written from the clock stage carry its estimated latency, which
will change once the slice is routed.

Commands::

    make slice-place THREADS=4
    make slice-clock THREADS=4
    make -j4 slice-views THREADS=4
    make slice-picture THREADS=4
    make ci-slice-place THREADS=4
