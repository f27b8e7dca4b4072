Slice outline and routing
=========================

The slice ``anser_slice`` was widened to the specification's fill of 56%,
taken again through placement and the clock tree, and routed globally without
overflow. Detailed routing did not converge in the time available, so there
is no final database, GDS or sign-off result yet. Timing below is the flow's
own estimate: placement parasitics up to the clock tree and global-route
parasitics at global route, setup at the slow corner and hold at the fast
corner, with 5% OCV and 30 ps of setup uncertainty.

.. image:: anser_slice_route.png
   :width: 800

The picture shows the slice after global routing, turned a quarter turn with
its north edge on the left. The register-file columns stand along the bottom
(the west edge), flops are green, logic blue, buffers orange, and the M5 and M6
straps are drawn over the cells. Once a stage is routed, ``make
slice-picture`` draws the final database north up instead, three times side
by side: the cells, the M2 and M3 wires, and the M4 to M6 wires.

Outline
-------

The rule is that the placed slice's cells and macros fill 56% of its core.
The previous outline of 54.378 x 166.32 um (1,007 sites) came from the
estimated cell area and gave 61.6% once the slice was placed. The width is
now derived from the place-stage cell area with taps (3,491.2 um²) and the
macro area (2,059.9 um²) at the core height of 614 rows (165.78 um):

* core area: (3,491.2 + 2,059.9) / 0.56 = 9,912.7 um²
* core width: 9,912.7 / 165.78 = 59.79 um, rounded up to 1,108 sites

The slice is therefore 59.832 x 166.32 um. The height is unchanged, so the
slices still fit the top's rows, but the top becomes 4 x 5.45 um wider.

``scripts/check_floorplan.tcl`` now measures the utilization of the database
that it reads and names its stage. On ``global.odb`` (as ``make
ci-slice-place`` runs it) and ``place.odb`` the figure is held to 56% within
0.5 points, and later stages, which carry the clock tree and hold buffers,
are held to the 68% ceiling. Global placement lacks only the buffers that
repair adds at the place stage, 3.4 um² (0.03 points) in this run. The old
placed database fails the new check as it should::

    FAIL  utilization at stage place 61.58% (cells and taps 3491.2 um2, macros 2059.9 um2), target 56% within 0.5 points

and the new one passes::

    PASS  utilization at stage global 55.97% (cells and taps 3491.3 um2, macros 2059.9 um2), target 56% within 0.5 points

*Taps in the repeater strip.* With the wider rows, the rows beside the raw
column alone (y 14.9 to 27.2 um and 139.2 to 151.6 um) got their last tap at
x 59.29 um, inside the east repeater strip, and legalization stopped with
``DPL-0004 Placed in rows check failed (42)`` and ``DPL-0033``. Each strip now
moves clear of any tap that falls inside it, so the east strips run from
56.05 to 59.29 um at the same width.

Routing
-------

Global routing used M2 to M6 with the platform's adjustment of 0.25 on every
layer. It needed its extra iterations to clear the first pass's overflow and
ended with none:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              192433         84218           43.76%             0 /  0 /  0
    M3              271622        157820           58.10%             0 /  0 /  0
    M4              207974         70828           34.06%             0 /  0 /  0
    M5              224449         86670           38.61%             0 /  0 /  0
    M6              165624         42141           25.44%             0 /  0 /  0
    Total          1062102        441677           41.59%             0 /  0 /  0

The guides show where the demand sits. The table counts the guides that
cover each 0.54 um square, averaged over a region:

.. list-table::
   :header-rows: 1

   * - Layer
     - North band (logic)
     - South band (logic)
     - Middle (logic)
     - Macro pin channel (x 17.7 to 21.0)
     - Between the columns
   * - M3
     - 22.0
     - 14.9
     - 25.5
     - 12.3
     - 12.6
   * - M4
     - 13.1
     - 10.0
     - 5.6
     - 6.1
     - 4.6
   * - M5
     - 5.6
     - 5.7
     - 9.2
     - 9.8
     - 12.0
   * - M6
     - 5.1
     - 7.6
     - 0.6
     - 3.8
     - 3.4

The corridor bands carry two to ten times the M4 and M6 demand of the middle,
as the bus plan expects, and the macro pin channel and the channel between
the columns carry the M5 risers of the register-file nets. None of them
overflowed, so the adjustments were left at the platform's value.

Detailed routing did not converge in the time available. The first pass
(iteration 0) took 23.5 minutes on four threads and left 16,630 violations,
spread over every layer from M2 to M5:

.. code-block:: text

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0    114      0    213      0     28      0
    EOL                  0      0    545      0    205      0     73      0    473      0      0
    Metal Spacing       43      0    332      0    678      0    781      0    368      0      4
    Recheck              4      0   1154      0    740      0    225      0     52      0      2
    Rect Only            0      0      0      0      0      0   1533      0      0      0      0
    Short                0      1    901     44    449     10     90    388    226      2      6
    eolKeepOut           0      0   3054      0    695      0    809      0   2373      0      9

