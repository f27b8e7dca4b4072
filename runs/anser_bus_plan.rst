Bus plan closure
================

The clean build of commit a5cf432 signed off at both levels, but its bus plan
check failed 11 of 128 checks, all on the feedthrough corridors and one top
wire. This record gives the causes, the fixes, and the build that carries
them.

Causes
------

.. code-block:: text

   FAIL  repeaters ingress feedthrough: 511 of 514 cells inside the north band (y 139.16 to 166.32 um), outside: _37165_ at x 57.75 y 138.10 (ftc_ing_data[243]), ...
   FAIL  corridor ingress credit in anser_slice, band: 55.2 um of wire on 1 of 3 nets outside y 138.16 to 166.32 um ...
   FAIL  repeaters egress feedthrough: 521 of 534 cells inside the south band (y 0.00 to 27.16 um), outside: _36884_ at x 58.08 y 28.21 (fto_egr_data[230]), ... and 10 more
   FAIL  corridor egress in anser_slice, band: 249.2 um of wire on 21 of 801 nets ... farthest 4.86 um past the band edge
   FAIL  layers ingress at u_slice1, top: ... M7 1.8 um; 0.1 north of u_slice1, 1.7 over u_slice1; worst col_ing_data\[267\] 1.8 um

The 17 cells outside their bands were already outside after the slice's
placement stage, which had moved 28 cells into their bands and legalised
again. The repeater strips along both ends of each corridor carry partial
placement blockages of 40%, meant to keep global placement thin there. The
legaliser takes them as hard blockages: the clean build's final slice held no
cell in any of the four strips. A buffer that global placement put in an east
strip was legalised to the nearest free site past the strip's end, one or two
rows outside the band.

The corridor wire followed its cells, and the global router added the rest.
Its guides for 31 corridor nets ran past the band's 1 um margin, among them
``fto_ing_credit``, whose guide left the band at the pin and ran 47.6 um along
the row below it over the compressed column. That wire had no buffer at its
outer pin: the synthesised buffer of each feedthrough wire has the same wire
length anywhere on the straight line between its pins, and global placement
put it at the center edge, beside the port buffer. The outer egress and
ingress credit wires therefore had a 34 to 66 um stub from the outer pin
(design review, row A5).

The one top wire over a slice was a 1.7 um M7 via drop onto
``u_slice1/ing_data[11]``, 8 nm inside the slice's edge.

Fixes
-----

* The slice's global placement removes the strips' blockages once it has
  placed the cells, and fixes each feedthrough wire's first and last cell at
  its pin's first free cell site in the band, in rows at least 0.5 um inside
  it. The distance counts in from the row's end at the pin, or from the first
  site past the raw column where a macro or its halo takes that end, plus the
  rows off the pin's height. The cells are then FIRM and do-not-touch, so no
  later legalisation moves them and no repair step buffers, resizes or
  removes them (``flow/anser_slice/feedthrough.tcl``). The placement stage
  fails if any feedthrough cell stands outside its band or has a supply pin
  that is not joined: ``global_connect`` skips do-not-touch cells (ODB-0383),
  so it runs before they are marked.
* The top's global route blocks M7 over each slice instance.
* The bus plan check holds each end cell within 3.0 um of its pin's first cell
  site, counted as above (the plan table's *Repeaters* column).
* The slice port budgets cover the clean build's flat timing (doc/plan.rst,
  section *Rebuilt budgets*): ``ftc_ing_*`` inputs 440 ps, ``fto_ing_*``
  outputs 305 ps, ``ing_*`` inputs 672 ps, scan inputs 720 ps (4,220 ps in
  shift).

Judged before the full build
----------------------------

The slice of commit a7ed71c, where the end cells were placed by the distance
from the pin itself, was built to its final database and checked against the
clean build's top. Every band and corridor line passed, and the end-cell rule
found 48 cells 2.0 to 3.9 um in. Global route guides of the corridor nets,
counted past the band and its 1 um margin:

