Anser-CMP integration
=====================

Anser-CMP compresses the 128-byte lines on a GPU's L2 write-back path. You
receive it as one hard block, ``anser_top``, which you place 16 times on the
GPU. Each copy contains four instances of one hardened slice,
``anser_slice``, and a center column with the dispatcher, the collector, the
metadata cache and the register block. What the block does at its ports and
registers is given in the interface specification, and how it is built in the
plan.

The figures in this guide come from the build of the six-word metadata banks
(RTL of commit 08845f6) at both levels, and each one names the run that gave
it. On that build both levels pass their full sign-off, the slice with 29
checks (setup +8.8 ps, hold +2.9 ps) and the top with 30 (setup +8.8 ps, hold
+4.8 ps). Flat timing of the top with its four slices meets setup at SS and
hold at SS and FF in both modes, and every slice port group stays within its
budget (``make flat-timing``).

Hand-off views
--------------

``make handoff`` writes one folder per level, ``build/anser_top/handoff`` and
``build/anser_slice/handoff``. You place and time the block from the top's
folder. The slice's folder is needed only for flat timing across the
boundary.

.. list-table::
   :header-rows: 1

   * - View
     - Files in each folder
     - Made from
   * - GDS
     - ``anser_top.gds``, ``anser_slice.gds``
     - The final database streamed with the kit's cell layouts. The top's GDS
       has the slice's layout merged into its four instances. The memories
       have no layout in the kit and stay empty cells at both levels.
   * - LEF abstract
     - ``anser_top.lef``, ``anser_slice.lef``
     - The outline, pins and obstructions of the final database. The
       supply pins are kept on the grid's top layer only (M9 at the top, M6
       in the slice).
   * - Liberty
     - ``anser_top_slow.lib``, ``anser_top_typical.lib``,
       ``anser_top_fast.lib``, and the slice's three likewise
     - Timing models written by OpenSTA from the final database and its SPEF,
       one corner a session, with the SDC's driving cells left out so that
       they are not counted into every arc.
   * - Netlist
     - ``anser_top.v``, ``anser_slice.v``
     - The final database. The top's netlist instantiates ``anser_slice``
       four times and the five metadata memories. The slice's netlist
       defines ``anser_slice``.
   * - SPEF
     - ``anser_top.spef``, ``anser_slice.spef``
     - Extraction of the final database. The kit's extraction rules hold one
       RC corner, so each level has one SPEF, which sign-off reads at the
       slow, typical and fast corners alike.
   * - SDC
     - ``anser_top.sdc`` and ``anser_top_shift.sdc``, ``anser_slice.sdc``
       and ``anser_slice_shift.sdc``
     - The constraints of the functional mode (``func``) and the scan shift
       mode (``shift``) with which each level was signed off.

For placement and routing, read the top's LEF. Its GDS replaces the abstract
when you stream out. Your DRC and LVS must treat the memory cells
``fakeram_256x64``, ``fakeram_256x128``, ``fakeregfile_128x64`` and
``fakeregfile_64x64`` as black boxes, because they are empty in the GDS.

For chip timing with the block as one cell, read the top's Liberty at each
corner. Its arcs count from the ``core_clk`` and ``hclk`` pins, so they
include the block's clock tree, and each clock pin carries its insertion
delay as ``min_clock_tree_path`` and ``max_clock_tree_path``.

To time the boundary flat, as ``make flat-timing`` does, read the kit's cell
Liberty for the corner and the memories' typical Liberty, then the slice's
netlist and the top's netlist, and link ``anser_top``. Read the top's SPEF
first, then the slice's SPEF once for each instance (``read_spef -path
u_slice0`` and so on). The order matters, because OpenSTA joins a slice's
port nets to the top's nets only when those are already annotated. Then read
the top's SDC, propagate the clocks, and derate the register files by 10% each
way, which the slice's SDC would otherwise do. The outer slices' feedthrough
outputs are left open, so their SPEF ports have no top net to join.

Every port budget in the SDC counts from the mean clock arrival at the
block's registers. The SDC takes it from ``at_mean_arrival``, a procedure of
the sign-off installation that the file sources. Once the clock tree is
built, it returns ``-clock core_clk -reference_pin`` with the clock pin of the
register nearest the mean. Without that installation, read each budget as
counted from the clock edge at the pin plus the insertion delay given in
`Clocks`_.

