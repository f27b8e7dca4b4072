Slice port budgets rebuilt
==========================

Flat timing of the repaired top (runs/anser_top_repair.rst) showed the top
using more than the plan's budgets outside several slice ports, while the
slice's constraints still carried the plan's figures. This pass writes the
budgets measured there into the slice's constraints and sign-off
configuration, rebuilds the slice on them, and rebuilds the top on the new
slice. Both levels run on the flow of this record's commits, the slice on 4
threads (12 for its detailed route) and the top on 10.

First rebuild and its review
----------------------------

The first rebuild (commit 01d3f9b) gave each port group its flat figure plus
20 ps, rounded up to 10 ps. Timed on the slice database of the first full
pass, it left +1.9 ps on the core reset at SS and missed hold by 3.6 ps at FF
on the egress feedthrough. An independent review of the change then worked
the four buses that cross two slices and found that the budgets overlapped:
on an outer bus the outside of one slice's port holds the other slice's
inside time as built, so each end was given the other's spare time. The
outer egress summed to 1,172.7 ps against 970 ps, and the ingress credit to
1,437.6 ps. The review's eight rows are B1 to B8 of doc/design_review.rst.

The slice build that had started on those budgets was stopped in its
detailed route, and the budgets were split per bus (commit 31b5e4d, derived
in doc/plan.rst, *Rebuilt budgets*). ``scripts/port_budgets.py`` now checks
each joined bus. On the stored flat timing of the first full pass it passes
for the split budgets and fails for those of commit 01d3f9b:

.. code-block:: text

   joined egr to fto_egr: 640 + 360 ps of budget, 991.9 ps needed (21.9 ps of channel)
   joined ing_credit to fto_ing_credit: 650 + 340 ps of budget, 976.8 ps needed (6.8 ps of channel)
   joined fto_ing to ing: 310 + 670 ps of budget, 976.4 ps needed (6.4 ps of channel)
   joined fto_egr_credit to egr_credit: 310 + 670 ps of budget, 970.6 ps needed (0.6 ps of channel)
   every joined bus leaves room for both slices

   port budgets: ERROR: joined budgets overlap: egr to fto_egr short by 201.9 ps;
   ing_credit to fto_ing_credit short by 466.8 ps; fto_ing to ing short by 56.4 ps;
   fto_egr_credit to egr_credit short by 310.6 ps

Timed on the old slice database, the split budgets left +9.95 ps of setup at
SS and +3.9 ps of hold at FF, the same as the plan's.

Slice on the split budgets
--------------------------

The first slice built on the split budgets passed timing (setup +6.9 ps,
hold +4.9 ps) but failed sign-off's port skew, 26 of 27 checks:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/SS/core_clk: 0.057113 ns (at most 0.05),
         beat_index[0]$_SDFFE_PN0P_/CLK at 0.3051, mean 0.248; 3 of 669 port registers over

The tree builder had left a leftover leaf of four registers 91 um across,
driven by one BUFx8 (``clkbuf_leaf_70_core_clk_regs``, 78.6 ps at SS). The
old slice had such leaves too (53 to 75 um), but not on port registers. The
clock stage now hangs every sink of a leaf wider than 40 um on the nearest
leaf driver of the same tree, and removes the leaves left empty (commit
cd78119). On the rebuilt tree this moved 18 sinks and removed 2
leaves. The latest registers stayed the same ones (``beat_index``,
``beat_slot``, ``u_packer.read_q[0]``), 47 ps after the mean on global-route
parasitics against 38 ps on the old slice, so the margin is thin.

The slice rebuilt with that stage passes its full sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's budgets (commit 708dccb)
     - Split budgets
   * - Sign-off
     - PASS, 27 checks
     - PASS, 27 checks
   * - Setup, worst mode and corner
     - +9.9 ps
     - +8.4 ps
   * - Hold, worst mode and corner
     - +3.9 ps
     - +4.5 ps
   * - Port skew
     - 36.3 ps
     - 41.4 ps
   * - Cell area
     - 3,720.4 um²
     - 3,700.1 um²
   * - Power
     - 65.381 mW
     - 65.343 mW
   * - Utilization after placement (``make measure-slice``)
     - 55.79%
     - 55.87%
   * - Static drop, VDD and VSS (``make measure-slice``)
     - 0.885% and 0.881%
     - 0.886% and 0.882%