.. list-table::
   :header-rows: 1

   * - Slice
     - Corridor nets with a guide past the margin
     - With an M6 guide over the compressed column
     - Feedthrough cells outside their bands (final)
   * - clean build, a5cf432
     - 31
     - 3
     - 17
   * - a7ed71c
     - 0
     - 0
     - 0

An independent review of the change (design review, rows C1 to C6) found 13
west end cells in band rows cut short by the compressed column's halo, about
20 um from their pins, which the rule then passed. The distance now counts
from the first site past the raw column in those rows, and global placement
of commit 6fc4eed puts every end cell within 2.52 um by that count.

Slice hold at the ingress port registers
----------------------------------------

The slice of commit 6fc4eed read -9.8 ps of hold after its global-route
repair, where the build of a5cf432 had read +4.9 ps. ``repair_timing`` stopped
with RSZ-0064 on 67 endpoints, all but a few the ingress port registers
``beat_data``, whose clock arrived about 50 ps after the mean clock that the
input budgets count from, and it would add no buffer there although those
paths kept 92 ps of setup slack. The ECO's threshold swaps cannot mend them,
because their drivers (``HB4xp67`` and the ``BUFx4`` port buffer) are RVT
already, the slowest flavour.

The global-route stage now puts an ``HB1xp67`` ahead of every endpoint that
the repair leaves under the 8 ps margin, where the endpoint keeps 40 ps of
setup slack, in up to three rounds (``mend_hold_endpoints`` in
``flow/lib/route.tcl``). It added 63 and then 8 cells; four output ports
(``egr_bytes[3]`` to ``[6]``, 5.3 to 6.3 ps) are left, since a port is not
buffered there.

.. code-block:: text

   round 1: 63 delay cells added, 4 endpoints left
   round 2: 8 delay cells added, 4 endpoints left
   round 3: 0 delay cells added, 4 endpoints left
   71 delay cells added for hold
   setup_wns_ps     -12.3
   hold_wns_ps      5.3

The -12.3 ps of setup are the compressed buffer's write data behind two hold
buffers that the tree stage put in; the ECO's threshold swaps took the routed
slice from -29.0 ps to +8.8 ps (12 cells), against -5.3 ps to +10.0 ps on the
build of a5cf432.

The build of commit a658bad
---------------------------

``make signoff`` ran in a fresh clone whose ``build/`` began empty at commit
6fc4eed; it was stopped once in the slice's route and resumed at commit
a658bad, every stage kept only while its inputs' content was unchanged (the
slice from global route on ran at a658bad). Slice stage times on 4 threads:

.. list-table::
   :header-rows: 1

   * - synth
     - floorplan
     - global
     - place
     - clock
     - groute
     - route
     - eco plan
     - final
   * - 28 s
     - 11 s
     - 80 s
     - 44 s
     - 77 s
     - 338 s
     - 1,327 s
     - 68 s
     - 54 s

The slice's sign-off passed every check but ``record``, whose wire length
had fallen by 3.6% (247,450 um against 256,580 um recorded, 5,130 um
allowed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of a5cf432
     - Build of a658bad
   * - setup at sign-off
     - +10.0 ps
     - +8.8 ps
   * - hold at sign-off
     - +4.3 ps
     - +2.9 ps
   * - cell area
     - 3,738.4 um2
     - 3,775.9 um2
   * - wire length
     - 256,580 um
     - 247,450 um
   * - power
     - 65.34 mW
     - 65.33 mW
   * - static IR drop, VDD and VSS
     - 0.885%, 0.881%
     - 0.885%, 0.881%

The bus plan check on this final slice, run against the top of a5cf432 (so
that only its slice lines count), passed every slice line: all 1,052
feedthrough cells in their bands, no corridor wire past the band's margin or
on M6 over the compressed column, and every end cell within 3.0 um of its
pin's first cell site (at most 1.91 um on ingress, 2.39 um on egress,
2.52 um on the egress credit). Its one failure was the old top's M7 jog.