The second pass had brought them down to 10,444 at 90% of its workers when
the stage reached the flow's one-hour limit (``STAGE_TIMEOUT``), 27 minutes
into that pass. A full route needs ``STAGE_TIMEOUT`` raised. At about 25
minutes a pass, with two passes removing only a third of the markers, a clean
route needs many more passes than remained, so the full route was not rerun.
A second run limited to two passes, meant to give a database for a first
sign-off pass, was stopped by a one-hour limit at the same point, so no
routed database exists. The passes ran beside the top's flow on a shared
machine, which slowed the second run's first pass to about 30 minutes.

The stage writes its marker report only at the end and every tenth pass, so
where the markers lie is not known. The 1,533 ``Rect Only`` markers on M4 may
come from the register files' pins, which are 24 nm squares on every third M4
track, but that is not confirmed.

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
     - Run time (s)
   * - global placement
     - -31.7
     - -79.8
     - +2.6 (ideal clocks)
     - 24,252
     - 55.97%
     - 173
   * - placement and setup repair
     - +9.9
     - 0
     - +4.5 (ideal clocks)
     - 24,275
     - 56.00%
     - 67
   * - clock tree, setup and hold repair
     - +5.4
     - 0
     - +7.8
     - 26,096
     - 58.36%
     - 118
   * - global route and repair
     - +0.9
     - 0
     - +7.7
     - 26,292
     - 58.56%
     - 600

Cell counts include the 1,636 tap and end cells and exclude fill.
Utilization is the area of cells, taps and macros over the 9,918.9 um² core.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,007 sites
     - 1,108 sites
   * - outline (um)
     - 54.378 x 166.32
     - 59.832 x 166.32
   * - core (um²)
     - 9,014.8
     - 9,918.9
   * - utilization at synthesis, with scan flops
     - 58.35%
     - 53.03%
   * - utilization after placement
     - 61.58%
     - 56.00%
   * - setup WNS after placement (ps)
     - +3.6
     - +9.9
   * - setup WNS after the clock tree (ps)
     - +1.6
     - +5.4
   * - hold WNS after the clock tree (ps)
     - +8.1
     - +7.8
   * - cells after the clock tree
     - 26,287
     - 26,096
   * - global route overflow
     - not routed
     - 0

Views
-----

The views were written again from the clock-tree stage of the new outline
into ``build/anser_slice/views_next/`` (abstract 59.832 x 166.32 um and one
timing view for each corner, each in its own session and from the
constraints without ``set_driving_cell``). ``views.tcl`` now reads the
extracted parasitics when it is given the final stage, and the directory is
chosen by ``SLICE_VIEWS_DIR``. No view was written from a routed database.

Sign-off
--------

The whole run was not made, because there is no routed database. A run of
the function and logic groups alone (``--only function,logic``) gave
``SIGNOFF FAIL``. Equivalence, RTL, structure and crossings could not run
without ``final.odb``, size, design, bench, coverage and mutants passed, and
``gatesim`` failed every test on the synthesized netlist with the same
error::

    ERROR 1.500 ns: outputs not low in core reset: l2a_ready 1 l2b_ready 1 fab_valid 0 md_req_valid 0 md_rsp_ready 0

The bench checks the top's outputs 1.5 ns into the core reset. With the
slices as gates their flops start at random values, and ``l2a_ready`` and
``l2b_ready`` are high before the reset has reached them. This is a finding
for the bench or the top's RTL, not for the layout.

Not done
--------

* Detailed routing, fill, the final database, netlist, SPEF and GDS. The
  flow for them is in place (``make slice-route``, ``slice-final``,
  ``slice-gds`` and ``slice-handoff``). Fill and the GDS stream were tried
  on the global-route database only: 121,410 fillers of the three flavours
  were placed, and KLayout streamed the DEF with the register files as empty
  cells.
* The full sign-off run, and the views from a routed database.
* Antennas: ``check_antennas`` at global route found no net, because the
  kit's technology LEF states no antenna rules.
* Where the detailed-route markers lie. The next run should write a marker
  report after the first pass (``-drc_report_iter_step 1``) to see whether
  they gather at the register-file pins, the corridor pins or the strips.

Commands::

    make slice-clock THREADS=4
    make build/anser_slice/groute.odb THREADS=4
    make slice-route THREADS=4
    VIEW=slow VIEW_STAGE=clock VIEWS_DIR=build/anser_slice/views_next openroad -exit -no_init flow/anser_slice/views.tcl
    CHECK_DB=build/anser_slice/global.odb openroad -exit -no_init scripts/check_floorplan.tcl
    signoff run signoff/anser_slice.toml --only function,logic --out build/signoff/anser_slice_fl
