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
most three rows are ever waiting, so a depth of 4 leaves one spare. Egress
reads a line's rows only after all of them are written. ``cfg_compress_en`` is
sampled with a line's first beat.

The pipeline below counts edges from the edge that captures a line's last beat
in the ingress register. The residuals and their byte counts wait one stage in
the alignment register while the chooser maps are composed, and the chooser
loop then selects between them. The row writes take one to three cycles, and
the table shows the worst case, a last group that completes three rows. Such a
group starts in the line's first row, so no earlier row of the line is still
queued.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered result
   * - 0
     - last beat in the ingress register, raw buffer write issued
   * - 1
     - residuals of both predictions, their leading-zero byte counts
   * - 2
     - composed chooser maps (each word's choice for each counter value at
       the start of the beat), residuals and byte counts in the alignment
       register
   * - 3
     - chooser loop, selected residuals, codes, word offsets within the
       group, byte total of the group
   * - 4
     - offset loop, crossbar output (words packed behind the codes) in the
       packed register, *S* known
   * - 5
     - group shifted to its line offset, partial row in the staging
       register, completed rows in the queue, line recorded by egress
   * - 6 to 8
     - rows written to the compressed buffer, one per edge, line ready at 8
   * - 9
     - first row read (the SRAM samples the read address)
   * - 10
     - first beat in the egress register

A compressed line whose last group completes fewer rows is ready one edge
earlier for each row fewer. A raw line is ready at edge 5 and read at edge 6,
because its rows were written as the beats arrived. The egress register takes
the SRAM output through one 2:1 selection, which fits the 320 ps read budget in
`Memories`_.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - L2 ingress
     - beat counting and ``*_ready`` from reserved slices; the L2 data pins
       feed the column registers of the ingress buses directly, with no input
       register
   * - dispatcher
     - slice reservation by credits, ``SLICE_EN`` and idle bus, port fairness,
       four ingress bus registers, dispatch-order queue with the line
       addresses
   * - collector
     - egress buffers of four beats per slice, which register the egress
       buses, in-order merge, 256-to-512 gather, fabric port registers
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
a read-modify-write of one 64-bit word. Each bank keeps six open words in
flops and writes every update through, so the macro is current whenever no
read is in flight. An update to an open word is merged and written in one
cycle. An update to another word reads its row in one cycle and writes it in
the next. The read fills a free open word, or else the lowest one that none of
the bank's last seven writes used (a 3-bit count per word). When every open
word was written that recently, the row is written without being kept, so
that up to eight rows of one bank taken in turn leave six open rather than
displacing each other at every update. A four-entry queue in front of each
bank absorbs the read cycles while stage 3 hands hits to the banks in order.

The cache therefore sustains one update per cycle for up to eight sequential
streams taken in turn unless one bank takes every update. A bank that holds the
current words of seven or eight of them serves six from open words and the
others in two cycles each. With random regions, three to eight streams spread
their current words over the four banks, but three or more often meet in one
bank for a stretch of words, which two open words could not serve. A new word
in a bank that takes every update still costs one cycle, so two sequential
streams whose current words share a bank run at about 32 lines in 33 cycles,
and a run of hits that opens a new word of one bank on every update takes two
cycles each, which is the bank port's limit.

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
own chains use bits 40 to 71. The flow stitches the chains by location and
balances their lengths. The counts below are those of the scan stitching at
global placement in the build of the six-word metadata banks (RTL of commit
08845f6).

.. list-table::
   :header-rows: 1

   * - Level, domain
     - Chains
     - Flops at most (chains x 512)
     - Flops on the chains
     - Chain lengths
   * - slice, ``core_clk``
     - 10 per slice
     - 5,120
     - 4,020
     - 402 each
   * - top, ``core_clk``
     - 31
     - 15,872
     - 13,399
     - 30 of 433, one of 409
   * - top, ``hclk``
     - 1
     - 512
     - 57
     - 57

The top's 13,461 flops include five that stay off the chains, the two stages of
the core reset synchronizer and the first stages of three synchronizers. At
100 MHz the longest chain, 433 flops, shifts in 4.3 us.