``signoff run signoff/anser_slice.toml --record`` on this slice then passed
(28 checks) and renewed the slice's rows of runs/signoff.csv; the top's rows
there are still those of the build of a5cf432.

The bus plan self-test (``tests/busplan/run.sh``) on this slice and the top
of a5cf432 first missed 2 of its 34 expectations. The new ``reach_cell`` case
could not move a fixed cell (ODB-0359), so the case now sets it PLACED
first. The ``tracks`` case compared the whole band line with the real run's,
and that line prints the farthest corridor wire, which the case's own wire
0.5 um below the band moves from 0.00 to 0.50 um while the rule still
passes; the case now compares the line's verdict. After both, 0 of 34 were
missed.

Slew bounds of the strip inputs
-------------------------------

The slice's views state, at ``core_rst_n``, ``cfg_compress_en`` and each
``scan_in``, the slew that the slice is timed with there as the pin's
``max_transition``: the HB1xp67's slew into the pin's load. With the strips
released, those inputs' port buffers stand at their pins, so the load fell
and the bounds with it, from 25 to 42 ps to 16.4 to 22.2 ps at SS and 8.2 to
11.9 ps at FF. The top's timing-driven global placement then stopped:

.. code-block:: text

   [ERROR RSZ-0090] Max transition time from SDC is 8.200ps. Best achievable transition time is 8.343ps with a load of 0.35fF

The bound keeps the slice's setup, which is timed at SS; the slice's hold is
timed with a ``BUFx4`` at FF, where a slower slew only delays the arrival.
From commit f658f7c only the slow view carries the bounds. The top's global
placement then passed its timing-driven iterations. Whether the top's repair
meets 16.4 ps at SS is decided by its sign-off.

The top of this build
---------------------

The top started at commit f658f7c on this slice's views; its repair rounds
and closing ECO run at commit 6e58396, whose only change to them lets a
stopped run resume after its last finished round. Top stage times on 10
threads so far: floorplan 14 s, global 138 s, place 96 s, clock 479 s,
global route 962 s. The global route put the M7 blockage over the four
slices and read, against the build of a5cf432:

.. list-table::
   :header-rows: 1

   * - Global route
     - Build of a5cf432
     - This build
   * - worst setup, ``core_clk``, before repair
     - -36.0 ps
     - -47.7 ps
   * - worst setup, ``scan_en`` into the ``hclk`` flops (``set_max_delay``), before repair
     - +45.7 ps
     - -102.2 ps
   * - worst setup after repair and the full reroute
     - -74.4 ps (``col_ing_data[529]``)
     - -148.8 ps (``col_ing_data[2]``, from ``a_line_release``)
   * - ``scan_en`` path after repair
     - +32.2 ps
     - -75.7 ps
   * - worst hold after repair
     - +1.0 ps
     - +5.3 ps

The repair itself reached +0.1 ps on its own estimate; the full reroute
with layers assigned by resistance then read -148.8 ps, as earlier builds
moved by 50 to 130 ps between the repair and the reroute. The ``scan_en``
tree is a chain of 18 ``BUFx16f`` from the port to the register block's
``hclk`` flops. In the build of a5cf432 the only top wire on M7 over a
slice was the ingress bit's via drop, so the blockage is not expected to
touch these paths; this build's top was not read for it. The top's placement
differs from the earlier build's because its timing-driven global placement
reads the new slice views.

The detailed route ended in 3,256 s with no markers (26,516 after the first
pass, against 26,051 on the build of a5cf432). On the extraction the top read
-159.8 ps of setup (-107.7 ps before), and the threshold swaps took it to
-48.9 ps with 808 cells (-3.7 ps with 594 before); the hold swaps (17) left
-1.5 ps, which the repair rounds take up. Repair round 1 found 241 slew
violators and no capacitance violator on the extraction (54 and 3 before),
split their loads, and repaired setup to +10.0 ps on its own estimate.