Outline and pins
----------------

The top is 397.656 x 175.5 um (69,788.6 um²) and the slice 59.832 x 166.32
um (9,951.3 um²), as both levels' sign-off runs on the build of commit
1db65ad measured them. Both outlines are fixed at RTL freeze. The top was
built and signed off in R0, north up. Its core rows run across the full width
and stop 0.54 um (two rows) inside the north and south edges.

The block's timing and drop do not depend on its orientation. Its pins stay on
the kit's default M5 and M7 tracks in R0 and MX when you place the lower left
corner at a multiple of 0.192 um in x. In MY and R180 the M5 and M7 pins
cannot both land on those tracks, because the M7 pins then fall 8 nm off
theirs. A multiple of 0.27 um in y keeps the block's rows on the kit's row
grid.

Inside the top, the slices and memories stand as follows (final top
database of the build of commit 1db65ad). You need this only to read the
layout or the power map.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Orientation
     - x (um)
     - y (um)
   * - ``u_slice0``
     - ``anser_slice``
     - R0
     - 3.024 to 62.856
     - 8.64 to 174.96
   * - ``u_slice1``
     - ``anser_slice``
     - R0
     - 67.872 to 127.704
     - 8.64 to 174.96
   * - ``u_slice2``
     - ``anser_slice``
     - MY
     - 269.952 to 329.784
     - 8.64 to 174.96
   * - ``u_slice3``
     - ``anser_slice``
     - MY
     - 334.8 to 394.632
     - 8.64 to 174.96
   * - ``u_md_cache.u_tags.u_macro``
     - ``fakeram_256x128``
     - R0
     - 169.668 to 186.388
     - 49.68 to 133.68
   * - ``u_md_cache.g_bank[0]``, ``[1]``
     - ``fakeram_256x64``
     - R0
     - 192.388 to 209.108
     - 93.84 to 135.84, 49.68 to 91.68
   * - ``u_md_cache.g_bank[2]``, ``[3]``
     - ``fakeram_256x64``
     - MY
     - 211.268 to 227.988
     - 93.84 to 135.84, 49.68 to 91.68

The block has 2,084 signal pins, all on the north and south edges over the
center column. Each pin reaches 0.24 um into the outline and is 0.024 um wide
on M5 and 0.032 um wide on M7. The pins of a group are spread over both
layers, on every second track clear of the supply straps. The positions
below are read from the final top database of the build of commit 1db65ad,
in the block's own coordinates, and each edge is listed from west to east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - x (um)
   * - north
     - ``l2a_*``
     - 556
     - M5, M7
     - 163.392 to 199.848
   * - north
     - ``l2b_*``
     - 556
     - M5, M7
     - 199.920 to 234.264
   * - south
     - ``scan_in``, ``scan_out`` bits 0 to 19
     - 40
     - M5, M7
     - 168.000 to 170.144
   * - south
     - ``md_*``
     - 169
     - M5, M7
     - 170.208 to 180.896
   * - south
     - ``core_clk``
     - 1
     - M5
     - 180.912 to 180.936
   * - south
     - ``core_rst_n``
     - 1
     - M7
     - 180.992 to 181.024
   * - south
     - ``scan_en``, ``test_mode``
     - 2
     - M5
     - 181.008 to 181.128
   * - south
     - ``fab_*``
     - 567
     - M5, M7
     - 181.120 to 217.184
   * - south
     - ``hclk``
     - 1
     - M5
     - 217.248 to 217.272
   * - south
     - ``hresetn``
     - 1
     - M7
     - 217.280 to 217.312
   * - south
     - ``ahb_*``
     - 86
     - M5, M7
     - 217.344 to 223.464
   * - south
     - ``scan_in``, ``scan_out`` bits 20 to 71
     - 104
     - M5, M7
     - 223.536 to 229.656

The L2 pins lie within the middle half of the north edge (x 99.414 to
298.242 um). M5 pin centres sit at 0.012 + *n* x 0.048 um and M7 pin centres
at 0.016 + *n* x 0.064 um from the west edge.