The SLVT share stays at 0 of 26,228 logic cells, and ``make scan-slice``
shifts all 10 chains of 402 flops.

Top on the new slice
--------------------

The top was rebuilt from its floorplan on the new slice's views, with the
stages of the first full pass and the repair-round changes of this pass
(the last round measured, a pin that stops the route twice ends the stage,
the round counts in the stage's key). Its own figures, at the slow corner
for setup and the fast corner for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - global route
     - -72.8 (TNS -8,297.7)
     - +5.1
     - no overflow
   * - detailed route
     - -118.3 extracted
     - not read
     - 0 markers, 3,597 s
   * - threshold swaps, four rounds
     - -11.7 (TNS -59.1)
     - +2.55
     - 776 cells to a faster flavour, 5 hold swaps
   * - repair round 1, start and end
     - -54.9, then +10.1 on estimates
     - +2.55, then +4.0
     - route in 2 tries (``u_slice1/ing_data[11]`` stopped the first), 1,346 s
   * - repair round 2, start
     - -30.5
     - +4.0
     - five scan-enable pins over the slew limit by 1.6 to 4.2 ps

The threshold swaps read -11.7 ps on their own timing, and round 1 read
-54.9 ps on the same routed parasitics. Round 1 also times each slice's core
reset with 360 ps of setup from the slice's clock pin, which the swaps do
not; whether that is the difference was not examined. Round 2 stopped in its
setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place5023/Y'
   and net 'net5023' at grid (232275, 158745): found route to 1 pins, expected 2
   Error: eco_repair.tcl, 194 RSZ-0074

The repair tried to buffer a net again from its global route, which the
incremental global router held for only one of its two pins after round 1's
detailed route. The stop left no final top, so the top's sign-off, its scan
shift, its own measures and flat timing did not run on the new slice, and the
joined-bus check of ``make flat-timing`` has not run on new flat timing.

Second round without buffering
------------------------------

Catching the error and repairing again without buffering got past it, but
the incremental global route then ended congested (GRT-0116), so the
rounds after the first now repair setup without buffering from the start
(commit 5f54e94). ``make top-gds`` on that commit repeated round 1 (-54.9 ps
to +10.1 ps on estimates, its route again stopped once on
``u_slice1/ing_data[11]``, 1,743 s for the second try), and round 2 took
setup from -30.5 ps to +10.0 ps on its estimates with hold at +4.0 ps. One
pin stayed over the slew limit after the round's repair,
``load_slew791/A`` at 324.2 ps against 320 ps, so round 2 does not end the
rounds. Round 2's route stopped once more on ``u_slice1/ing_data[11]`` and
routed in its second try (1,319 s). Round 3 read the extracted route:

.. code-block:: text

   worst slack max 2.43
   worst slack min 4.01
   load_slew791/A                        320.00  324.21   -4.21 (VIOLATED)
   col_ing_data[218]$_DFF_P_/SE          320.00  323.43   -3.43 (VIOLATED)
   col_ing_data[224]$_DFF_P_/SE          320.00  323.22   -3.22 (VIOLATED)
   col_ing_data[480]$_DFF_P_/SE          320.00  322.30   -2.30 (VIOLATED)
   col_ing_data[477]$_DFF_P_/SE          320.00  321.60   -1.60 (VIOLATED)

Setup and hold are met on the flow's own timing, and five pins on the
column's scan-enable net remain up to 4.2 ps over the slew limit, which
neither round's ``repair_design`` mended. Round 3's route was running when
this record was written; the measuring round, the final stage, GDS, sign-off
and flat timing of the rebuilt top had not run.

Open
----

- The rounds from the second on repair setup without buffering to avoid
  RSZ-0074. Whether the top closes that way is not known: its run had not
  reached the final stage.
- After round 2's route, ``load_slew791/A`` and four ``col_ing_data`` scan
  enable pins stay 1.6 to 4.2 ps over the slew limit, which ``repair_design``
  does not mend. A buffer split of that scan-enable net, as the rounds do for
  capacitance, is the likely fix; it was not tried.
- Round 1 left -30.5 ps after its detailed route, where the first full
  pass read -8.5 ps before its rounds. The worst paths were not read. The
  core reset's 360 ps of setup at the slice pins was derived on the old
  slice and was not measured again on the new one, whose budget gives the
  reset 560 ps inside.
- The port skew margin of the slice is 8.6 ps, and the late registers are
  the same ones as before the leaf change.
