Anser-CMP plan
==============

Anser-CMP compresses the 128-byte lines on a GPU's L2 write-back path. Two L2
ports deliver lines, a dispatcher hands each line to one of four identical
slices, each slice predicts and packs the line's 32 FP32 words, and a collector
sends the result on one fabric port. A cache of 2-bit size codes records the
size of each line sent. The block is built in ASAP7 at 1.0 GHz as two levels,
the slice, hardened once and placed four times, and the top.

What you see at the ports and in the registers, including the compressed line
format, is given in the interface specification. This document gives the
structure behind it, its floorplan and clocking, and the budgets that the two
levels share. Figures marked as estimates rest on the plan's cell area or on the
typical-only SRAM views, and are replaced as the runs come in.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
     - Macros
   * - partition
     - ``anser_slice``
     - ``u_slice0`` (west outer), ``u_slice1`` (west inner), ``u_slice2`` (east
       inner), ``u_slice3`` (east outer)
     - ingress, predictor, chooser, coder, packer, line buffers, egress,
       feedthroughs
     - 4 x ``fakeregfile_128x64``, 4 x ``fakeregfile_64x64``
   * - top
     - ``anser_top``
     - one
     - L2 ingress, dispatcher, collector, metadata cache, register block, clock
       and reset, four slices
     - 4 x ``fakeram_256x64``, 1 x ``fakeram_256x128``

Bit *i* of ``CTRL.SLICE_EN`` enables ``u_slice``\ *i*. The slice's datapath
width is the package constant ``SLICE_WORDS``, set to 8, so the slice buses
carry 256 data bits. Note that 4 is not usable within the latency limit. It adds
four dispatcher cycles and two gather cycles to the count in `Latency budget`_,
which gives 22 cycles, and three slice cycles would have to be removed. The
value 16 gains nothing, because a slice's buffers write 256 bits per cycle.

Data flow and rates
-------------------

A line arrives on ``l2a_*`` or ``l2b_*`` as two 512-bit beats. When its first
beat is accepted, the dispatcher reserves an enabled slice that holds a free
line slot and whose ingress bus is idle (round robin), pushes the slice number
and line address into the dispatch-order queue, and sends the line as four
256-bit beats on that slice's ingress bus, the low half of L2 beat 0 first.
When both ports wait with a first beat and only one slice can be reserved, the
port that was not served last wins. At the same edge, port A's line goes first.

The slice writes each beat into its raw buffer and, in parallel, predicts, codes
and packs it into its compressed buffer. At SLICE_WORDS = 8 one slice beat is
one group of the compressed format (3 code bytes and the kept residual
bytes of eight words). When the last beat is packed, the line size *S* is known.
A line of at most 96 bytes leaves from the compressed buffer in one to three
beats, and a larger one leaves from the raw buffer in four. The collector
follows the dispatch-order queue, gathers two slice beats into each 512-bit
fabric beat and, after each line's last fabric beat, posts its size code to the
metadata cache.

.. list-table::
   :header-rows: 1

   * - Path
     - Width (bits)
     - Rate
   * - L2 port A, B
     - 512 each
     - one beat per cycle each, so one line per cycle for both
   * - slice ingress bus
     - 256
     - one beat per cycle, one line every four cycles per slice
   * - slice egress bus
     - 256
     - one beat per cycle, 1 to 3 beats per compressed line, 4 per raw line
   * - fabric port
     - 512
     - one line per cycle up to 64 bytes, one line per two cycles above
   * - metadata updates
     - 2-bit code
     - one per cycle for hits, see `Top units`_

Four slices at one line per four cycles match the two L2 ports' combined peak
of one line per cycle, so the dispatcher must keep all four slices busy. The
sustained rate of one line per cycle therefore holds only with all four slices
enabled, for lines of 64 bytes or less, and with metadata hits.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ingress
     - boundary register of ``ing_*``, beat counter, slot pointer, slot credits
       (``ing_credit``)
   * - predictor
     - last-value and stride predictions from the two previous words of the
       line, both residuals and their leading-zero byte counts
   * - chooser
     - 2-bit counter carried word to word across the line
   * - coder
     - code and kept bytes of each word, byte total of the beat
   * - packer
     - running byte offset, prefix-sum word offsets, compaction crossbar,
       staging register, row write queue of depth 4 into the compressed buffer
   * - raw buffer
     - four ``anser_rf_128x64``, 256 bits per row, four rows per slot
   * - compressed buffer
     - four ``anser_rf_64x64`` with bit write mask, three rows per slot
   * - egress
     - line selection, buffer reads, boundary register of ``egr_*``, egress
       credits
   * - feedthrough
     - wires and repeaters from ``ftc_ing_*`` to ``fto_ing_*`` and from
       ``fto_egr_*`` to ``ftc_egr_*``, credits in the opposite direction, no
       registers