Round 1's route ended in its first try in 2,941 s (3,788 s before). On its
extraction round 2 read -43.8 ps at ``col_ing_data[371]``, found 2 slew
violators, and repaired setup to +3.5 ps on its own estimate without
buffering; its route ended in its first try in 1,161 s. The measuring round
then read on the extraction:

.. code-block:: text

   worst slack max -27.56
   worst slack min 4.03
   misses after 2 rounds: setup -2.755817796185056e-11, hold 4.031691647199409e-12, slew or capacitance violators 0
   eco_route took 4574 s

The build of a5cf432 measured +5.8 ps there. The rounds' figure includes
their own 360 ps of setup at the slices' reset pins. The closing ECO's flat
timing on this route, func at SS, read:

.. code-block:: text

   worst setup     -5.3 ps  l2b_valid -> u_dispatcher.g_column[1].u_data_gate.u_icg/ENA
   worst hold       1.2 ps  scan_in[63] -> u_order_queue.entry_q[551]$_DFF_P_/SI
   top endpoints under 2 ps of hold slack: 1 (hold_pins.tsv)

The closing ECO's flat timing read hold -2.7 ps in func at FF
(``l2a_data[15]`` into ``u_l2a_ingress.held_q[15]``) and -4.6 ps in shift at
FF (``scan_in[63]`` into the order queue), listed 44 top pins under 2 ps,
and put 34 delay cells ahead of them (6 on the release build); its route
was running when this record was written.

The closing ECO's route ended in its first try with no markers (the stage
took 2,178 s), and the final database and GDS were written. The bus plan
check on this build's final top and slice passed all 132 checks:

.. code-block:: text

   PASS  layers ingress at u_slice1, top: 609 nets, 19348 um of wire, 19 um of pin access, 0.0 um off M2 to M7 in the column and channels
   bus plan: 132 checks, 0 failed, report in /var/cache/anser-exp/bp_final/bus_plan.rpt

The top's final stage read setup -49.6 ps and hold +4.0 ps on its own
estimate. The top's sign-off had just started when this record was written.

The pictures of this build's levels are ``runs/anser_slice_route_a658bad.png``
(made by ``flow/anser_slice/picture.tcl`` with ``PICTURE_STAGE=final``, as
``make slice-picture`` does) and ``runs/anser_top_route_6e58396.png`` (made
by ``flow/anser_top/image.tcl`` with the settings of ``make
top-route-picture``), each from its final database; the release build's
pictures keep their names.

Top setup on this build
-----------------------

The top's sign-off of the closing ECO of 6e58396 (``make signoff``, resumed)
passed every check but ``slack`` and ``record``:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.006097 ns (at least 0), l2b_valid to u_dispatcher.g_column[1].u_data_gate.u_icg/ENA; 2 of 25371 endpoints miss, by 0.007363 ns in all
   FAIL  record       18 of 19 items passed
           fail setup_slack_ns: -0.006097, recorded as 0.014584 (within 0.02)

Every endpoint under 0 ps on the flow's own extraction of that route (slow
corner, the slices' views) started at ``l2b_valid`` or ``md_req_ready``: the
enable of the dispatcher's column 1 data gate (-27.6 ps), 37 of the column
ingress registers (-19.0 ps down to 0 ps, all but one behind the column 0
and 1 gates),
the column 0 gate (-4.9 ps) and one metadata set gate (-2.5 ps). The input
budgets count from the registers' mean clock arrival (416.8 ps), while the
column 1 gate is clocked at 246.0 ps and its registers at 368.5 ps. The
enable path is ``l2b_valid``, five gates of the select logic, a
``BUFx6f`` with ten loads whose wire to the next buffer took 57.6 ps at a
176.9 ps slew, a ``BUFx12f`` and an ``OR4x1``. Its cells were SLVT already.
Sign-off read the same path 21.5 ps better than the flow's extraction, most
of it on that wire and the buffer it feeds (90.8 ps against 100.6 ps).

