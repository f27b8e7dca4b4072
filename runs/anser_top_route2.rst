Top route, second pass
======================

The second pass rebuilt the top from synthesis on the grid of commit e1b0fdb,
with a wider column, stronger clock gates and a global route that assigns
layers by wire resistance (commits 8f18213 to 1e3d9cd, ``make top-route`` on
8 threads). The slice views are those of the slice's final database of commit
a3995e0, the slice that the top's sign-off configuration names in the build
folder. Timing is the flow's own estimate: setup at the slow corner, hold at
the fast corner.

Causes and fixes
----------------

*Crowded column.* Sized at the slice's 56%, the column's cells and memories
covered 66% of it after the tree, and 13,058 of the 13,440 markers left after
the first pass's second detailed-route iteration lay in the column, most of
them in its north and south bands. The column is now sized at 48%, which makes
the die 397.656 x 175.5 um (69,788.6 um²), and the global placement density
falls from 0.62 to 0.50. At 0.62 the logic still packed into the bands and
left the sides of the memory block empty.

*Weak clock gates.* Synthesis maps every clock gate to the RVT ICGx2, whose
gated trees grew by up to 110 ps once routed. The clock stage swaps all 317
for the LVT ICGx5 before the tree is built.

*Detours at global route.* On the first global route of the new outline setup
read -306 ps. Balancing the slices against the column moved nothing: the
column's mean arrival was 417 ps against 396 ps estimated, and the worst path
was a column path whose nets had tripled in capacitance. A 42 um connection in
the north band carried 23.7 fF against 8.0 fF estimated at placement, because
congestion-driven layer assignment kept it on M2 and M3 and routed it round the
crowded band. On the clock-stage database the same routing with
``-resistance_aware`` read as follows.

.. list-table::
   :header-rows: 1

   * - Global route of the clock-stage database
     - Setup (ps)
     - TNS (ns)
   * - layers by congestion
     - -200.3
     - -47.6
   * - layers by resistance
     - -50.1
     - -3.9

*Repair at global route.* Incremental global routing inside setup repair
stopped with GRT-0229 (an edge's usage wrapped round to 65535) on the
resistance-aware routes. The stage now repairs on the routed estimates,
legalizes and routes again from the start. Balancing the slices again at this
stage was tried and dropped: a trial buffer taken out left the estimator
inconsistent (EST-0104) in the repair that followed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - +2.8
     - -10.4
     - 41,230 cells, 7,656 um²
   * - clock tree
     - -2.8
     - +8.0
     - 50,787 cells, 8,936 um², SLVT 0.7%
   * - global route, first routing
     - -25.0
     - -7.4
     - 0 overflow, TNS -480 ps
   * - after repair (same routes)
     - +0.1
     - not read
     - 53 cells resized, 47 hold buffers
   * - global route, second routing
     - -58.9
     - +4.8
     - the repaired netlist routed again

The slices' clock branch was left as the clock stage balanced it. On the first
global route the column's registers had a mean arrival of 415 ps at the slow
corner against 377 ps for the slices' registers, and 255 against 247 ps at
the fast corner.

Detailed route
--------------

The detailed route converged steadily on this pass and was stopped in its
ninth iteration, so that the work could land before the session's end. It
wrote no database.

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
   * - Violations at its end
     - 35,206
     - 11,898
     - 11,022
     - 2,744
     - 1,511
     - 839
     - 635
     - 542

The first pass, on the 379.35 um outline, stood at 13,440 after iteration 1
and 13,412 halfway through iteration 2.

Not done
--------

The top has no routed database, so its ECO stage, final database, GDS,
sign-off run, flat timing, scan shift and port budgets were not run.

The 38 ps by which the slices are clocked early at the slow corner on routed
wires is not corrected. The second routing lost 59 ps against the repaired
first one, and no repair followed it.