A slice has 21 line slots, used in order. The compressed buffer sets that
number (64 rows, three per slot), so 44 of the raw buffer's 128 rows stay
unused. The packer writes no row past a line's 96th byte, because such a line
goes raw.

The chooser and the byte offset each close a loop from beat to beat in one
cycle. For the chooser, the stage before the loop composes, for each word, the
map from the counter value at the start of the beat to the value at that word.
The maps depend on the data only, so the loop is a 4:1 selection by the
registered counter. The offset loop is one small adder of the beat's byte total.

A beat can complete up to three rows in one cycle. With 31 bytes pending in the
staging register, a last beat of 35 bytes fills two rows and leaves a 2-byte
tail, which is written as a third row. The row write queue takes these rows and
writes one per cycle. Each line adds at most three rows in four cycles, and at
most three rows are ever waiting, so a depth of 4 leaves one spare. Egress reads a line's rows only after all
of them are written. ``cfg_compress_en`` is sampled with a line's first beat.

The pipeline below counts edges from the edge that captures a line's last beat
in the ingress register. The row writes take one to three cycles, and the table
shows the worst case.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered result
   * - 0
     - last beat in the ingress register, raw buffer write issued
   * - 1
     - predictions, residuals, leading-zero byte counts, one-word chooser maps
   * - 2
     - chooser loop, codes, kept bytes, byte total of the beat
   * - 3
     - offset loop, word offsets
   * - 4
     - crossbar output in the staging register, completed rows in the queue,
       *S* known
   * - 5 to 7
     - rows written to the compressed buffer, one per edge
   * - 8
     - first row read (the SRAM samples the read address)
   * - 9
     - first beat in the egress register

A raw line is read from edge 5, because its rows were written as the beats
arrived. The egress register takes the SRAM output through one 2:1 selection,
which fits the 320 ps read budget in `Memories`_.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - L2 ingress
     - input registers on both ports, beat counting, ``*_ready`` from reserved
       slices
   * - dispatcher
     - slice reservation by credits, ``SLICE_EN`` and idle bus, port fairness,
       four ingress bus registers, dispatch-order queue and per-slice address
       queues
   * - collector
     - four egress bus registers, egress buffers of four beats per slice,
       in-order merge, 256-to-512 gather, fabric port registers
   * - metadata cache
     - tag array, four data banks, per-bank update queues, dirty and
       pseudo-LRU bits in flops, miss, fill and write-back on ``md_*``, tag
       clear after core reset, flush and invalidate
   * - register block
     - AHB-Lite slave, ``ID`` and ``HSTAT`` in the hclk domain, handshake to
       the core-domain registers
   * - clock and reset
     - core reset synchronizer, clock gates, synchronizers

The tag array holds one set per row, 32 bits per way (valid, three spare bits
and the 28-bit tag, word address bits 35:8). The four data arrays also hold one
set per row, and way *w* of set *s* is stored in bank *w* ^ *f(s)*, with
*f(s)* = *s*\ [1:0] ^ *s*\ [3:2] ^ *s*\ [5:4] ^ *s*\ [7:6]. The four ways of a
set therefore lie in four different banks, and a power-of-two stride of words
spreads over the banks. The data macros have no write mask, so each update is
a read-modify-write of one 64-bit word. Each bank has a short update queue, and
an update to a word that is already queued is merged into it. The cache
sustains one update per cycle for hits in the previous update's word or in
another bank, and one update every two cycles for back-to-back hits on
different words of one bank. A sequential stream, 32 lines to a word, loses
about one cycle per word, because the first update of a new word reads its
bank row while the bank's two-entry queue is full. It runs at about 31 lines
in 32 cycles (969 lines per 1,000 cycles in the ``workload`` run).