Floorplan
---------

The outline is a rectangle about twice as wide as tall. From west to east it
holds ``u_slice0``, ``u_slice1``, the center column, ``u_slice2`` and
``u_slice3``, with plain channels of 5 um between them and a margin of 3 um at
the west and east die edges for the tie cells of the outer slices' unused
feedthrough inputs. The west slices are placed R0 and the east slices MY, so
each slice's center edge faces the column. The top's core starts two rows
(0.54 um) above the south edge, because a rail on the die edge loses its vias.
Above that, a strip of 30 rows (8.1 um) under the slices carries the clock,
reset, scan and configuration nets to the slices' control pins, so the slices
stand 8.64 um above the south edge.

Slice size
~~~~~~~~~~

The placed slice's cells and macros must fill 56% of its core. The core is the
slice less one row at the north and south edges, for the same reason as at the
top. The height is 616 rows (166.32 um). It was derived from the estimated area
for a 2:1 outline, and it stays because the top's rows, the corridor bands and
the pin tables rest on it. The width follows from the place-stage cell area in
*Slice outline, routing and first sign-off run*:

* macros: 4 x 8.36 x 33.6 + 4 x 8.36 x 28.0 = 2,060 um²
* cells with scan flops, taps and repair buffers: 3,491 um²
* core: (3,491 + 2,060) / 0.56 = 9,913 um² over 614 rows (165.78 um)
* width: 9,913 / 165.78 = 59.79 um, rounded up to 1,108 sites of 0.054 um

The slice is 59.832 x 166.32 um with a core of 9,918.9 um², which its placed
cells, taps and macros fill to 56.00% in that run. The floorplan check holds
global placement and the place stage to 56% within 0.5 points. The clock tree
and hold repair add cells later (58.36% after the clock tree in the same run).
The first synthesis alone, with its flops swapped for scan flops, fills 53.03%
of the core, because placement adds taps and buffers.

Inside the slice, drawn as the west slice, data flows from the north-east
corner (ingress) to the south-east corner (egress). The macros stand in two
columns along the west edge, the raw buffer outermost, both flipped (MY) so
that their M4 pins, on the left edge in the LEF, face the logic, with a 2 um
pin-access channel between the columns and a 1 um halo. The raw column
(134.4 um) is centered, leaving 16.0 um at each end, and the compressed column
(112.0 um) is centered, leaving 27.16 um at each end. The logic region starts
19.76 um from the west edge and is 40.07 um wide.

The feedthroughs cross in two corridors placed in those 27.16 um bands, ingress
at the north (y 139.16 to 166.32) and egress at the south (y 0 to 27.16). The
macros block M1 to M4 only, so the corridors run on M6 over the raw column and
on M4 and M6 through the logic. Over the compressed column M6 is left to the
raw buffer's nets, which cross it to reach the logic. Pins in a band beside the
raw column get their first repeater just past that column, about 9.4 um in,
while the others get it at the edge. Partial placement blockages (40%) keep
the density of repeater sites low along both edges of each corridor during
global placement. The legaliser takes them as hard blockages, so they are removed
once global placement is done, and each feedthrough wire's two end buffers
are then fixed at their pins' first free cell sites before any legalisation
(*Repeaters*, in `Bus plan`_).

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
     - 1,246 on the edge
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
L2 pins, the metadata macros as one block in the middle band, and the
collector, metadata controller and register block above the south pins.

Every signal pin of ``fakeram_256x64`` and ``fakeram_256x128`` is on M4 at one
edge, so each macro is turned to face either logic or a pin-access channel.
From west to east the block holds the tag array (R0) with its pins facing the
logic to the west, a 6.0 um pin-access channel, the column of banks 0 and 1
(R0) with their pins in that channel, and the column of banks 2 and 3 (MY) with
their pins facing the logic to the east. The two bank columns stand back to
back, 2.16 um apart (their 1.08 um halos). The block is 16.72 + 6.0 + 16.72 +
2.16 + 16.72 = 58.32 um wide and 84.0 um tall. It is centered in the column,
and its middle lies at the slices' middle height, snapped to 2.16 um.