The repair rounds had judged their last moves on placement estimates of the
nets they touched: round 2 reached +3.5 ps on its estimate and -27.6 ps once
routed and extracted.

Two fixes were tried on the routed database with its extraction loaded, in a
scratch session (``ECO_FIX_STEP=plan`` on a copy):

* Clocking the failing gates later by a ``BUFx12f`` ahead of each clock pin,
  as the clock stage does on placement estimates. One buffer took hold at
  the fast corner into the gated registers or the enable to -0.6 ps
  (column 0), -4.9 ps (column 1) and -0.4 ps (metadata set 82), so each was
  taken back. The gated registers' hold paths from the L2 ports leave no
  room for later clocks.
* Sizing the cells of the failing paths, each size chosen by timing the
  design with the routed parasitics kept: a cell takes the master of the
  same function, at any drive and in any allowed flavour, that gains 0.5 ps
  of worst slack or 1 ps of total negative slack with the worst kept, and
  that leaves fast-corner hold above 4 ps or no worse. The plan took the
  flow's worst setup from -27.6 ps to -9.0 ps and its total from -255.9 ps
  to -9.6 ps with 22 cells in two passes (``input9270`` and
  ``place5480`` to ``BUFx12f``, ``_40949_`` to ``NAND2x2``, ``_40950_`` to
  ``INVx5``, ``_57563_`` to ``AND3x2``, ``place5479`` to ``BUFx2`` LVT,
  two ``BUFx6f`` to ``BUFx5``, and twelve ``AO222x2`` and one ``AO21x1`` from
  RVT to LVT).

The second went into the closing ECO (commit 32565ef): its plan step sizes
last, after the splits and delay cells, since ``insert_buffer`` stops with
EST-0104 once a cell's master has changed in the session. Buffer insertion
is not yet possible at that point, so the step changes no topology.

``make signoff`` then reran the closing ECO, final stage and GDS (the stage
keys of every earlier stage held):

.. code-block:: text

   flat hold pins: 44
   22 cells sized, 56 cells added or changed
   eco_route round fix took 1877 s in try 1
   eco_route_fix: setup -1.4686696303556346e-11, hold 3.912398183203436e-12, slew or capacitance violators 0
   eco_fix took 3353 s

The routed result read 5.7 ps worse than the plan on the flow's extraction
(-14.7 ps against -9.0 ps); the final stage's own estimate read -36.7 ps. The
top's sign-off passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 283 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=8842.1 wire_length_um=6.4161e+05 power_mw=305.62 period_ns=1 setup_slack_ns=0.008997 hold_slack_ns=0.004618 ...
   SIGNOFF PASS anser_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The whole of ``make signoff`` passed (``build/signoff/summary.txt``):

.. code-block:: text

   anser_slice: SIGNOFF PASS, 28 checks passed
     setup_slack_ns=0.008759 hold_slack_ns=0.002891 power_mw=65.3312 die_area_um2=9951.26 cell_area_um2=3775.88 utilisation_pct=59.3157 placed_cells=27661 wire_length_um=247450 ir_drop_pct=0.884857
   anser_top: SIGNOFF PASS, 29 checks passed
     setup_slack_ns=0.008997 hold_slack_ns=0.004618 power_mw=305.619 die_area_um2=69788.6 cell_area_um2=8842.1 utilisation_pct=76.5833 placed_cells=52233 wire_length_um=641611 ir_drop_pct=1.39286
   slice          PASS  1 s
   signoff-slice  PASS  2 s
   scan-slice     PASS  4 s
   measure-slice  PASS  70 s
   top            PASS  3477 s
   signoff-top    PASS  1342 s
   bus-plan       PASS  9 s
   measure-top    PASS  188 s
   scan-top       PASS  304 s
   flat-timing    PASS  486 s
   make signoff: PASS