The control registers (``CTRL``, ``STATUS``, ``CMD`` and the counters) exist
only in the core domain. `Clocks, resets and modes`_ describes the crossing.

Memories
--------

All 37 macros are the kit's fake memories, each behind a wrapper in
``rtl/common``. The project writes their simulation models, because the kit's
models for these names are missing or have other ports. The macros have only a
typical timing view, which is timed with a 10% derate, so their timing figures
below are estimates.

.. list-table::
   :header-rows: 1

   * - Use
     - Wrapper, macro
     - Count
     - Size (um)
     - Ports
     - Clock to output, typical / derated (ps)
     - Setup, typical / derated (ps)
     - Power (mW)
   * - raw buffer
     - ``anser_rf_128x64``, ``fakeregfile_128x64``
     - 4 per slice
     - 8.36 x 33.6
     - 1R1W, bit mask
     - 218 / 240
     - 50 / 55
     - 1.8
   * - compressed buffer
     - ``anser_rf_64x64``, ``fakeregfile_64x64``
     - 4 per slice
     - 8.36 x 28.0
     - 1R1W, bit mask
     - 218 / 240
     - 50 / 55
     - 1.2
   * - metadata data banks
     - ``anser_ram_256x64``, ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 1RW, no mask
     - 218 / 240
     - 50 / 55
     - 2.0
   * - metadata tags
     - ``anser_ram_256x128``, ``fakeram_256x128``
     - 1
     - 16.72 x 84.0
     - 1RW, no mask
     - 218 / 240
     - 50 / 55
     - 3.0

A slice holds 2,060 um² and 12.0 mW of macros, and the top 4,213 um² and
11.0 mW. The derated 240 ps is probably optimistic, because the
kit's own cells slow by about 1.45 times from typical to the slow corner. Budget
the paths from a read output at about 320 ps (218 x 1.45), so register the read
data after at most a selection. A read of the row that is written in the same
cycle returns undefined data and must not be issued.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 1.0 ns
     - slices, L2 ingress, dispatcher, collector, metadata cache, core side
       of the register block
   * - ``hclk``
     - ``hclk``
     - 2.0 ns
     - AHB-Lite side of the register block, asynchronous to ``core_clk``
   * - shift
     - both clock ports
     - 10.0 ns
     - scan shift

Setup uncertainty is 30 ps and hold uncertainty 8 ps on all clocks. Setup is
timed at SS, 0.63 V, 100 C and hold also at FF, with 5% OCV. The top's clock
tree balances the slices' ``core_clk`` pins against the insertion delay of the
slice's timing model, so the column registers and the slice registers see a
common edge.

The modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift``
(both at 1). The clock gates are integrated gating cells whose test enable is
``scan_en``. ``test_mode`` holds both resets inactive in shift mode.

``core_rst_n`` is asserted asynchronously and released through the two-stage
reset synchronizer, whose output is the synchronous reset of the whole core
domain. It reaches each slice's ``core_rst_n`` pin, which is a timed
synchronous input there. ``hresetn`` is already released synchronously to
``hclk`` and is used directly as the synchronous reset of the hclk domain. The
ASAP7 scan flops have no asynchronous reset, so no register outside the reset
synchronizer uses one. Wide data registers have no reset. After a core reset
the metadata controller clears the 256 tag rows, while the L2 ports stay not
ready.

An AHB access to a core-domain register crosses by a four-phase handshake. The
hclk side loads the address, the write flag and the write data into hold
registers, then raises the request. The core side sees the request through a
synchronizer, performs the access, loads the read data into a core-side
hold register and raises the acknowledge. The hclk side completes the transfer
when the synchronized acknowledge is 1, drops the request and waits for the
acknowledge to fall. The hold registers have no reset and change only while the
handshake is idle, so a reset on one side cannot change data that the other
side is sampling. A core reset alone restores the registers' defaults, and
``hresetn`` alone changes none of them.