The column's width was set by area at 48% over the top's core of 646 rows
(174.42 um) when the outline was frozen, and the flow now takes it as a fixed
132.246 um, so that later cells raise the column's utilization and leave the
outline alone. Sized at the slice's 56%, the column's cells and memories
covered 66% of it after the clock tree, because scan, the tree and repair grew
the cells by 30%, and the first detailed route still had 13,400 markers after
its second pass (*Top route, first pass*). At 48% the same growth leaves about
57%.

* macros: 4 x 16.72 x 42.0 + 16.72 x 84.0 = 4,213 um²
* cells at freeze: every synthesized cell of the top after the scan swap,
  buffers and ties included, close to 6,900 um²
* width: (cells + 4,213) / 0.48 / 174.42, rounded up to sites, which gives
  132.246 um, built from x 132.704 to 264.952 um between the slices'
  channels (113.6 um at 56% in *Top placement*)
* the six-word metadata banks add about 940 um² of cells after the scan
  swap (7,801 um² in all), which fill 52.1% of the column at synthesis

Of those cells, the 34,891 logic cells (11,764 flops and 317 clock gates among
them) hold 6,055 um² at synthesis (*Top placement*). The pins do not set the
width. In that run the 1,112 L2 pins, on every second M5 and M7 track clear of
the supply straps, span 75.3 um of the column's north edge, and the 972 south
pins (fabric, metadata, AHB-Lite, clocks, resets, scan) are centered on the
column. The south pins count as centered when the middle of their span lies
within 0.5 um of the die's center line, since the M5 pin positions are 0.096 um
apart.

The outline follows from the parts. Its width is 2 x 3.0 um of margin,
4 x 59.832 um of slice, 4 x 5.0 um of channel and the column, and each slice
is then moved east onto the top's M5 tracks, by a few hundredths of a micron.
Its height is 0.54 + 8.1 + 166.32 + 0.54 = 175.5 um (the margin below the core,
the strip, the slice, and a margin of two rows above it). The table
gives the positions before that snapping. They are estimates, and the outline
that the flow builds is the one reported in *Top placement*.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - x from, estimate (um)
     - x to, estimate (um)
   * - west margin
     - 3.0
     - 0
     - 3.0
   * - ``u_slice0``
     - 59.832
     - 3.0
     - 62.83
   * - ``u_slice1``
     - 59.832
     - 67.83
     - 127.66
   * - center column
     - 132.2
     - 132.66
     - 264.86
   * - ``u_slice2``
     - 59.832
     - 269.86
     - 329.69
   * - ``u_slice3``
     - 59.832
     - 334.69
     - 394.52
   * - east margin
     - 3.0
     - 394.52
     - 397.52

The outline is therefore about 397.5 x 175.5 um, 2.27 times as wide as tall.
The slices stand from y 8.64 to 174.96 um. The middle half of the north edge
runs from x 99.41 to 298.24 um, so the L2 pins over the column lie within
it. Positions are snapped to the top's rows and sites. The outer slices'
unused ``ftc_*`` inputs are tied off in the channel next to them and their
unused ``fto_*`` inputs in the die-edge margin. Their feedthrough outputs stay
open.

The 30-row strip carries 25 control nets per slice, so at most 50 nets run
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
     - 12 pairs over the whole slice at a 5.232 um pitch, the outer pairs
       about 1 um inside the west and east edges
   * - slice
     - M6
     - horizontal
     - pairs at a 5.4 um pitch between the corridor bands (y 27.16 to
       139.16), two pairs in each band that stop short of the edges, supply
       pins
   * - top
     - M7
     - vertical
     - straps at a 10.8 um pitch over the slices, joined to their M6 supply
       pins, and over the column and strip, with a pair just outside the east
       metadata bank column
   * - top
     - M8, M9
     - horizontal, vertical
     - mesh (M8 at 10.8 um, M9 at 21.6 um with its pairs centered on the
       die), fed at points on the M9 straps that stand for the chip grid

