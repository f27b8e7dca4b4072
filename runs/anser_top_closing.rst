Top closed on the new slice
===========================

This record follows runs/anser_slice_budgets.rst, where the top rebuilt on
the slice of commit cd78119 stood after its second repair round's route at
setup +2.4 ps and hold +4.0 ps on the flow's own timing, with five
scan-enable pins in the column up to 4.2 ps over the 320 ps slew limit. The
top runs on 10 threads throughout.

Third repair round
------------------

The third round of the build of commit 5f54e94 resized five cells for
setup margin and then stopped in its incremental global route:

.. code-block:: text

   5 cells added or changed
   0 unchanged cells moved; dropped the wires of 0 of 16 touched nets
   [ERROR GRT-0116] Global routing finished with congestion.
   Error: eco_repair.tcl, 264 GRT-0116

Its repair had left the five slew pins as they were, as the two rounds
before it had: ``repair_design`` judges the nets it touches on placement
estimates, which read the routed scan-enable wire faster than extraction.

Closing ECO stage
-----------------

The repair rounds now stop at two (``TOP_REPAIR_ROUNDS``), followed by the
measuring round, and a new stage, ``make top-eco-fix``
(``flow/anser_top/eco_fix.tcl``), closes the last electrical misses on the
routed database. It extracts the repaired route, lists the slew and
capacitance violators, and splits the loads of each violating driver: the
loads farther than half its farthest load move to a buffer, placed at
their centre for a slew miss and beside the driver for a capacitance miss.
Only the new buffers are legalised, every other cell locked; the split nets
are routed again globally and in detail with the rounds' retry past pins
without an access point, and the result is extracted and measured.

The stage's eco_route input is round 2's route of the 5f54e94 build. The
stage's scripts did not change, and with two rounds the stage runs the same
two rounds and then the measuring round; that round was run alone and the
stage's key written for two rounds, without running rounds 1 and 2 again.
Runs repeat exactly at a pinned thread count, but no rebuild of the rounds
has confirmed this one.

First closing run
-----------------

The first run (commit 174416a) split one driver, the scan-enable wire buffer ``wire17405``
(16 of its 25 loads, reaching 72.4 um, to a BUFx6f at (227.1, 148.3) um),
and its route ended at zero markers in its second try (1,031 s; the first
stopped on ``u_slice1/ing_data[11]`` as in every round). It measured setup
+2.43 ps, hold +4.01 ps and no violator. The top's sign-off on that final
database then failed one check, 28 passed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail capacitance/func/SS: 1 pins over; worst _55563_/Y 23.58 fF (at most 23.04)
         fail capacitance/func/FF: 1 pins over; worst _55563_/Y 24 fF (at most 23.04)
   SIGNOFF FAIL anser_top (not signed off): 28 passed; failed: electrical

Its figures: setup +10.2 ps, hold +4.0 ps, power 305.04 mW, cell area
8,717.7 um². The flow had read the same net, 21.66 fF of wire and 1.52 to
1.93 fF of pins, but its listing of violators showed nothing. On the
repaired route (``eco_route.odb``, read with its extracted parasitics) the
``-violators`` form of ``report_check_types`` lists no capacitance
violator, alone or with the slew check, while the worst-pins form
(``-max_count``) shows ``_55563_/Y`` at 24.00 fF against 23.04 fF. The same
``-violators`` form did list ``_55300_/Y`` in round 1 of the build of
commit 4339072, so it misses some violators rather than all; the cause was
not found. The repair rounds use that form for their capacitance split and
their clean test, so both can miss a capacitance violator. The closing
stage now parses the worst 1,000 pins of each check, and stops if a list
is full.

Second closing run
------------------

The second run split two drivers:

.. code-block:: text

   5 slew violators
   1 capacitance violators
   wire17405/Y: 16 of 25 loads, reaching 72.4 um, moved to eco_fix_117452 at (227.1, 148.3)
   _55563_/Y: 2 of 4 loads, reaching 43.5 um, moved to eco_fix_217453 at (186.1, 167.2)
   2 cells added
   dropped the wires of 2 split nets

Its detailed route stopped three times on a pin without an access point,
``u_slice1/ing_data[11]`` and then two scan inputs of the order queue,
``u_order_queue.entry_q[623]`` and ``entry_q[709]``, at (188.1, 145.0) um,
away from both new buffers; each stop came in a later iteration, 13 to 15
minutes into the try, when the router tore up the pin's net. The fourth
try, with the three nets' wires dropped, ended at zero markers (1,043 s),
and the stage took 3,544 s in all. It measured:

.. code-block:: text

   eco_route_fix: setup 2.4388269181940814e-12, hold 4.010319853975375e-12, slew or capacitance violators 0

The final stage read setup +2.4 ps and hold +4.0 ps.

Sign-off of the closed top
--------------------------

The top's full sign-off on the final database of commit 33150dd's build
passes all 29 checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS anser_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top on the old slice (commit 4339072)
     - Top on the new slice (commit 33150dd)
   * - Sign-off
     - PASS, 29 checks
     - PASS, 29 checks
   * - Setup, worst mode and corner
     - +2.1 ps
     - +10.2 ps
   * - Hold, worst mode and corner
     - +4.0 ps
     - +4.0 ps
   * - Power
     - 305.42 mW
     - 305.04 mW
   * - Cell area
     - 8,746.1 um²
     - 8,717.9 um²
   * - Wire length
     - 640,827 um
     - 639,110 um
   * - Static drop in sign-off, VSS
     - 1.394%
     - 1.393%