After ``hresetn`` the hclk side raises no request while the synchronized
acknowledge is 1, and its acknowledge synchronizer is not reset by ``hresetn``.
A request that a one-cycle reset cuts off can still be acknowledged, but that
acknowledge can only be sampled up to the edge that ends the reset, so it shows
one edge later. A request must therefore not be raised at the first ``hclk``
edge after the release. A transfer whose address phase lies in the first cycle
after the release raises its request one edge after that phase at the earliest,
which meets this.

Each slice samples ``cfg_compress_en`` with a line's first beat. The dispatcher
delays ``COMPRESS_EN`` by the fixed number of cycles from the acceptance of a
line's first L2 beat to the slice's capture of its first beat, so each line is
coded with the value at its acceptance, and a ``CTRL`` write in between does not
reach it.

Scan
----

Each chain holds the flops of one clock domain, at most 512. The reset
synchronizer and the first stage of each synchronizer stay off the chains. The
package sets the chain counts below, which give 72 scan ports at the top. Slice
*i* uses ``scan_in`` and ``scan_out`` bits 10 *i* to 10 *i* + 9, and the top's
own chains use bits 40 to 71. The flop counts are estimates until the first
synthesis.

.. list-table::
   :header-rows: 1

   * - Level, domain
     - Chains
     - Flops at most (chains x 512)
     - Flops, estimate
   * - slice, ``core_clk``
     - 10 per slice
     - 5,120
     - 4,000
   * - top, ``core_clk``
     - 31
     - 15,872
     - 15,000
   * - top, ``hclk``
     - 1
     - 512
     - 150

At 100 MHz a chain of 512 flops shifts in 5.1 us.

Floorplan
---------

The outline is a rectangle twice as wide as tall. From west to east it holds
``u_slice0``, ``u_slice1``, the center column, ``u_slice2`` and ``u_slice3``,
with plain channels of 5 um between them and a margin of 3 um at the west and
east die edges for the tie cells of the outer slices' unused feedthrough
inputs. The west slices are placed R0 and the east slices MY, so each slice's
center edge faces the column. A strip of 8.1 um (30 rows) along the south edge,
under the slices, carries the clock, reset, scan and configuration nets to the
slices' control pins.

Slice size
~~~~~~~~~~

The slice's cells and macros must fill 56% of its core, and the core is the
whole slice. With the cell area of `Sizes from the first synthesis`_:

* macros: 4 x 8.36 x 33.6 + 4 x 8.36 x 28.0 = 2,060 um²
* cells: 25,000 x 0.12 = 3,000 um² (estimate)
* core: (3,000 + 2,060) / 0.56 = 9,036 um²

The height *h* follows from the 2:1 outline. The width is
4 x 9,036 / *h* + 106 + 4 x 5 + 2 x 3 and the height is *h* + 8.1, which gives
*h* = 166.3 um. Rounded to rows and sites the slice is 1,007 x 0.054 =
54.38 um wide and 616 x 0.27 = 166.32 um tall, 9,044 um² at 55.9%.

Inside the slice, drawn as the west slice, data flows from the north-east
corner (ingress) to the south-east corner (egress). The macros stand in two
columns along the west edge, the raw buffer outermost, both flipped (MY) so
that their M4 pins, on the left edge in the LEF, face the logic, with a 2 um pin-access channel between the
columns and a 1 um halo. The raw column (134.4 um) is centered, leaving 16.0 um
at each end, and the compressed column (112.0 um) is centered, leaving
27.16 um at each end. The logic region starts 19.7 um from the west edge and is
34.7 um wide.

The feedthroughs cross in two corridors placed in those 27.16 um bands, ingress
at the north (y 139.16 to 166.32) and egress at the south (y 0 to 27.16). The
macros block M1 to M4 only, so the corridors run on M6 over the raw column and
on M4 and M6 through the logic. Over the compressed column M6 is left to the
raw buffer's nets, which cross it to reach the logic. Pins in a band beside the
raw column get their first repeater just past that column, about 9.4 um in,
while the others get it at the edge. Partial placement blockages keep repeater
sites free along both edges of each corridor.

The slice has 1,603 pins. Pins are placed on adjacent tracks, which is legal at
the pitch, and the table checks them against the tracks of their band. M4 and
M6 run horizontally and M5 and M7 vertically.