The static IR-drop limit of 3% per rail is shared, 1% inside a slice and 2% at
the top, because the drops of the two levels add. The metadata memories' grid
takes no halo, because the core grid drops its vias inside one and the rows
beside the memories were then fed only from the block's far ends. Strap widths
and pitches are set by IR runs at an input activity of 0.1, which the
workload's own activity has not yet replaced. The macros' estimates add 12.0
mW per slice and 11.0 mW in the top. Sign-off adds them to the macros' Liberty
power, so that the register files draw 56.1 of a slice's 65.4 mW there
(design review, row H1).

Every M6 strap of the slice is a supply pin, so the cells in a corridor band
are fed from the nearest M6 pair through the 0.12 um M5 straps. Without pairs
in the bands that run is about 27 um at the south end and 30 um at the north
end, and it set the slice's drop. Each band therefore holds two M6 pairs, which
cut the run into an end overhang and two spans twice as long (pair centres at
y 5.79, 16.82, 147.93 and 160.01 um). The band pins take up to 63% of the M6
tracks, so the band pairs must not take tracks from them. The pairs stop 0.872 um
short of the west and east edges, and the two pairs over the raw column stop
0.8 um east of its halo, where the raw column leaves only M5 and M6 for the
feedthroughs. The pins are then spread over every M6 track of the band, as
without the pairs, and a wire on a pair's track leaves it within the 0.8 um.

The outer M5 pairs stand about 1 um inside the edges, so that no row end hangs
more than about 1 um of rail beyond a strap and no via stack lands next to the
M4 feedthrough pins on the east edge. The floorplan stops when a supply wire or
via pad stands closer to a signal pin than the layer's spacing.

Bus plan
--------

No bus has a pipeline station, so outer and inner slices have the same
latency. The table below is the bus plan, and ``make bus-plan`` reads the same
file to hold the routed top and the final slice to it. Each bus is given once
for the inner slices, whose own pins face the column, and once for the outer
slices, whose buses cross an inner slice's feedthrough.

.. csv-table:: Bus plan
   :file: bus_plan.csv
   :header-rows: 1

The columns that are not self-evident:

* *Cycles* is the bus's share of the line latency, from the column register
  to the slice's port register or back. It is one cycle plus one per station,
  as counted in `Latency budget`_.
* *Carried by* names the inner slice whose feedthrough carries an outer bus,
  paired in order with *Slices*. A slice that carries no bus has its
  feedthrough inputs tied off, the ``ftc`` inputs in the channel beside its
  center edge and the ``fto`` inputs in the die-edge margin, and its
  feedthrough outputs open.
