Top repair rounds
=================

The threshold swaps of the top's ECO stage left sign-off with setup -9.1 ps
on 11 endpoints, hold -1.3 ps on ``scan_in[67]``, four pins over the slew
limit and three over the capacitance limit (runs/anser_top_route4.rst). No
swap could mend them: the setup paths were SLVT already, the hold path held
only an input buffer, and the slew and capacitance misses needed buffers.
Flat timing also missed the core reset's release into the slices by
40.3 ps. This pass adds repair rounds on the routed database, which place
buffers, larger cells and delay cells among the locked cells and route the
nets that they touch again. It ran on the build folder of commit a28b7d4,
whose stages up to the ECO are unchanged, on 10 threads. Timing marked as
the flow's is its own estimate at the slow corner (setup) and the fast
corner (hold), with 5% OCV and 30 ps of setup uncertainty.

Method
------

A round reads the last round's route with its extracted parasitics at the
slow and fast corners (the first round reads the ECO stage's route and the
route's SPEF), and estimates every other net from placement:

1. ``repair_design`` with 10 ps of slew and 10 fF of capacitance margin.
2. A buffer beside the ``test_mode`` port for the slices on each side of it,
   where their pins break the slew limit. The port is held by case analysis,
   so it has no input buffer, and repair leaves port nets alone.
3. For each driver still over its capacitance limit, a buffer beside it for
   the far half of its loads (``_55300_``, over at the fast corner only).
4. A delay cell (HB1xp67) ahead of ``col_ing_data[461]``'s scan input, whose
   input delay counts from a register inside a slice in flat timing.
5. ``repair_timing -setup`` with a 10 ps margin, without pin swaps or buffer
   removal, then ``repair_timing -hold`` with a 4 ps margin. For this repair
   only, each slice's ``core_rst_n`` is timed as an output with 360 ps of
   setup from the slice's clock pin. The slice's view states 257 ps, taken
   at an ideal input slew, and flat timing read 353 ps.
6. Every unchanged cell is locked for ``detailed_placement``, the wires of
   every net whose pins changed or moved are dropped, and the incremental
   global route routes them.

The round's detailed route starts from that database in a session of its
own. It stopped with DRT-1231 on ``u_slice1/egr_data[6]``, a pin whose net
the repair had not touched, as long as that net's wire stood. The rule
therefore retries, dropping the wire of each pin that stopped a try. A round
that reads no setup, hold, slew or capacitance miss on its parasitics ends
the rounds.

Trial
-----

The first version removed buffers in its setup repair and put a delay cell
ahead of the scan input in every round. Its three rounds, on the flow's own
timing (slow corner setup, fast corner hold, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at start (ps)
     - Hold at start (ps)
     - Changes
     - Detailed route
   * - 1
     - -43.55 (with the reset pins' 360 ps)
     - -3.67
     - 28 buffers for slew and capacitance, 2 port buffers, 1 split, 1 delay
       cell, 37 cells resized, 1 setup buffer, 22 hold buffers
     - 2 tries; markers 2,807, 363, 219, ..., 19, 0 in 7 iterations, 1,774 s
   * - 2
     - -14.52
     - +3.67
     - 1 buffer, 10 cells resized, 1 buffer removed, 2 hold buffers, a
       second delay cell
     - 1 try, 1,297 s
   * - 3
     - +1.49
     - +4.02
     - 45 pins over the slew limit, up to 394 ps, behind the removed buffer
     - stopped

Round 1's repair read +10.2 ps on its estimates, and the extracted route
read -14.5 ps, on ``l2a_data[88]`` into ``col_ing_data[856]``: the repair's
new BUFx2 drove 32.4 fF where placement had estimated far less. Over the
7,967 nets driven by buffers, the placement estimate came within 5% of
extraction in total, but the nets that the repair added in the column's
congested north band read 2.5 to 2.9 times their estimate (9.75 fF against
27.74 fF, for one). Round 2's removal of one buffer, judged the same way,
caused round 3's slew misses. The rounds now keep every buffer and place the
delay cell once.

Rounds of commit 4339072
------------------------

``make top-eco-route top-final top-gds`` on commit 4339072 ran two rounds,
and the third found nothing to mend:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at start (ps)
     - Hold at start (ps)
     - Changes
     - Detailed route
   * - 1
     - -43.55 (with the reset pins' 360 ps)
     - -3.67
     - 28 buffers for slew and capacitance in 32 nets, 2 port buffers,
       1 split, 1 delay cell, 37 cells resized (5 up, 32 in threshold),
       1 setup buffer, 22 hold buffers: 92 cells, wires of 159 nets dropped
     - try 1 stopped on ``u_slice1/egr_data[6]``; try 2 left 2,807, 363,
       219, 112, 105, 19, 19 and 0 markers, 1,626 s
   * - 2
     - -14.52
     - +3.67
     - 1 buffer, 11 cells resized, 2 hold buffers: 14 cells, wires of 44 nets
       dropped
     - 921, 129, 92, 66, 40, 37, 17, 12, 12 and 0 markers, 2,286 s
   * - 3
     - +2.50
     - +4.02
     - none, no slew or capacitance miss
     - not run

The stage took 4,558 s. No unchanged cell moved in either round. The final
stage read setup +2.5 ps and hold +4.0 ps, with an SLVT share of 1.9%
(985 cells) and 51,383 cells at the top.

Sign-off
--------

``signoff run signoff/anser_top.toml --record`` on that final top, with the
top's slack and electrical rows taken out of signoff/pending:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 381 s
   PASS  slack        42 of 42 items passed, 384 s
   PASS  lvs          7 of 7 items passed, 681 s
   PASS  ir           2 of 2 items passed, 811 s
   PASS  routing      6 of 6 items passed, 929 s
   PASS  drc          3 of 3 items passed, 1229 s
   SIGNOFF PASS anser_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Threshold swaps only (commit a28b7d4)
     - Repair rounds (commit 4339072)
   * - Setup, SS, func
     - -9.1 ps (11 endpoints)
     - +2.1 ps
   * - Hold, worst corner
     - -1.3 ps at FF
     - +4.0 ps at FF
   * - Pins over the slew limit, SS
     - 4
     - 0
   * - Pins over the capacitance limit
     - 3
     - 0
   * - Power
     - 305.39 mW
     - 305.42 mW
   * - Static drop
     - 1.394%
     - 1.394% (9.757 mV)
   * - Wire
     - 639,900 um
     - 640,827 um
   * - Cell area at the top
     - 8,739.6 um2
     - 8,746.1 um2

The top's timing at TT reads setup +113.1 ps and hold +10.1 ps, and shift
mode has hold +4.0 ps at FF. ``make scan-top`` shifted through all 72 chains
of the final netlists (27,848 scan flops), the delay cell ahead of
``col_ing_data[461]`` included.

``make measure-top`` on the final top passed: channels of 5.016 um between
slices, an SLVT share of 1.92% (985 of 51,383 cells), and a static drop of
1.136% on VDD and 1.395% on VSS with each slice at its sign-off power. The
build of commit a28b7d4 had read 1.535% on VDD. Why the VDD figure moved by
0.4 points for about 100 more cells was not examined.

Flat timing
-----------

``make flat-timing`` on the netlists and parasitics of that sign-off run now
meets every check:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (commit a28b7d4)
     - Now
   * - func setup, SS
     - -40.3 ps (core reset into ``u_slice3``)
     - +2.5 ps (``order_slice[0]`` into ``fab_data[457]``)
   * - core reset into the slices, SS
     - -40.3 to -14.2 ps
     - +25.0 to +52.6 ps
   * - func hold, SS and FF
     - -12.2 ps and -3.3 ps (``scan_in[67]``)
     - +10.9 ps and +3.9 ps
   * - shift hold, SS and FF
     - -8.9 ps and +2.3 ps
     - +16.5 ps and +3.9 ps

The rebuilt budgets in func, outside delay from the mean clock arrival at
each slice's flops in ns (``build/flat/port_budgets_func.txt``; the shift
table differs only in the scan ports, 5.215 ns in and 4.138 ns out against
4.000 ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Old max
     - New max
     - Old min
     - New min
   * - ``ing`` in
     - 0.620
     - 0.591
     - 0.000
     - 0.010
   * - ``egr_credit`` in
     - 0.620
     - 0.372
     - 0.000
     - 0.049
   * - ``ftc_ing`` in
     - 0.350
     - 0.410
     - 0.000
     - 0.009
   * - ``fto_ing_credit`` in
     - 0.350
     - 0.278
     - 0.000
     - 0.103
   * - ``fto_egr`` in
     - 0.350
     - 0.297
     - 0.000
     - 0.056
   * - ``ftc_egr_credit`` in
     - 0.350
     - 0.235
     - 0.000
     - 0.048
   * - ``core_rst_n`` in
     - 0.400
     - 0.402
     - 0.000
     - 0.154
   * - ``cfg`` in
     - 0.400
     - 0.473
     - 0.000
     - 0.052
   * - ``scan`` in
     - 0.500
     - 0.647
     - 0.000
     - 0.012
   * - ``egr`` out
     - 0.700
     - 0.448
     - 0.000
     - -0.030
   * - ``ing_credit`` out
     - 0.700
     - 0.186
     - 0.000
     - 0.004
   * - ``fto_ing`` out
     - 0.400
     - 0.277
     - 0.000
     - 0.028
   * - ``ftc_ing_credit`` out
     - 0.400
     - 0.082
     - 0.000
     - 0.005
   * - ``ftc_egr`` out
     - 0.400
     - 0.355
     - 0.000
     - -0.021
   * - ``fto_egr_credit`` out
     - 0.400
     - 0.232
     - 0.000
     - 0.047
   * - ``scan_out`` out
     - 0.500
     - 0.639
     - 0.000
     - 0.049

The port budgets rebuilt from it still overrun the plan's in places. The
core reset now uses 402 ps of its 400 ps, and ``ftc_ing``, ``cfg``, scan in
and scan out remain over, as before. The slice's constraints keep the plan's
budgets, so that row stays in signoff/pending.

Weaknesses
----------

A read of the scripts after the run found these, none of which changed the
figures above:

- Nothing measures the last round when every round has repaired: the rule
  then copies the last route and only the final stage and sign-off judge it.
- A round that is clean from the start places no delay cell, and a delay
  cell that another buffer has come before is not recognised, so a second
  one would go in.
- A pin that stops the detailed route twice is tried again until the tries
  run out, about four minutes each.
- The delay cells are free to setup repair, which could make them faster,
  whereas the threshold-swap rounds hold them.
- An input port over its capacitance limit would stop the round with an
  error.
- A threshold swap drops all the wires on its cell, so more nets are routed
  again than needed.
- A round judges func at SS and FF only, while sign-off also reads TT and
  shift mode.
- The round and try counts are not in the stage's key.
- The rounds read the constraints before the parasitics, so the port
  budgets' reference register is chosen without them. It came out at
  396.6 ps in the flow and 397.1 ps in sign-off.

Code that stands twice
----------------------

The round's detailed route and its checks repeat ``route_in_detail`` of
``flow/lib/route.tcl``, and its extraction repeats ``flow/lib/extract.tcl``,
because both procedures fix their file names to the route stage. Naming the
files by argument belongs in those shared files, which the slice's stages
also key on, so the change would rebuild the slice and then the top. It is
left for a pass that rebuilds both. The round's parsing of the slew and
capacitance reports is also close to that of the threshold-swap rounds.

Commit 01e4f3f later dropped an unused ``source`` and a repeated violator
report from the round. A measure-only round on the final route read the
same figures, but the stage's key changed, so the next ``make`` runs the
repair rounds again. The figures above are those of commit 4339072's build.