.. list-table::
   :header-rows: 1

   * - Edge (west slice)
     - Pins
     - Layer
     - Count
     - Span
     - Tracks
     - Used
   * - east (center)
     - ``ing_*``
     - M6 (0.064)
     - 258
     - north band, 27.16 um
     - 424
     - 61%
   * - east (center)
     - ``egr_*``
     - M6 (0.064)
     - 268
     - south band, 27.16 um
     - 424
     - 63%
   * - east (center)
     - ``ftc_ing_*``
     - M4 (0.048)
     - 258
     - north band, 27.16 um
     - 565
     - 46%
   * - east (center)
     - ``ftc_egr_*``
     - M4 (0.048)
     - 268
     - south band, 27.16 um
     - 565
     - 47%
   * - west (outer)
     - ``fto_ing_*``
     - M6 (0.064)
     - 258
     - north band, each at its ``ing_*`` twin's height
     - 424
     - 61%
   * - west (outer)
     - ``fto_egr_*``
     - M6 (0.064)
     - 268
     - south band, each at its ``egr_*`` twin's height
     - 424
     - 63%
   * - south
     - control
     - M5 (0.048)
     - 25
     - next to the east corner
     - 1,132 on the edge
     - 2%

Over the whole 166.32 um edge the center edge uses 526 of 2,599 M6 tracks (20%)
and 526 of 3,465 M4 tracks (15%). The ingress bus has 258 bits (``valid``,
256 data, ``credit``) and the egress bus 268 (``valid``, ``last``, ``raw``,
8 of ``bytes``, 256 data, ``credit``). The control pins are ``core_clk``,
``core_rst_n``, ``scan_en``, ``test_mode``, ten ``scan_in``, ten ``scan_out``
and ``cfg_compress_en``. Taking the pin count as a partition's terminal count
limited by edge length over pitch follows *VLSI Physical Design with Timing
Analysis*, lecture 20 (Introduction to Partitioning II), on the number of
terminals.

Center column and outline
~~~~~~~~~~~~~~~~~~~~~~~~~

The column holds, from north to south, the L2 ingress and dispatcher under the
L2 pins, the metadata macros as one block of 50.2 x 84 um in the middle band
(two columns of data banks and the tag array beside them), and the collector,
metadata controller and register block above the south pins. Its width is set
by area at the slices' 56%:

* macros: 4 x 16.72 x 42.0 + 16.72 x 84.0 = 4,213 um²
* cells: 15,000 flops x 0.365 + 9,000 other cells x 0.07 = 6,100 um²
  (estimate)
* width: (6,100 + 4,213) / 0.56 / 174.42 = 105.6, so 106 um

The pins only need 61 um. The north edge over the column takes the 1,112 L2
pins on alternate M5 and M7 tracks (18.2 pins per um), and the 106 um give
1,932 places, 58% used. The 972 south pins (fabric, metadata, AHB-Lite, clocks,
resets, scan) use 50% of the same count.

.. list-table::
   :header-rows: 1

   * - Item
     - x from (um)
     - x to (um)
   * - west margin
     - 0
     - 3.00
   * - ``u_slice0``
     - 3.00
     - 57.38
   * - ``u_slice1``
     - 62.38
     - 116.76
   * - center column
     - 121.76
     - 227.76
   * - ``u_slice2``
     - 232.76
     - 287.13
   * - ``u_slice3``
     - 292.13
     - 346.51
   * - east margin
     - 346.51
     - 349.51

The outline is 349.5 x 174.4 um (166.32 + 8.1), with the slices from y 8.1 to
174.42. The middle half of the north edge runs from x 87.4 to 262.1, so the L2
pins over the column lie within it. The south pins are centered on the column.
Positions are snapped to the top's rows and sites. The outer slices' unused
``ftc_*`` inputs are tied off in the channel next to them and their unused
``fto_*`` inputs in the die-edge margin. Their feedthrough outputs stay open.

The 8.1 um strip carries 25 control nets per slice, so at most 50 nets run
under an inner slice. On alternate M4 tracks they need 4.8 um, and the rest of
the strip's rows hold their buffers.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Use
   * - slice
     - M1, M2
     - horizontal
     - rails
   * - slice
     - M5
     - vertical
     - straps over the whole slice
   * - slice
     - M6
     - horizontal
     - straps between the corridor bands (y 27.16 to 139.16), supply pins
   * - top
     - M7
     - vertical
     - straps over the slices, joined to their M6 supply pins, and over the
       column and strip
   * - top
     - M8, M9
     - horizontal, vertical
     - mesh, fed at points on the M9 straps that stand for the chip grid