* *Repeaters* counts the buffers and inverters per bit on the slice's part
  of the bus. Hold delay cells are not counted. An own bus has one port
  buffer at each pin. A feedthrough wire has a buffer at the first cell site
  from each of its pins, or just past the raw column for the pins beside it,
  and a third near mid-slice only where the wire between those two would
  miss the 320 ps slew limit at the far buffer. The two end buffers stand
  within the given distance of their pin's first cell site. The distance
  counts in from the end of the cell's row that faces the pin, or from the
  first site past the raw column where the macros take that end (a row cut
  shorter by the compressed column's halo counts from there too), plus the
  distance across rows from the pin's height. The slice's global placement
  fixes them on the free site of the band with the least such distance, in
  rows at least 0.5 um inside the band (``flow/anser_slice/feedthrough.tcl``).
  No buffer is added, removed or resized on those wires afterwards; the
  slice's ECO may still change a cell's threshold flavour.
* *Top layers* are the top's signal layers. A top wire of a bus runs only in
  the column and the channels, never over a slice or in the strip. The
  top's global route blocks M7 over each slice, so that the router reaches
  a slice pin on M6 from the channel.
* *Pins at* gives the layer and edge of the own, ``ftc`` and ``fto`` pins,
  drawn as the west slice, and the corridor band that holds them. East is
  the center edge.
* *Corridor* gives the layers of the feedthrough wires inside the slice,
  which are the slice's signal layers. Every cell of a feedthrough wire
  stands in the wire's band, and the wire itself passes the band's edges
  only by the reach of pin access (see `Checking the routed design`_).

The flow sets one routing layer range for each level and none for single
nets, so the router puts the top's bus wires on M2 to M7 and the
feedthroughs on M2 to M6, like any other net. ``make bus-plan`` prints the
share of each bus's wire on M4 to M6. The slice passed sign-off, slew
included, with only the two pin buffers on every feedthrough wire, and
timing and congestion closed at both levels with these wires. An earlier
form of this plan asked for three buffers per wire, spans of at most 32 um
and M4 to M6 for every bus wire. The change is recorded in the design
review, row A1.

Each slice instance contains all 526 feedthrough wires with their repeaters
(1,052 cells), but only those in ``u_slice1`` and ``u_slice2`` carry
traffic. The longest bus is about 105 um of repeated wire from register to
register, estimated at 100 to 130 ps at the slow corner. With clock to output,
setup, 30 ps of uncertainty and 5% OCV it uses about 30% of the period, so no
station is needed. Reserving the corridors inside the slice carries the top's
routing needs down to the block, as described in *VLSI Design Flow: RTL to
GDS*, lecture 37 (Chip Planning), on hierarchical design implementation.

Checking the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bus-plan`` reads the top's and the slice's final databases and prints
one line per bus, position and check. It fails on any difference from the
table and on any bus that it cannot find. For every bit it checks:

* stations, counted on the netlists of both levels from the column register
  to the slice's port register. A flop counts as a station when its data
  input comes through repeaters from one register or pin and its output
  goes through repeaters to one register or pin, scan chain aside.
* column registers, as named in the table's *Column register* column. A
  name is the register's RTL name without bit and generate indices and
  without the cell type that synthesis appends, so
  ``col_ing_data\[256\]$_DFF_P_`` reads ``col_ing_data``, and ``*``
  matches any text. A bus that the column drives must come from one of its
  column registers through repeaters and stations only. A bus that the
  slice drives is followed from the pin through repeaters, stations and
  logic to the first flops, and every flop reached, clock gates included,
  must be one of its column registers. On the built top ``egr_valid``
  reaches its slice's entry valid bits, write pointer and entry clock gates
  through logic, and the other egress bits reach the four entry registers
  of their slice directly. The registers and the logic before them must
  stand between the inner slices. A flop put between the pin and the column
  register therefore fails, with or without a gate ahead of it, either as a
  station that the table does not plan or as a register that it does not
  name.
* feedthroughs, as a complete path of repeaters between the two pins of
  every wire in the slice, the carrying slices joining the column to the
  outer slice bit for bit, and the tie-offs of the other two slices.
* layers, for every wire piece of the bus's nets in the top and of the
  feedthrough nets in the slice. A top piece must also lie in the column or
  a channel. A wire within 1 um of a pin of its net counts as pin access and
  is not held to the table. Corridor wire must not pass its band's edges by
  more than that reach, which a repeater in the band's edge row needs for
  its pins. No corridor wire may run on M6 over the compressed column
  between the bands, because those tracks are left to the raw buffer's nets.
  The pins are checked on their layer, edge and band in the slice, and on
  the center or outer edge of each instance in the top. Each ``fto`` pin
  must lie on the track of its own-bus twin, within half the M6 pitch
  (0.032 um), so that an outer bus crosses the channel straight.
* repeaters, as in the table. A feedthrough wire must have two or three,
  each of its cells must stand wholly in its band, and its first and last
  cell must stand within the table's distance of their pin's first cell
  site, counted as in *Repeaters* above. The own buses' port
  buffers are checked, and the top's own drivers between the column register
  and the slice pin are printed but not planned.

Some figures are printed as information and not held: the share of each
bus's wire on M4 to M6 at each position and in the corridor, the total
corridor wire outside its band, and the longest span of every bus. A span is
the Manhattan distance between a pin and its repeater or between neighbouring
repeaters, centre to centre. The check does not time the wires, so it cannot
tell whether a wire with two buffers needed a third. The slew at every
buffer input is held to its limit by the slice's sign-off timing.

``tests/busplan/run.sh`` runs the check on copies of the table that claim a
station, put the own ingress pins on another layer, plan four or one buffers
per outer ingress feedthrough wire, name the dispatcher's ``data_q`` as the
inner ingress column register, leave the write pointers out of the outer
egress column registers, or name a bus that the slice does not have. Each
copy must exit non-zero and show a failure that the real table does not.
It also runs the check on copies of the final slice with the
``fto_ing_data`` pins in reverse order, with an M5 piece of a feedthrough
wire 6 um below its band, and with an M6 piece over the compressed column
0.5 um below the band, and each copy must fail its own rule.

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

Rebuilt budgets
~~~~~~~~~~~~~~~

The first full pass measured, by flat timing of the routed top with its four
slices, the time that the top and the other slices take outside each slice
port, at the worst of the four positions (*Top repair rounds*, section *Flat
timing*). On a bus that crosses two slices, that outside time holds the other
slice's inside time as built. The budgets are therefore split per bus: the
driver's output delay and the receiver's input delay must add up to at least
970 ps (the period less the setup uncertainty) plus the channel, and every
piece keeps at least its flat figure. The top's own pieces get their flat
figure plus about 20 ps where the bus has room. Minimums carry 20 ps too,
rounded down to 10 ps, and minimums that flat timing shows to be 20 ps clear
of zero stay at 0. The ``fto_egr`` inputs keep a minimum of 30 ps, because
with 0 their feedthrough had to supply the whole hold time of its output
(design review, row B6).

The slice's constraints in both modes carry the budgets in the table. Flat
figures are outside delays from the mean clock arrival at the slice's flops,
before an input and after an output, in ``func`` unless marked.

.. list-table::
   :header-rows: 1

   * - Ports
     - Flat maximum (ps)
     - Flat minimum (ps)
     - Budget maximum (ps)
     - Budget minimum (ps)
   * - ``ing_*`` inputs
     - 591
     - 10
     - input delay 672
     - -10
   * - ``egr_credit``
     - 372
     - 49
     - input delay 670
     - 0
   * - ``ftc_ing_*`` inputs
     - 410
     - 8.5
     - input delay 440
     - -20
   * - ``fto_ing_credit``
     - 278
     - 103
     - input delay 340
     - 0
   * - ``fto_egr_*`` inputs
     - 297
     - 55.8
     - input delay 360
     - 30
   * - ``ftc_egr_credit``
     - 235
     - 48
     - input delay 260
     - 0
   * - ``core_rst_n``
     - 402
     - 154
     - input delay 410
     - 0
   * - ``cfg_*``
     - 473
     - 52
     - input delay 540
     - 0
   * - ``scan_en``, ``test_mode``
     - constant
     - constant
     - input delay 500
     - 0
   * - ``scan_in``
     - 647 (4,149 in ``shift``)
     - 12
     - input delay 720 (4,220 in ``shift``)
     - -10
   * - ``egr_*`` outputs
     - 448
     - -30
     - output delay 640
     - -50
   * - ``ing_credit``
     - 186 (223 in ``shift``)
     - 4
     - output delay 650
     - -20
   * - ``fto_ing_*`` outputs
     - 277
     - 28
     - output delay 305
     - 0
   * - ``ftc_ing_credit``
     - 82 (120 in ``shift``)
     - 5
     - output delay 170
     - -20
   * - ``ftc_egr_*`` outputs
     - 355
     - -21
     - output delay 380
     - -50
   * - ``fto_egr_credit``
     - 232
     - 47
     - output delay 310
     - 0
   * - ``scan_out``
     - 639 (4,138 in ``shift``)
     - 49
     - output delay 640 (4,160 in ``shift``)
     - 0

The ``func`` maxima of ``ing_credit`` and ``ftc_ing_credit`` read 36 ps low,
for the reason given at the end of this section. Their ``shift`` figures are
the true ones for both modes.

``scan_en`` and ``test_mode`` are constant in both slice modes, so their
500 ps is nominal. The four buses that cross two slices, with the slice's
inside budget against the inside time that flat timing read:

.. list-table::
   :header-rows: 1

   * - Bus
     - Driver's inside (flat)
     - Channel
     - Feedthrough inside (flat)
     - Top
     - Sum (ps)
   * - outer egress
     - 330 (288.7)
     - 22.7
     - 230 (138.3)
     - 380
     - 962.7
   * - outer ingress
     - column 440
     - 5.7
     - 225 (223.1)
     - ``ing`` inside 298 (292.1)
     - 968.7
   * - ingress credit
     - 320 (276.0)
     - 7.6
     - 460 (95.5)
     - 170
     - 957.6
   * - egress credit
     - column 260
     - 0
     - 400 (138.7)
     - ``egr_credit`` inside 300 (239.7)
     - 960.0

The outer ingress is the tight bus. The column takes 410 ps from its ingress
register to a pin one channel away, and the ingress feedthrough takes 223 ps
against 138 ps for egress over the same width, so that bus has only 39 ps of
room in flat timing and its slice pieces keep 7 to 8 ps. The core reset
keeps 17 ps inside (560 ps against 542.7 ps, read at the strip's slew) and
8 ps at the top. Functional ``scan_out`` has 5 ps of room in all and keeps
about 4 ps at each level. The slice's bus inputs are timed with a
``BUFx4_ASAP7_75t_R`` drive and its reset, configuration and scan inputs
with an ``HB1xp67_ASAP7_75t_R`` for setup, not at the slew of the top's
wires, so its own figures for these three are optimistic. The slice of the first full pass met these budgets,
with +9.95 ps setup at the slow corner and +3.9 ps hold at the fast corner,
and the slice rebuilt on them passes its sign-off with +8.4 ps setup and
+4.5 ps hold (*Slice port budgets rebuilt*, section *Slice on the split
budgets*).

Flat timing of the closed top on the rebuilt slice (*Top closed on the new
slice*, section *Flat timing*) kept every port group within the budgets of
that time in both modes. Its joined buses need 992.2 ps (egress), 975.7 ps (ingress
credit), 977.3 ps (outer ingress) and 970.6 ps (egress credit) against
1,000, 990, 980 and 980 ps of budget.

Flat timing of the clean build of commit a5cf432 (``make flat-timing``,
``build/flat/port_budgets_func.txt``) used more than three of those budgets
while meeting timing: the ``ftc_ing_*`` inputs arrived 431 ps after the mean
clock against 430 ps at ``u_slice1``, and the scan inputs 697 ps against
660 ps (4,193 against 4,170 ps in ``shift``) at ``u_slice3``. The budgets in
the table are moved to cover them. The scan inputs take 720 ps
(4,220 ps in ``shift``), which the slice's scan inputs into their first flops
have room for. The outer ingress has no room to spare: its pieces read
431 ps (column), 6 ps (channel), 223.1 ps (feedthrough inside) and
292.1 ps (``ing`` inside), 952 ps of the 970 ps that the period less the
setup uncertainty leaves. The column's piece takes 440 ps, the feedthrough
keeps 225 ps inside (``fto_ing_*`` outputs at 305 ps), and the ``ing_*``
inputs take 672 ps, which leaves that slice 298 ps inside and the joined
``fto_ing`` to ``ing`` pair 977 ps for the 976 ps that it needs. Every piece
keeps at least its flat figure; the slice's own figures against these
budgets come from its sign-off run on the build that uses them. The table's
flat columns keep the first full pass's figures.

Flat timing of the clean build of commit 32565ef, which uses those budgets,
covered them all but two while meeting timing: the ``cfg_*`` inputs arrived
521 ps after the mean clock against 500 ps at ``u_slice0`` in both modes, and
the ``ftc_ing_credit`` output's outside path took 152 ps against 140 ps in
``shift`` (115 ps in ``func``). ``cfg_*`` comes from the register block in
the column's middle over the south strip, and ``u_slice0`` is the farthest
slice. The ``cfg_*`` inputs now take 540 ps, the flat figure and about
20 ps, which the slice's configuration paths have room for: their worst path
inside the slice of that build kept 234.6 ps at the slow corner against
500 ps. The ``ftc_ing_credit`` output takes 170 ps in both modes. Its ``func``
figure of 115 ps was read 36 ps low. The pin table took each output's
required time from the pin, and there it kept the clock reconvergence credit
of the core reset's path into the same dispatcher credit flops, a path that
test mode holds constant in ``shift``. The credit path itself is the same in
both modes and takes 151.7 ps at ``u_slice1``, so flat timing now builds the
pin table with that credit removed. ``ing_credit`` read low by the same
36 ps and stays well inside its 650 ps. No budget is lowered, so no slice
constraint becomes easier. The top gains 40 ps for ``cfg_*`` and 30 ps for
``ftc_ing_credit``, which it already took, and the slice's credit
feedthrough keeps 460 ps inside against the 143.5 ps read flat. At ``u_slice0`` flat timing reads 521.1 ps outside and
211.7 ps inside for ``cfg_*``, 732.8 ps of the 970 ps.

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
   * - L2 ingress and dispatcher, slice beat 3 in the column register
     - 2
     - 2
     - 2
     - 2
   * - bus to the slice's ingress register (no station)
     - 1
     - 1
     - 1
     - 1
   * - predictor, chooser maps, chooser loop and coder (edges 1 to 3)
     - 3
     - 3
     - 3
     - 3
   * - offset loop, crossbar, staging (edges 4 and 5)
     - 2
     - 2
     - 2
     - 2
   * - row writes (edges 6 to 8)
     - 3
     - 3
     - 3
     - 3
   * - buffer read, egress register (edges 9 and 10)
     - 2
     - 2
     - 2
     - 2
   * - bus to the collector's egress buffer (no station)
     - 1
     - 1
     - 1
     - 1
   * - second slice beat in the egress buffer
     - 1
     - 1
     - 1
     - 1
   * - gather into the fabric register
     - 1
     - 1
     - 1
     - 1
   * - total, limit 19
     - 16
     - 16
     - 16
     - 16

The testbench's ``latency`` run sends lines whose last group completes three
rows to each slice alone and measures 16 cycles at all four slice positions
(``FIGURE latency_cycles 16``). Three cycles remain against the limit, and a
station on either bus would cost one of them.

Sizes from the first synthesis
------------------------------

The floorplan rests on the sizes below. Each one names the run that measured
it, and in this table the outline is the one estimate left. The outline is
fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - slice cells at synthesis
     - 22,260 at ``SLICE_WORDS`` = 8 (19,411 at 4)
     - *First synthesis and the choice of SLICE_WORDS*
   * - slice flops, clock gates
     - 4,020, 10
     - as above
   * - slice cell area at synthesis
     - 2,907 um²
     - as above
   * - slice cell area at placement, with scan flops, taps and repair buffers
     - 3,491 um²
     - *Slice outline, routing and first sign-off run*
   * - slice size
     - 59.832 x 166.32 um, 56.00% placed
     - derived in `Slice size`_
   * - top cells at synthesis
     - 37,616, or 34,891 without buffers, ties, slices and memories
     - *Top placement*
   * - top flops, clock gates
     - 11,764, 317 (13,461 and 337 on the six-word banks, synthesis of
       commit 08845f6)
     - as above
   * - top cell area at synthesis
     - 6,055 um² of logic cells
     - as above
   * - column width
     - 132.248 um
     - derived in `Center column and outline`_, built in *Top route*
   * - outline
     - 397.656 x 175.5 um
     - derived in `Center column and outline`_, built in *Top route*

The top holds far more cells than the specification's estimate of 16,000,
because its logic maps to many small cells. It has fewer flops than the 15,000
first estimated, because the dispatch-order queue carries the line addresses
and the RTL has no per-slice address queues. The synthesized count is above the
specification's ceiling of 32,000 cells for the top and below the 48,000 (1.5
times that ceiling) allowed for a synthesized netlist.

Sign-off names
--------------

The levels are ``anser_slice`` and ``anser_top``, configured in
``signoff/anser_slice.toml`` and ``signoff/anser_top.toml`` with the
specification's limits. The testbench prints ``FIGURE lines_per_kcycle N``
from the sustained workload run (``+test=workload``), against at least 950, and
``FIGURE latency_cycles N``, the largest uncontended latency measured, from
each run that measures latency, against at most 19.