The slice's step times are those of the resumed run; its stages had been
built earlier in the same folder (route 1,327 s, groute 338 s, the rest
under 90 s each). The top's stages, from their time files: synthesis 78 s,
floorplan 14 s, global placement 289 s, placement 96 s, clock 479 s, global
route 962 s, detailed route 3,256 s, threshold swaps 72 s, repair rounds
4,574 s, closing ECO 3,353 s, final 108 s, GDS 15 s.

Flat timing (``make flat-timing`` on the netlists and parasitics of the
top's sign-off run), worst slack:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +8.8 ps (inside ``u_slice1``, packer to compressed buffer)
     - +10.2 ps
   * - func, FF
     - not timed
     - +3.2 ps (``fab_ready`` into ``fab_valid``)
   * - shift, SS
     - +968.6 ps
     - +5.0 ps
   * - shift, FF
     - not timed
     - +4.6 ps

The core reset's release reaches the slices' registers with 76.9 to 94.0 ps
to spare. The slice port budgets rebuilt from flat timing cover the earlier
overuse (``ftc_ing`` 399 ps of 440, scan inputs 703 ps of 720 in func and
4,196 ps of 4,220 in shift), and every joined bus leaves room for both
slices. Two budgets are used beyond their figure while flat timing meets:
``cfg`` inputs 521 ps against 500 ps at ``u_slice0`` in both modes, and
``ftc_ing_credit`` outputs 152 ps against 140 ps in shift (115 ps in func).
Both stand in signoff/pending.

The own measures: top channels 5.016 um between slices, SLVT 1,355 of 52,233
cells (2.59%), static drop 1.135% VDD and 1.394% VSS; slice SLVT 0 of 27,661,
drop 0.885% VDD and 0.882% VSS. Scan shift passed at both levels (slice 10
chains of 402; top 72 chains of 57 to 402, 27,848 scan flops). The bus plan
check passed all 132 checks on the final databases, and its self-test
missed 0 of 34 expectations on them.

On this build the global route's estimate of the worst path (-148.8 ps after
the full reroute) lies 11.0 ps from the detailed route's extraction
(-159.8 ps), inside the goal of about 20 ps; on the build of a5cf432 it was
33.3 ps. The repair rounds' estimate of the nets that they touch remains
about 31 ps optimistic (round 2 above), which the closing ECO's sizing on
the extraction now takes up.

Hand-off views
--------------

``make handoff`` ran on this build's databases in the clone (commit c2887bb,
whose flow files equal 32565ef's), one corner a session for each timing
view, and ended with exit status 0:

.. code-block:: text

   build/anser_slice/handoff: anser_slice.gds 46,570,748 B, anser_slice.lef, anser_slice.v,
     anser_slice.spef, anser_slice.sdc, anser_slice_shift.sdc,
     anser_slice_slow.lib, anser_slice_typical.lib, anser_slice_fast.lib
   build/anser_top/handoff: anser_top.gds 180,861,878 B (slices merged), anser_top.lef, anser_top.v,
     anser_top.spef, anser_top.sdc, anser_top_shift.sdc,
     anser_top_slow.lib, anser_top_typical.lib, anser_top_fast.lib
   views_slow 72 s, views_typical 86 s, views_fast 85 s at the top

Build of the budget moves
-------------------------

``make signoff`` of commit 71bab99 started in a fresh clone whose ``build/``
began empty, and was restarted at commit 4b815e6 after the shift constraints'
comment moved (the slice restarted at global placement). The slice came out
byte-identical to the build of 32565ef (``final.odb`` and all four views
compare equal), since its configuration paths keep 234.6 ps and the shift
credit output has its 10 ns period. Its sign-off on the moved budgets passed
with the same figures, and so did its scan and measure steps:

.. code-block:: text

   slice         PASS  1700 s
   SIGNOFF PASS anser_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=3775.9 wire_length_um=2.4745e+05 power_mw=65.331 period_ns=1 setup_slack_ns=0.008759 hold_slack_ns=0.002891 ...
   scan-slice    PASS  43 s
   measure-slice PASS  54 s

The top's stage keys through global placement equal those of the build of
32565ef, and its global route read the same -148.8 ps and +5.3 ps. The
repair rounds and the closing ECO have new keys (their scripts changed), so
they run again. The top's detailed route ended in 2,720 s, and its
extraction read the same -159.8 ps before and -48.9 ps after the threshold
swaps (808 cells). Its first repair round was routing when the run was
stopped at the end of a session. It resumed at commit a15cdd2, and was
stopped again in its closing ECO once the credit budget moved (section
*Credit budget read again*), since a new slice extraction changes that
stage's key. It resumed at commit f659b81, which carries the budgets of
the table in both modes, and ended in PASS:

.. code-block:: text

   slice          PASS  1569 s      (global placement on, for the new constraints)
   signoff-slice  PASS  265 s
   scan-slice     PASS  43 s
   measure-slice  PASS  59 s
   top            PASS  3289 s      (closing ECO, final, GDS)
   signoff-top    PASS  1211 s
   bus-plan       PASS  11 s
   measure-top    PASS  186 s
   scan-top       PASS  307 s
   flat-timing    PASS  634 s
   anser_slice: SIGNOFF PASS, 28 checks passed
     setup_slack_ns=0.008759 hold_slack_ns=0.002891 power_mw=65.3312 cell_area_um2=3775.88 wire_length_um=247450 ir_drop_pct=0.884857
   anser_top: SIGNOFF PASS, 29 checks passed
     setup_slack_ns=0.008997 hold_slack_ns=0.004618 power_mw=305.619 cell_area_um2=8842.1 wire_length_um=641611 ir_drop_pct=1.39286
   make signoff: PASS

The slice's netlist, views and extraction are those of the build of
32565ef, apart from the date in the parasitics' header, and so are its
sign-off figures. The top's repair rounds took 3,978 s and left -27.6 ps of
setup on the flow's extraction; the closing ECO took 3,165 s and left
-14.7 ps there, with the top's final netlist equal to that of 32565ef and the
same sign-off figures. Flat timing meets as before (func setup +8.8 ps, hold
+10.2 ps and +3.2 ps; shift hold +5.0 ps and +4.6 ps), and every port group
now stays within its budget in both modes:

.. code-block:: text

   cfg             in   0.540    0.521    u_slice0
   ing_credit      out  0.650    0.294    u_slice0
   ftc_ing_credit  out  0.170    0.152    u_slice1
   every timed group stays within its budget
   every joined bus leaves room for both slices

The port budget row is closed with this build, and signoff/pending is empty.

Credit budget read again
------------------------

The ``ftc_ing_credit`` output read 36 ps longer in ``shift`` than in
``func`` (design review, row D6). The two modes time the same path, from
``u_slice0/ing_credit`` through ``u_slice1``'s feedthrough to
``u_dispatcher.credit_in_q[0]``, with the same arrival and required time
apart from the period. The pin table took each output's required time from
the pin, which kept a credit that belongs to another path into the same
flop. The core reset's second stage reaches that flop through an AND gate
with ``!test_mode``, so it is timed in ``func`` only, and it shares the
column's clock tree with the flop down to
``clkbuf_0_clkbuf_core_clk_port_clk_regs``:

.. code-block:: text

   credit path    clock reconvergence pessimism   0.0   slack 383.8 ps
   reset path     clock reconvergence pessimism  36.3   slack 279.4 ps
   pin table      u_slice1/ftc_ing_credit slack_max 420.04 (CRPR on), 383.78 (CRPR off)