The static IR-drop limit of 3% per rail is shared, 1% inside a slice and 2% at
the top, because the drops of the two levels add. The M6 straps stay out of the
corridor bands, whose pins take up to 63% of the M6 tracks, so the cells in the
bands are fed through M5. Strap widths and pitches are set by the first IR run
with the workload's activity. The macros add 12.0 mW per slice and 11.0 mW in
the top (estimates).

Bus plan
--------

No bus has a pipeline station. Outer and inner slices have the same latency.

.. list-table::
   :header-rows: 1

   * - Bus
     - Path
     - Stations
     - Feedthroughs
     - Repeaters
     - Layers
   * - ingress to ``u_slice1``, ``u_slice2`` (258 bits)
     - column register, 5 um channel, slice ingress register
     - 0
     - none
     - port buffers
     - M4 to M6 in the column and channel, slice pins on M6
   * - egress from ``u_slice1``, ``u_slice2`` (268 bits)
     - slice egress register, 5 um channel, column register
     - 0
     - none
     - port buffers
     - as above
   * - ingress to ``u_slice0``, ``u_slice3`` (258 bits)
     - column register, channel, inner slice ``ftc_ing`` to ``fto_ing``
       (54.4 um), channel, outer slice ingress register
     - 0
     - one, in the inner slice
     - buffer at the ``ftc`` pin, one near mid-slice, one at the first free
       site from the ``fto`` pin
     - M4 at ``ftc``, M6 over the raw column and at ``fto``, M4 and M6
       through the logic
   * - egress from ``u_slice0``, ``u_slice3`` (268 bits)
     - outer slice egress register, channel, inner slice ``fto_egr`` to
       ``ftc_egr``, channel, column register
     - 0
     - one, in the inner slice
     - as above
     - as above

Each slice instance contains all 526 feedthrough wires with their repeaters
(about 1,600 cells), but only those in ``u_slice1`` and ``u_slice2`` carry
traffic. The longest bus is about 100 um of repeated wire from register to
register, estimated at 100 to 130 ps at the slow corner. With clock to output,
setup, 30 ps of uncertainty and 5% OCV it uses about 30% of the period, so no
station is needed. Reserving the corridors inside the slice carries the top's
routing needs down to the block, as described in *VLSI Design Flow: RTL to
GDS*, lecture 37 (Chip Planning), on hierarchical design implementation.

Slice port budgets
------------------

The budgets divide the 1.0 ns period between the levels, as in the budgeting
step of *VLSI Design Flow: RTL to GDS*, lecture 37 (Chip Planning). They are
derived at the outer position, where a bus crosses three pieces, and all
slices use them. Each port has a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Inside the slice (ps)
     - Constraint
   * - ``egr_*`` outputs, ``ing_credit``
     - 300, from a register
     - output delay 700
   * - ``ing_*`` inputs, ``egr_credit``
     - 380, into a register
     - input delay 620
   * - feedthrough inputs (``ftc_ing_*``, ``fto_egr_*``, credits)
     - 250 to the feedthrough output
     - input delay 350
   * - feedthrough outputs (``fto_ing_*``, ``ftc_egr_*``, credits)
     - as above
     - output delay 400
   * - ``core_rst_n``, ``cfg_compress_en``
     - 600, into a register
     - input delay 400
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - shift mode at 10 ns, constant in ``func``
     -

Each inside figure includes the register's clock to output or setup and the
30 ps uncertainty, because the slice's constraints subtract the uncertainty from
every path. The feedthrough itself is therefore timed to 220 ps. The flat path
pays the uncertainty once, so the budgets along an outer bus keep about 60 ps
more margin than it needs. The reset and
configuration nets get 400 ps outside for up to about 120 um from the column
through the strip, and 600 ps inside for the reset's fan-out tree.

Outer egress (``u_slice0`` through ``u_slice1`` to the column):