Keep your cells and wires out of the whole outline on every layer from M1 to
M9. The block routes its signals on M1 to M7 and its supply mesh on M8 and
M9. Leave room outside the north and south edges for your wires to reach the
pins on M5 and M7. The west and east edges carry no signal pins, so copies can
stand side by side there at whatever spacing your rules need. The block holds
no placement blockage that you must honour. Its memory halos and the slices'
repeater strips are internal.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal. It is timed
at 0.63 V at the slow corner. The drops below are percentages of 0.7 V.

The supply pins are the block's M9 straps, 19 for each net, each 1.6 um wide
and running from y 0.531 to 174.969 um. They stand in pairs at a pitch of
21.6 um, centred on the die, with the west edges of the ``VSS`` straps at
x 2.028 + *k* x 21.6 um and those of ``VDD`` at x 5.228 + *k* x 21.6 um (*k*
from 0 to 18). Below them lies an M8
mesh at a pitch of 10.8 um, and M7 straps join the mesh to the slices' M6
supply pins and to the memories.

You must feed all 38 straps. Sign-off and the project's own drop measure hold
every strap at the supply over its whole length, so the figures below leave
out your grid up to the straps and any drop along a strap between your
connections. The database also holds ``VDD`` and ``VSS`` pin shapes on M1, M2
and M8 where the rails and M8 straps end at the west and east edges. They are
the ends of the grid rather than feed points, and the drop figures assume a
feed on M9 alone.

The top draws 310.13 mW at the typical corner on the testbench's sustained
workload, each slice counted at the 65.44 mW of its own sign-off run (top
sign-off, ``power``, build of the six-word banks). That is about 443 mA on
each rail, or about 23 mA a strap. Both figures are estimates (see
`Estimates`_).

The specification allows 3% of static drop on each rail. The two levels'
drops add, because the top's drop is measured to the slices' M6 supply pins
and the slice's drop from those pins to its cells. The limit is therefore
shared out as 1% inside the slice and 2% at the top, which leaves none of it
to your grid. The measured drops leave part of it unused, as the table shows.

.. list-table::
   :header-rows: 1

   * - Rail
     - Slice, limit 1%
     - Top, limit 2%
     - Sum of the worst points
     - Unused of 3%
   * - ``VDD``
     - 0.885% (0.885%)
     - 1.142% (1.137%)
     - 2.03%
     - 0.97 points (6.8 mV)
   * - ``VSS``
     - 0.881% (0.881%)
     - 1.395% (1.397%)
     - 2.28%
     - 0.72 points (5.1 mV)

The first figure in each cell is sign-off's ``ir`` check and the one in
parentheses the project's own measure. All of them are from the build of the
six-word banks, the slice's from its sign-off and ``make measure-slice`` and
the top's from its sign-off and ``make measure-top``. The top's worst points
in sign-off lie in ``u_slice3`` for ``VDD`` and in ``u_slice0`` for ``VSS``.
The slice's worst points are at a raw-buffer register file. If your chip holds
the block's cells to 3% from your supply, the unused part is what is left for
your grid and for the run along each strap.

Clocks
------

The block has two functional clocks and no phase relation between them.
``hclk`` runs the AHB-Lite side of the register block and is asynchronous to
``core_clk``, which runs everything else. Every crossing between them is
synchronized inside the block, so you may take the two clocks from any
sources. In shift mode both clock pins carry the 100 MHz shift clock, and
since each scan chain stays within one clock, they need no phase relation
there either.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Mean arrival at the registers, SS / TT / FF (ps)
     - Port skew at SS (ps)
     - Limit (ps)
     - Port registers
   * - ``core_clk``, top
     - 1.0 ns
     - 10 ns
     - 391.0 / 291.3 / 235.4
     - 24.2
     - 50
     - 4,559
   * - ``hclk``, top
     - 2.0 ns
     - 10 ns
     - 81.4 / 58.3 / 46.3
     - 3.2
     - 100
     - 50
   * - ``core_clk``, inside each slice
     - 1.0 ns
     - 10 ns
     - 248.2 / 186.6 / 153.5
     - 42.6
     - 50
     - 669