``scripts/flat_timing.tcl`` now builds the pin table with clock
reconvergence pessimism removal off. It was run again with ``make
flat-timing``'s commands on the sign-off netlists and parasitics of the
build of 32565ef (2 threads). Worst paths and verdicts are unchanged (func
setup +8.8 ps, hold +10.2 ps and +3.2 ps), and so is every arrival. The
moved figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Pin table with the credit
     - Without it
   * - ``ftc_ing_credit`` outside, ``func``, ``u_slice1``
     - 115.5 ps
     - 151.7 ps
   * - ``ing_credit`` outside, ``func``, ``u_slice0``
     - 257.4 ps
     - 293.6 ps
   * - ``egr_valid`` early, fast corner, ``u_slice1``
     - slack 127.0 ps
     - slack 96.3 ps

With the budgets of commit 71bab99 the port budget script then reports
``flat timing uses more than the budget: ftc_ing_credit late 0.152 ns over
0.140 ns`` in ``func``, where the old table passed it. With 170 ps in both
modes every timed group stays within its budget and the joined buses hold
(func ``ing_credit`` to ``fto_ing_credit``: 990 ps of budget, 970.8 ps
needed).

Release 1.0
-----------

Release 1.0 is commit 2f64077, which empties signoff/pending. ``make
signoff`` of that commit in the same clone kept every stage and ran both
sign-offs and the own checks again, since the pending list is an input of
the sign-off runs:

.. code-block:: text

   signoff-slice  PASS  891 s
   signoff-top    PASS  1916 s
   flat-timing    PASS  875 s
   bus-plan, scan-slice, scan-top, measure-slice, measure-top  PASS
   make signoff: PASS

``signoff run --release`` then ran at the slice and then at the top, each
with its own ``--out``, from a checkout of 2f64077 whose ``build/`` is the
clone's, beside the locked limits:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   SIGNOFF PASS anser_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS anser_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of the build of 32565ef to the last digit that
sign-off prints (slice setup +8.759 ps, hold +2.891 ps, 65.33 mW; top setup
+8.997 ps, hold +4.618 ps, 305.62 mW), so runs/signoff.csv was not recorded
again. ``make handoff`` built both hand-off folders from these databases
(101 MB for the slice and 329 MB for the top), and ``make
top-route-picture`` and the slice's picture came out byte-identical to the
committed ones. ``make ci`` passed (exit status 0) in a clean clone of
2f64077 with an empty HOME, and the bus plan self-test
(``tests/busplan/run.sh``) on the release build's final databases missed
none of its 34 expectations.

What was run and what was not
-----------------------------

Run on the release build: ``make signoff`` in a fresh clone whose
``build/`` began empty at commit 71bab99, resumed at commits 4b815e6,
a15cdd2, f659b81 and 2f64077 (PASS); ``signoff run --release`` at both
levels (PASS); ``make handoff``; ``make ci`` on 2f64077 and on f95335e
(exit status 0 each); the bus plan self-test on its final databases (0 of
34 expectations missed). Not run on it: a sign-off with ``--record``.

Run on the build of 32565ef: the whole of ``make signoff`` in a fresh clone whose
``build/`` began empty at commit 6fc4eed, resumed at later commits with every stage kept only
while its inputs' content was unchanged, so its databases are those of
commit 32565ef: both levels to GDS, full sign-off of each (PASS), flat
timing, scan shift at both levels, the own measures and the bus plan check
(all PASS); the bus plan self-test on the final databases; the top's
sign-off with ``--record`` from a checkout beside the clone, sharing its
build folder, which wrote the top's rows of runs/signoff.csv (SIGNOFF PASS,
29 checks); ``make handoff``. Before that, the top's sign-off of 6e58396
(FAIL: slack and record, above). No ``--release`` run was made on this
build, because the port budget row stays open. ``make ci`` passed (exit status 0) in a clean clone of
commit 73da26a with an empty HOME, after the floorplan check was changed to
count the repeater strips on the floorplan database: on commit 926e136 it
had failed with 0 of 4 strips on the placed slice, which no longer holds
them.