.. list-table::
   :header-rows: 1

   * - Piece
     - Level
     - Budget (ps)
     - Arrival (ps)
   * - egress register to ``egr_*`` pin
     - ``u_slice0``
     - 300
     - 300
   * - 5 um channel (about 10 ps)
     - top
     - 50
     - 350
   * - ``fto_egr`` to ``ftc_egr``
     - ``u_slice1``
     - 250
     - 600
   * - channel, column register setup
     - top
     - 400
     - 1,000

Outer ingress (column through ``u_slice1`` to ``u_slice0``):

.. list-table::
   :header-rows: 1

   * - Piece
     - Level
     - Budget (ps)
     - Arrival (ps)
   * - column register to ``ftc_ing`` pin
     - top
     - 350
     - 350
   * - ``ftc_ing`` to ``fto_ing``
     - ``u_slice1``
     - 250
     - 600
   * - 5 um channel (about 10 ps)
     - top
     - 20
     - 620
   * - ``ing_*`` pin to ingress register
     - ``u_slice0``
     - 380
     - 1,000

At the inner position the slice's own bus faces the column. Its outputs leave
at 300 ps and the top has 700 ps for the channel and the column register. Its
inputs must arrive by 620 ps, which leaves the top 620 ps from the column
register. Both are easier than the outer case. These budgets are rebuilt from
flat timing at the first full pass.

Latency budget
--------------

Latency is counted in ``core_clk`` cycles from the edge that accepts a line's
last L2 beat to the edge after which ``fab_valid`` is first 1, with the block
otherwise idle. The slice rows repeat the pipeline in `Slice`_ with its worst
case of three row writes.

.. list-table::
   :header-rows: 1

   * - Step
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - dispatcher, slice beat 3 in the column register
     - 3
     - 3
     - 3
     - 3
   * - bus to the slice's ingress register (no station)
     - 1
     - 1
     - 1
     - 1
   * - predictor, chooser, coder
     - 2
     - 2
     - 2
     - 2
   * - offset loop, crossbar, staging
     - 2
     - 2
     - 2
     - 2
   * - row writes
     - 3
     - 3
     - 3
     - 3
   * - buffer read, egress register
     - 2
     - 2
     - 2
     - 2
   * - bus to the column register (no station)
     - 1
     - 1
     - 1
     - 1
   * - second slice beat, gather
     - 1
     - 1
     - 1
     - 1
   * - fabric register
     - 1
     - 1
     - 1
     - 1
   * - total, limit 19
     - 16
     - 16
     - 16
     - 16

The three spare cycles are kept for the RTL. A line of at most 32 bytes needs
no second slice beat and takes 15 cycles.

Sizes from the first synthesis
------------------------------

These values are the plan's estimates. Replace them with the first synthesis
results and rederive the sizes in `Floorplan`_, `Scan`_ and `Power grid`_. The
outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Estimate
     - Basis
   * - slice cells
     - 25,000
     - the specification's estimate
   * - slice flops
     - 4,000
     - pipeline registers, staging, row write queue, egress
   * - slice cell area
     - 3,000 um² (0.12 um² per cell)
     - 4,000 scan flops (``SDFHx1``, 0.365 um²) and 21,000 other cells of
       about 0.07 um²
   * - top cells
     - 24,000
     - 15,000 flops and 9,000 other cells
   * - top flops, ``core_clk``
     - 15,000
     - egress buffers 4,272, address queues 3,444, dirty and pseudo-LRU bits
       1,792, bus registers 2,100, L2 and dispatcher registers 2,100, gather
       and fabric registers 820, control
   * - top cell area
     - 6,100 um²
     - 15,000 x 0.365 + 9,000 x 0.07
   * - slice size
     - 54.38 x 166.32 um
     - derived in `Slice size`_
   * - column width
     - 106 um
     - derived in `Center column and outline`_
   * - outline
     - 349.5 x 174.4 um
     - derived in `Center column and outline`_

Sign-off names
--------------

The levels are ``anser_slice`` and ``anser_top``, configured in
``signoff/anser_slice.toml`` and ``signoff/anser_top.toml`` with the
specification's limits. The testbench prints ``FIGURE lines_per_kcycle N``
from the sustained workload run (``+test=workload``), against at least 950, and
``FIGURE latency_cycles N``, the largest uncontended latency measured, from
each run that measures latency, against at most 19.