The arrival is counted from the clock pin of the level. Port skew is the
largest distance of a port register's clock arrival from the mean. At TT and
FF it is 16.9 and 16.1 ps for the top's ``core_clk``, 2.8 and 2.7 ps for
``hclk``, and 39.5 and 38.3 ps in the slice. The figures are from the
``clocks`` check of each level's sign-off on the build of the six-word banks.

The port budgets count from the mean arrival, so your registers that talk to
the block must see the ``core_clk`` edge when the block's registers do. Give
your tree builder the block's ``core_clk`` pin as a sink with 391.0 ps of
insertion delay at SS (291.3 ps at TT, 235.4 ps at FF), and its ``hclk`` pin
with 81.4 ps (58.3 ps, 46.3 ps). The block's sign-off takes 30 ps of setup
and 8 ps of hold uncertainty on every clock, with 5% OCV, and it drives both
clock pins, like every input, from a ``BUFx4_ASAP7_75t_R``.

Resets
------

The interface specification gives what each reset does, its minimum width,
its release and how ``test_mode`` holds it off (*Clocks and resets*, *Core
reset*, *Register block reset*, *Test mode*). The block's SDC times the reset
pins as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Timing in the block's SDC
   * - ``core_rst_n``
     - at most 1.0 ns from the pin to the synchronizer, no hold check
   * - ``hresetn`` (AHB-Lite HRESETn)
     - at most 2.0 ns from the pin to the register block, no hold check

You must reset the L2, fabric and metadata partners from the same
``core_rst_n``, as *Clocks and resets* requires. After a core reset, software
should poll ``HSTAT`` until ``CORE_READY`` is 1 before it touches the core
registers again.

The block's constraints take ``hresetn`` as an asynchronous input, so its
sign-off does not time the release against ``hclk``. Release it from a
register on ``hclk`` and close that path in your own flat timing.

Port budgets
------------

The functional budgets below are those of the top's SDC. Each counts from the
clock edge at the block's registers (see `Clocks`_). An input delay is the
time that your side takes from that edge to the pin. An output delay is the
time that your side needs from the pin to the next edge, so the block
delivers an output by the period less that figure and 30 ps of uncertainty.
A minimum of 0 means your side may change an input at the edge and needs no
hold time on an output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Delay, max / min (ps)
   * - ``l2a_valid``, ``l2a_last``, ``l2a_addr``, ``l2a_data``, and the
       ``l2b_`` ports likewise
     - in
     - ``core_clk``
     - 400 / 0
   * - ``l2a_ready``, ``l2b_ready``
     - out
     - ``core_clk``
     - 400 / 0
   * - ``fab_ready``
     - in
     - ``core_clk``
     - 450 / 0
   * - ``fab_valid``, ``fab_last``, ``fab_addr``, ``fab_size``,
       ``fab_bytes``, ``fab_raw``, ``fab_data``
     - out
     - ``core_clk``
     - 450 / 0
   * - ``md_req_ready``, ``md_rsp_valid``, ``md_rsp_data``
     - in
     - ``core_clk``
     - 500 / 0
   * - ``md_req_valid``, ``md_req_write``, ``md_req_addr``,
       ``md_req_data``, ``md_rsp_ready``
     - out
     - ``core_clk``
     - 500 / 0
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - ``hclk``
     - 1,000 / 0
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - ``hclk``
     - 1,000 / 0
   * - ``scan_en``, ``test_mode``, ``scan_in[70:0]``
     - in
     - ``core_clk``
     - 500 / 0, and 4,000 / 0 in ``shift``
   * - ``scan_out[70:0]``
     - out
     - ``core_clk``
     - 500 / 0, and 4,000 / 0 in ``shift``
   * - ``scan_in[71]``
     - in
     - ``hclk``
     - 500 / 0, and 4,000 / 0 in ``shift``
   * - ``scan_out[71]``
     - out
     - ``hclk``
     - 500 / 0, and 4,000 / 0 in ``shift``

In shift mode the functional ports keep these budgets at the 10 ns shift
period. ``scan_en`` and ``test_mode`` are held constant in both modes, so
their delays are nominal. The resets are given in `Resets`_.

