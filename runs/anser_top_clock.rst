Top clock tree
==============

The clock tree of ``anser_top`` was built on the pass 6 placement of the top
placement record by ``make top-clock THREADS=4
TOP_SLICE_VIEWS_DIR=build/anser_top/slice_views``, which ran for 2,214 s. The
slices are timed by the views of the widened slice's clock tree stage. Timing
is the flow's own estimate with propagated clocks and placement parasitics,
setup at the slow corner and hold at the fast one.

The clock wires are estimated on M5. The five metadata memories and the four
slices are taken off ``core_clk`` while the tree is built. Each memory is then
hung by its own BUFx12f on the net above the register leaf nearest its clock
pin, and each slice by its own BUFx12f in the strip under its clock pin, fed
from the root net. The port budgets are then read again against the built
tree, setup is repaired with SLVT freed, and hold is repaired at both corners
with the delay cells freed and a margin of 8 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (ideal clocks)
     - After the tree and repair
   * - Setup WNS / TNS (ps)
     - +3.1 / 0
     - -79.1 / -6,978
   * - Hold WNS (ps)
     - +0.9
     - +7.7
   * - Cells
     - 42,222
     - 52,096
   * - Buffers
     - 6,273
     - 16,147 (7,373 for hold)
   * - SLVT share
     - 3.0%
     - 4.3%
   * - Utilization of the core
     - 78.3%
     - 80.3%

Straight after the tree, before repair, setup read -225.0 ps at 2,523
endpoints and hold -46.4 ps (-67.1 ps against the margin) at 7,903. Setup
repair left 366 endpoints failing. The worst are the order queue's entry
clock gates, reached from ``fab_ready``:

.. code-block:: text

   u_order_queue.g_entry[0].u_entry_gate.u_icg/ENA  required 1201.4  arrival 1280.6  slack -79.1
   u_order_queue.g_entry[5].u_entry_gate.u_icg/ENA  required 1198.1  arrival 1276.4  slack -78.3

Cause
-----

The tree builder treats the 317 clock gates like macros. With the slices on
the net, it put the gates and the slices on one macro tree and balanced it
against the slices' insertion delay, so the column's gated flops were clocked
between 331 and 782 ps. With the slices off the net the gates still have a
tree of their own, and each gated branch adds the gate and its own buffers:

.. code-block:: text

   slow corner   column flops from 356 ps, slice pins up to 224 ps, 200 to 290 ps inside the slice
   fast corner   column flops from 193 ps, slice pins up to 122 ps, 136 to 206 ps inside the slice
   setup skew    477.2 ps at col_ing_valid[1] against 164.5 ps at u_slice1/core_clk

Port budgets count from the mean arrival at the registers, which is late on
this tree, so the input paths to the clock gates, which are clocked early,
lose about the difference. A tree that balances gated against free branches
(an own trunk for the gates, as for the slices) is the fix that remains. The
slices' buffers are placed by hand and not balanced against the column.

Timed in a session of its own with the slow corner alone, as sign-off times
each corner, the same database reads differently, because the mean arrival
that the port budgets count from moves with the corners loaded. Setup is
then worst at the scan outputs and the order queue's gates, and hold at the
slow corner fails on L2 ingress registers, which the flow's two-corner repair
did not see:

.. code-block:: text

   setup  scan_out[35] (output)                            required  908.9  arrival  960.2  slack -51.3
   setup  u_order_queue.g_entry[0].u_entry_gate.u_icg/ENA  required 1208.7  arrival 1238.0  slack -29.4
   hold   u_l2a_ingress.held_q[227]/D                      required  486.2  arrival  445.4  slack -40.8

Not checked
-----------

The tree has not been routed, and no sign-off run has timed it. Clock slew
limits and the skew rule of sign-off's clocks check have not been judged. The
hold buffers were added against the widened slice's clock tree views, which
the routed slice's views will replace.