The flow's own timing of the final stage reads setup +2.4 ps and hold
+4.0 ps, with 1,226 SLVT cells. On the same build:

- ``make measure-top``: channels pass (5.016 um between slices, 1.194 um and
  0.540 um from the inner slices to the top's logic), SLVT 1,226 of 51,140
  logic cells (2.40%), static drop 1.135% VDD and 1.395% VSS against 2%.
- ``make scan-top``: all 72 chains (57 to 402 flops, 27,848 scan flops)
  shift through their length on the final netlists.

Flat timing
-----------

``make flat-timing`` on the netlists and parasitics of that sign-off run
met setup in both modes (func +9.2 ps at SS) and missed hold on one scan
input of the top:

.. code-block:: text

   func at slow    worst hold -14.1 ps  scan_in[58] -> u_md_cache.g_set[124].plru_set_q[0]$_DFF_P_/SI
   func at fast    worst hold  -1.2 ps  (same path)
   shift at slow   worst hold -15.8 ps  (same path)
   shift at fast   worst hold  +3.3 ps  (same path)

The input delay of the top's scan ports counts from a register in a slice,
clocked 334 ps after the port at SS, which the top's own constraints do not
see. Listing every violating endpoint (the same script with all paths up to
zero slack, run by hand) gave four pins, all scan inputs of the top's own
chains fed straight from a scan port: ``plru_set_q[0]`` -15.8 ps,
``col_ing_data[438]`` -3.9 ps, ``u_md_cache.dirty_q[257]`` -1.5 ps and
``u_order_queue.entry_q[772]`` -0.2 ps, each worst in shift at SS, with 293
ps or more of setup. The port budgets, rebuilt from this run, stay within
the slice's in both modes, and every joined bus leaves room for both slices:

.. code-block:: text

   joined egr to fto_egr: 640 + 360 ps of budget, 992.2 ps needed (22.2 ps of channel)
   joined ing_credit to fto_ing_credit: 650 + 340 ps of budget, 975.7 ps needed (5.7 ps of channel)
   joined fto_ing to ing: 310 + 670 ps of budget, 977.3 ps needed (7.3 ps of channel)
   joined fto_egr_credit to egr_credit: 310 + 670 ps of budget, 970.6 ps needed (0.6 ps of channel)

The core reset's release is the worst path into ``u_slice1`` (+64.8 ps at
SS) and ``u_slice2`` (+47.6 ps); into ``u_slice0`` and ``u_slice3`` it keeps
more than their worst paths, scan inputs at +34.2 and +21.7 ps. The repair
rounds' 360 ps of setup at the slice reset pins, derived on the old slice,
thus leaves the release met on the new one; it was not derived again.

Delay cells for the flat hold pins
----------------------------------

The closing ECO now puts an HB1xp67 delay cell ahead of each of the four
pins (commit 357fdf4), and drops up front the wires of the three nets whose
pins stopped its route before. Its run on that commit added six cells,
routed in its first try (1,092 s; 1,298 s for the stage) and measured:

.. code-block:: text

   eco_route_fix: setup 2.4403812304285566e-12, hold 3.9755698733046074e-12, slew or capacitance violators 0

The top's sign-off on that build passes all 29 checks again, and flat
timing now meets setup and hold in both modes at both corners:

.. code-block:: text

   SIGNOFF PASS anser_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=8718.1 wire_length_um=6.3912e+05 power_mw=305.04
            setup_slack_ns=0.010439 hold_slack_ns=0.003976 ...

   func at slow    worst setup  9.2 ps, worst hold 9.1 ps  scan_in[62] -> order_addr[2]$_DFF_P_/SI
   func at fast    worst hold   3.1 ps  l2a_data[240] -> u_l2a_ingress.held_q[240]$_DFF_P_/D
   shift at slow   worst hold   7.0 ps  scan_in[62] -> order_addr[2]$_DFF_P_/SI
   shift at fast   worst hold   4.0 ps  u_collector.entry_data_q[2288]$_DFF_P_/QN -> u_collector.entry_data_q[3059]$_DFF_P_/SI

The port budgets rebuilt from it stay within the slice's in both modes and
every joined bus leaves room for both slices (the same figures as above,
to 0.1 ps). The worst path into each slice keeps +22.0 ps or more at SS
(``u_slice3``, a scan input); the core reset's release is the worst into
``u_slice1`` (+64.8 ps) and ``u_slice2`` (+47.6 ps). ``make measure-top``
passes (SLVT 1,226 of 51,144 logic cells, 2.40%; static drop 1.135% VDD
and 1.395% VSS, and 1.393% in sign-off) and ``make scan-top`` shifts all 72
chains. The picture in the README is this final top.

After comment-only edits to the closing ECO's script (commit
37cc49c), ``make top-gds`` ran the stage, the final stage and GDS again from
the same repaired route: the route took its first try again (1,090 s), the
measure read the same figures, and the final DEF and netlist came out
byte for byte the same as those signed off.

Open
----

- The result of the repair rounds in use was not rebuilt with two rounds;
  see *Closing ECO stage*.
- The repair rounds list violators with the ``-violators`` form, which
  missed a capacitance violator here, and judge slew on extraction while
  repairing it on placement estimates; the closing ECO catches both.
- The flat hold pins are a fixed list in the closing ECO, taken from one
  flat timing run; a rebuild that moves the top's scan inputs needs the
  list taken again from flat timing.
- The closing ECO's legalisation and route retries repeat code of the
  repair rounds, kept apart here so that the rounds' key did not change.