Every input is driven by a ``BUFx4_ASAP7_75t_R``, every output drives 10 fF,
and every pin is held to a 320 ps transition. If your drivers are weaker or
your loads larger, time the difference in your flat timing. The inputs
``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and ``ahb_hwdata`` bits 2, 3 and 10 to
31 have no load inside the block, because only word accesses are decoded and
no writable register bit lies there.

The slice's ports are internal to the top. Their budgets, derived from flat
timing and split per bus, are given in the plan (*Rebuilt budgets*), with a
10 fF load on every output. The slice's bus inputs assume a
``BUFx4_ASAP7_75t_R`` driver, and its reset, configuration and scan inputs
an ``HB1xp67_ASAP7_75t_R`` for setup.

Scan
----

The block has 72 scan chains, each in one clock domain, with chain *i* running
from ``scan_in[i]`` to ``scan_out[i]``. Every flop is on a chain except the
two stages of the core reset synchronizer and the first stages of three
synchronizers. The figures are from ``make scan-top`` on the final netlists of
the build of the six-word metadata banks (RTL of commit 08845f6), which shifts
a walking one, a walking zero and random bits through every chain.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
     - Flops per chain
     - Output
   * - 0 to 9, 10 to 19, 20 to 29, 30 to 39
     - 10 in each of ``u_slice0`` to ``u_slice3``
     - ``core_clk``
     - 402
     - true
   * - 40 to 69
     - 30 in the top
     - ``core_clk``
     - 433
     - true
   * - 70
     - 1 in the top
     - ``core_clk``
     - 409
     - inverted
   * - 71
     - 1 in the top
     - ``hclk``
     - 57
     - inverted

The chains hold 29,536 scan flops. Note that ``scan_out[70]`` and
``scan_out[71]`` deliver the complement of what was shifted in.

To shift, set ``test_mode`` and ``scan_en`` to 1 and clock both ``core_clk``
and ``hclk`` at 100 MHz. The longest chain, 433 flops, loads in 4.33 us. The
clock gates take ``scan_en`` as their test enable, so every flop shifts. Only
the functional and shift modes are constrained. A capture cycle with
``test_mode`` at 1 and ``scan_en`` at 0 is not timed by the block's
sign-off.

Estimates
---------

The following figures rest on an abstract or on the memories' typical-only
views, and are therefore estimates.

* All 37 memories have only a typical timing view. Both levels' SDC files time
  them at every corner with a 10% derate each way, which gives 240 ps of clock
  to output against 218 ps typical. The kit's own cells slow about 1.45 times
  from typical to SS, so about 320 ps is likelier (plan, *Memories*). Every
  slack on a path through a memory is an estimate, in sign-off, in flat
  timing and in the Liberty views.
* The top's sign-off and the top's Liberty see each slice only through the
  slice's Liberty model, and the top's clock tree balances the slices' clock
  pins against the insertion delay in that model. Flat timing replaces the
  model with the slice's netlist and SPEF. On the build of the six-word banks
  it reads setup +8.8 ps in ``func`` at SS, hold +11.0 ps at SS and +4.8 ps at
  FF, and hold in ``shift`` +6.7 ps at SS and +4.8 ps at FF
  (``make flat-timing``).
* The slice's sign-off drives its bus inputs from a ``BUFx4_ASAP7_75t_R``
  and its reset, configuration and scan inputs from an
  ``HB1xp67_ASAP7_75t_R`` for setup, rather than at the slew of the top's
  wires, so its own figures for the outer ingress bus are optimistic. The
  slice's slow Liberty view states the HB1xp67's slew at the reset,
  configuration and scan inputs (16 to 22 ps) as their ``max_transition``,
  and the top is held to it. Flat timing times every input at its real slew.
* Power and static drop rest on the memories' estimated powers (1.2 mW for
  each 64x64, 1.8 mW for each 128x64, 2.0 mW for each 256x64 and 3.0 mW for
  the 256x128), which sign-off adds to their Liberty power. The activity comes
  from a simulation without cell delays, so glitch power is left out, and the
  top counts each slice at its own sign-off power rather than from its cells.
  The 308.46 mW, the currents and every drop in `Supplies`_ are estimates on
  that basis, and they assume that every M9 strap is held at the supply over
  its length.
