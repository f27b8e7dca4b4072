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
