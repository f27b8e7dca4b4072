Anser-CMP interface specification
=================================

Anser-CMP takes 128-byte lines of 32 FP32 words from two L2 write-back ports,
compresses each line, and sends it on one fabric port together with its line
address and size. A cache of 2-bit size codes, filled and written back over the
metadata port, records the size of every line sent. An AHB-Lite port gives
access to control, status and counters.

This document gives what you can see at the ports and in the registers. It is
written so that you can build a checking model of the block from it alone.

Clocks and resets
-----------------

=============  ================  ==================================================
Port           Period            Use
=============  ================  ==================================================
``core_clk``   1.0 ns            L2, fabric and metadata ports, and all datapath
                                 logic
``hclk``       2.0 ns or longer  AHB-Lite port, asynchronous to ``core_clk``
=============  ================  ==================================================

The register block's bounds below are given in clock cycles, and they hold at
every ``hclk`` period of 2.0 ns or longer.

``core_rst_n`` is active low and asynchronous. Its fall clears the reset
synchronizer at once. The other core-domain registers take the reset at a
``core_clk`` edge through the reset tree, which is timed to one core period,
so a fall shortly before an edge reaches them only at the next edge. Every core
output named below is therefore low from the second rising edge of
``core_clk`` after the fall, and a transfer can still be handshaken at the
first two edges. These edges count from the fall's arrival at the
synchronizer, which the constraints allow up to 1.0 ns after the pin, so
counted from the pin the outputs are low from the third edge at the latest.
The release is synchronized in two ``core_clk`` stages. The
register block sees the core reset through a two-flop synchronizer on
``hclk``, so hold ``core_rst_n`` low for at least four ``hclk`` periods (8 ns
at 2.0 ns).

``hresetn`` is the AHB-Lite HRESETn. It must be asserted and released
synchronously to ``hclk``. It resets the register block alone.

The L2, fabric and metadata partners are reset from the same pin as the core
domain. A core reset therefore ends every transfer on those ports on both
sides. A line that was partly transferred on an L2 port, a fabric line that was
partly sent, and a metadata request or response that was in flight are all
dropped, and neither side completes them after the reset. The same holds for a
transfer handshaken at the first two edges after the fall.

Core reset
~~~~~~~~~~

While the core domain is in reset, ``l2a_ready``, ``l2b_ready``, ``fab_valid``,
``md_req_valid`` and ``md_rsp_ready`` are low. After the release the metadata
controller clears the 256 rows of the tag array, which takes 256 cycles.
``l2a_ready`` and ``l2b_ready`` stay low until that clearing has finished.
Number the rising edges of ``core_clk`` from the first one after ``core_rst_n``
rises, which is edge 1. Neither port is ready at edges 1 to 259. At edge 260
``l2b_ready`` is 1, and ``l2a_ready`` is 1 unless ``l2b_valid`` was 1 at edge
259, because after a reset port A counts as the port served last. A line that
is waiting is therefore accepted from edge 260 on, and none earlier. When
``core_rst_n`` rises within the recovery or removal window of the first
synchronizer flop around an edge, it is not defined whether that edge releases
the flop, and the ports can then open one edge earlier or later than stated.

A core reset returns every core-domain register to its reset value and
empties the metadata cache. Dirty size codes that were not flushed are lost.

A core reset alone leaves the register block working. Accesses to the
hclk-domain registers (``ID`` and ``HSTAT``) complete normally. An access to a
core-domain register completes with an ERROR response from the moment the
register block sees the reset until ``HSTAT.CORE_READY`` is 1 again.
``CORE_READY`` falls at most three ``hclk`` cycles after ``core_rst_n`` falls,
and rises at most two ``core_clk`` cycles plus three ``hclk`` cycles after
``core_rst_n`` rises. A read of ``HSTAT`` returns ``CORE_READY`` as it was at
the end of the read's address phase. The first access after ``CORE_READY``
reads 1 is served normally.

Register block reset
~~~~~~~~~~~~~~~~~~~~

From the first ``hclk`` edge at which ``hresetn`` is low until it rises,
``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and the register block accepts no
transfer. The reset is synchronous, so before that edge an access that it cuts
can still show ``ahb_hreadyout`` at 0 or ``ahb_hresp`` at 1. A transfer whose
address phase is in the first ``hclk`` cycle after ``hresetn`` rises is
accepted and served.

An ``hresetn`` alone changes no core-domain register and does not stop traffic.
The only copy of each control register is in the core domain, so readback after
an ``hresetn`` still shows the values in use. An access that was in progress
when ``hresetn`` fell is abandoned. A write that was crossing to the core at that
moment either takes effect with the value that was written or does not take
effect at all. It never writes any other value.

Test mode
~~~~~~~~~

``test_mode`` and ``scan_en`` must be 0 in functional operation. With
``test_mode`` at 1 both resets are held inactive, so that scan shift is not
disturbed. ``scan_in`` and ``scan_out`` connect the scan chains, which are
described in the plan.

L2 write-back ports
-------------------

==============  ====  ======  ==================================================
Port            Dir   Width   Meaning
==============  ====  ======  ==================================================
``l2a_valid``   in    1       a beat is presented
``l2a_ready``   out   1       the beat presented in this cycle is accepted
``l2a_last``    in    1       second beat of a line
``l2a_addr``    in    41      line address (byte address bits 47:7)
``l2a_data``    in    512     beat data
==============  ====  ======  ==================================================

Port B has the same signals with the prefix ``l2b_``. A beat is accepted at a
rising edge of ``core_clk`` at which both ``valid`` and ``ready`` are 1. The
sender must hold ``valid``, ``last``, ``addr`` and ``data`` stable from the
cycle in which it raises ``valid`` until the beat is accepted. ``ready`` does not
depend on ``valid`` in the same cycle.

A line is two beats. The first beat carries words 0 to 15, the second words 16
to 31. Word *i* of a beat is ``data[32*i+31:32*i]``, and byte *j* of the line is
bits ``8*j+7:8*j`` of the word-ordered line, so the line is little-endian.
``last`` must be 0 on the first beat and 1 on the second. The block counts the
beats itself. When ``last`` does not match the count, the beat is still taken in
its counted position and the port's error bit in ``STATUS`` is set. The address
of the first beat is the line's address, and the second beat's address is
ignored. The beats of one line may be separated by idle cycles.

Each port can sustain one beat per cycle, and the two ports together one line
per cycle, when the lines compress to 64 bytes or less and the metadata cache
hits at its sustained rate (*Metadata cache*). ``ready`` is low while the core is in reset or clearing its tags. Once a
first beat is accepted, ``ready`` stays 1 until the line's second beat is
accepted. For a first beat, ``ready`` is low while no enabled slice can take a
new line and while the block is stalled by the fabric or metadata ports. It is
also low on the port served last while the other port is waiting. When only
one new line can be accepted, ``ready`` is 1 on one port at most. A port that
is waiting alone gets it at the next edge, so its line can be accepted from
the second edge after the one at which it started waiting. Otherwise the port
not served last has it. When
``CTRL.SLICE_EN`` is 0 no line is accepted.

Order and fairness
~~~~~~~~~~~~~~~~~~

A port is waiting after an edge at which it presented a first beat that was
not accepted. Because ``ready`` does not depend on ``valid`` in the same cycle,
a port that raises ``valid`` is not yet waiting in that cycle.

Lines leave on the fabric port in the order in which their first beats were
accepted. When the first beats of a line on each port are accepted at the same
edge, the port A line goes first. Two write-backs of the same line address,
on one port or on both, therefore leave and update the metadata in that order.

When both ports are waiting with a first beat and only one new line can be
accepted, the line is taken from the port that was not served last. While both
ports keep a line waiting, neither port has more than one line accepted
between two lines of the other.

Fabric port
-----------

==============  ====  ======  ==================================================
Port            Dir   Width   Meaning
==============  ====  ======  ==================================================
``fab_valid``   out   1       a beat is presented
``fab_ready``   in    1       the partner accepts the beat
``fab_last``    out   1       last beat of the line
``fab_addr``    out   41      line address
``fab_size``    out   2       size code of the line
``fab_bytes``   out   8       bytes of the line that carry data, 12 to 128
``fab_raw``     out   1       the line is sent uncompressed
``fab_data``    out   512     beat data
==============  ====  ======  ==================================================

A beat is transferred at a rising edge with ``fab_valid`` and ``fab_ready`` both
1. The block holds every fabric output stable while ``fab_valid`` is 1 and
``fab_ready`` is 0. ``fab_addr``, ``fab_size``, ``fab_bytes`` and ``fab_raw``
are the same on every beat of a line. Beat 0 carries bytes 0 to 63 of the
output line, at ``fab_data[8*j+7:8*j]`` for byte *j*, and beat 1 carries bytes
64 to 127. A line of 64 bytes or less is one beat. Bytes at and beyond
``fab_bytes`` within the last beat are 0.

==========  ===============================  ============  =========
Size code   Line sent as                     fab_bytes     Beats
==========  ===============================  ============  =========
0           compressed, 12 to 32 bytes       12 to 32      1
1           compressed, 33 to 64 bytes       33 to 64      1
2           compressed, 65 to 96 bytes       65 to 96      2
3           raw, the input line unchanged    128           2
==========  ===============================  ============  =========

Compressed line format
----------------------

Take the line's words *w0* to *w31* as unsigned 32-bit values, and let
*w(-1)* = *w(-2)* = 0.

Predictions
  The last-value prediction of word *i* is *w(i-1)*. The stride prediction is
  2 *w(i-1)* - *w(i-2)*, modulo 2^32.

Residuals
  Each residual is the word XOR its prediction. Its leading-zero byte count
  *lzb* is the number of zero bytes above its highest nonzero byte, counted
  from bits 31:24 down, so 0 to 4, and 4 only for a zero residual.

Chooser
  A 2-bit counter *c* is 1 at word 0 of every line. Word *i* uses the stride
  residual when *c* is 2 or 3, and the last-value residual otherwise. After word
  *i*, *c* counts up (saturating at 3) if the stride residual has more leading
  zero bytes than the last-value residual, counts down (saturating at 0) if it
  has fewer, and stays if they are equal. The counter is never reset within a
  line.

Code and kept bytes
  The code of word *i* is the *lzb* of its chosen residual. The word keeps its
  low 4 - code bytes of the chosen residual, byte 0 first.

Groups
  Words 8 *g* to 8 *g* + 7 form group *g* (0 to 3). A group is 3 header bytes
  followed by the kept bytes of its eight words in word order. The header is a
  24-bit little-endian value with the code of word 8 *g* + *k* at bits
  3 *k* + 2 to 3 *k*.

Line
  The packed line is groups 0 to 3 in order. Its size *S* is 12 plus the kept
  bytes, so 12 to 140.

When ``CTRL.COMPRESS_EN`` is 1 and *S* is 96 or less, the packed line is sent
with ``fab_bytes`` = *S* and ``fab_raw`` = 0. Otherwise the input line is sent
unchanged with ``fab_bytes`` = 128, ``fab_size`` = 3 and ``fab_raw`` = 1.

For example, a line of 32 equal nonzero words has residual *w0* for word 0, and
0 for all others under either prediction (word 1's stride prediction is
2 *w0*, so word 1 uses last value while *c* is 1). With *w0* = 0x3F800000 the
codes are 0 for word 0 and 4 for the rest, the size is 12 + 4 = 16 bytes, the
size code is 0, and the output starts 0x20, 0x49, 0x92, then 0x00, 0x00, 0x80,
0x3F.

Line latency
------------

Latency is counted in ``core_clk`` cycles from the edge that accepts a line's
last L2 beat to the edge after which ``fab_valid`` is first 1 for that line.
With the block otherwise idle, ``fab_ready`` held at 1 and no metadata stall, it
is at most 19 cycles for every line at every slice position.

Metadata port
-------------

==================  ====  ======  ==============================================
Port                Dir   Width   Meaning
==================  ====  ======  ==============================================
``md_req_valid``    out   1       a request is presented
``md_req_ready``    in    1       the partner accepts the request
``md_req_write``    out   1       1 for a write-back, 0 for a read
``md_req_addr``     out   36      metadata word address (line address bits 40:5)
``md_req_data``     out   64      write-back data
``md_rsp_valid``    in    1       read data is presented
``md_rsp_ready``    out   1       the block accepts the read data
``md_rsp_data``     in    64      read data
==================  ====  ======  ==============================================

Both channels are valid/ready, with the same rules as the L2 ports: a transfer
happens at an edge with both signals at 1, and the presenting side holds its
signals stable until then. Every read request gets exactly one response, in
request order. Writes get no response. The block never has more than one read
outstanding.

A metadata word holds the size codes of 32 consecutive lines. The code of line
address *a* is at bits 2 *k* + 1 to 2 *k* of word *a* >> 5, with *k* = *a*
mod 32.

Metadata cache
~~~~~~~~~~~~~~

Every line sent on the fabric posts an update of its size code, after the
line's last fabric beat. The cache holds 1,024 words as 256 sets of four ways.
The set of word address *m* is *m* mod 256.

* A hit writes the code into the cached word and marks it dirty.
* A miss allocates a way. The victim is the lowest-numbered invalid way of the
  set, or, when all four are valid, the way that the set's pseudo-LRU tree
  points to. When the victim is valid and dirty, its word is written back first
  (``md_req_write`` = 1). The block then reads the new word
  (``md_req_write`` = 0), installs the response, applies the update and marks
  the word dirty. A write-back always precedes the read of the same miss.
* The pseudo-LRU tree of a set has three bits. Bit 0 picks ways 0 and 1 when 0
  and ways 2 and 3 when 1, bit 1 picks between ways 0 (0) and 1 (1), and bit 2
  between ways 2 (0) and 3 (1). A hit or a fill of way *w* sets the bits on
  *w*'s path to point away from *w*. All three bits are 0 after reset.

Updates are applied in the order of the fabric lines. Two updates of one word,
or of one line address, take effect in that order, and the later code wins for
the same line. An update that arrives while the word's fill is outstanding
waits for the fill and is applied after it.

Way *w* of set *s* is kept in data bank *w* ^ *f(s)*, where *f(s)* XORs the
four 2-bit fields of *s*. Each bank keeps up to six words open and applies
one hit per cycle to an open word. A hit to any other word takes one more
cycle and opens its word, in a free place or in place of a word that none of
the bank's last seven updates used. When there is no such place, the hit is
applied without opening its word, so that up to eight words of one bank
updated in turn keep six of them open. Hits go to the banks in order, and a
bank that holds four waiting hits holds back the others. A miss or an
invalidate closes every open word.

Up to eight sequential streams taken in turn therefore run at one update per
cycle unless one bank takes every update, because a bank that holds the current
words of up to eight of them serves six from open words and each of the others
in two cycles. When one bank takes every update, as for a stream whose words
all lie in one bank, each new word costs a cycle, and so does each update
beyond six open words. Nine or more words of one bank updated in turn take two
cycles each. A run of hits that each open a new word of one bank is served at
one every two cycles. When updates back up, the block holds back fabric lines,
and then the L2 ports, until they drain.

Flush and invalidate
~~~~~~~~~~~~~~~~~~~~

A flush writes back every dirty word, in order of set and then way, and marks it
clean. The words stay valid. An invalidate marks every way invalid and clean
without writing anything back, so dirty codes are lost. Writing both command
bits flushes first and then invalidates. ``STATUS.CMD_BUSY`` is 1 from the
``CMD`` write until the command has finished, including its wait for earlier
updates, and new updates wait while it is 1. A command takes effect after
every update that was posted before the core received it. Updates of lines
accepted after the ``CMD`` write has completed on the AHB port come after the
command. For lines in flight when the command is written, the point at which
it takes effect is free, so software that needs a complete image flushes after
the traffic has ended.

Register port
-------------

The AHB-Lite slave decodes ``ahb_haddr[11:2]`` when ``ahb_hsel`` is 1,
``ahb_htrans`` is NONSEQ or SEQ and ``ahb_hready`` is 1. Only word accesses
(``ahb_hsize`` = 2) are supported. Any other size, at any address, gets an
ERROR response and has no effect. IDLE and BUSY transfers get a zero-wait OKAY.
An ERROR response is the usual two cycles, the first with ``ahb_hreadyout``
low. Accesses to the hclk-domain registers have no wait states. Accesses to
core-domain registers cross to ``core_clk`` and have wait states, at most
twelve ``hclk`` cycles. An address that names no register reads 0 and ignores
writes, with no wait states, also during a core reset.

=======  ==============  ======  =====  =======================================
Offset   Name            Domain  Type   Contents
=======  ==============  ======  =====  =======================================
0x000    ``ID``          hclk    RO     0x414E5301
0x004    ``HSTAT``       hclk    RO     bit 0 ``CORE_READY``
0x010    ``CTRL``        core    RW     bit 0 ``COMPRESS_EN`` (reset 1), bits
                                        7:4 ``SLICE_EN`` (reset 0xF)
0x014    ``STATUS``      core    mixed  bit 0 ``INIT_BUSY`` (RO), bit 1
                                        ``CMD_BUSY`` (RO), bit 8 ``L2A_ERR``
                                        (W1C), bit 9 ``L2B_ERR`` (W1C)
0x018    ``CMD``         core    WO     bit 0 ``FLUSH``, bit 1 ``INVALIDATE``,
                                        reads 0
0x020    ``LINES``       core    RO     lines sent on the fabric port
0x024    ``RAW_LINES``   core    RO     lines sent raw
0x028    ``MD_HITS``     core    RO     metadata updates that hit
0x02C    ``MD_MISSES``   core    RO     metadata updates that missed
0x030    ``MD_WBACKS``   core    RO     dirty words written back
=======  ==============  ======  =====  =======================================

Bits not listed read 0 and ignore writes. ``INIT_BUSY`` is 1 from a core
reset until the tags are cleared. It falls at edge 258, with the edges counted
as in `Core reset`_, two edges before the L2 ports open. A ``CMD`` write while
``CMD_BUSY`` or ``INIT_BUSY`` is 1 is ignored.

Counters count at the edge of the event, wrap at 2^32 and are cleared only by a
core reset. A line is counted in ``LINES`` and ``RAW_LINES`` when its last
fabric beat is accepted. An update that waits for its word's fill counts as a
hit, so ``MD_MISSES`` equals the number of metadata reads.

``SLICE_EN`` selects the slices that new lines may be assigned to. A line whose
first beat is accepted after the write has completed on the AHB port uses the
new value. Lines already assigned finish in their slices. ``COMPRESS_EN`` is
taken for each line when its first beat is accepted.

Input sampling
--------------

Once both resets have ended, the block looks at each input only at the edges
given below. At every other edge an input can be unknown (X in
simulation) or change freely, and no control output depends on it. The control
outputs are ``l2a_ready``, ``l2b_ready``, ``fab_valid``, ``fab_last``,
``fab_raw``, ``md_req_valid``, ``md_req_write``, ``md_rsp_ready``,
``ahb_hreadyout`` and ``ahb_hresp``, together with ``fab_addr``, ``fab_size``
and ``fab_bytes`` while ``fab_valid`` is 1 and ``md_req_addr`` while
``md_req_valid`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Looked at
   * - ``l2a_valid``, ``l2b_valid``
     - every ``core_clk`` edge
   * - ``l2a_last``, ``l2a_addr``, ``l2a_data``, and port B's alike
     - an edge that accepts a beat on the port
   * - ``fab_ready``
     - an edge with ``fab_valid`` at 1
   * - ``md_req_ready``
     - an edge with ``md_req_valid`` at 1
   * - ``md_rsp_valid``
     - an edge with ``md_rsp_ready`` at 1
   * - ``md_rsp_data``
     - an edge that accepts a response
   * - ``ahb_hsel``, ``ahb_hready``
     - every ``hclk`` edge
   * - ``ahb_htrans[1]``
     - an ``hclk`` edge with ``ahb_hsel`` and ``ahb_hready`` at 1
   * - ``ahb_haddr[11:2]``, ``ahb_hwrite``, ``ahb_hsize``
     - the edge that ends an address phase, with ``ahb_hsel``,
       ``ahb_htrans[1]`` and ``ahb_hready`` at 1
   * - ``ahb_hwdata``
     - the data phase of a write, until ``ahb_hreadyout`` is 1
   * - ``ahb_htrans[0]``, ``ahb_haddr[1:0]``
     - never
   * - ``scan_in``
     - only in scan shift

At the edges in the table the block samples the input, and its value must be
known. An unknown value there is outside this specification. The block's
state can then become unknown, and a gate-level simulation shows unknown
control outputs after that edge. ``test_mode`` and ``scan_en`` are 0 in
functional operation, as stated under `Test mode`_.

Requests that meet
------------------

======================================================  ==============================================================
Case                                                    Outcome
======================================================  ==============================================================
same line address on both L2 ports                      both lines are sent, in first-beat order, port A first at a tie,
                                                        and the later update's code stays
two updates of one metadata word                        applied in fabric order; a hit in the word of the previous
                                                        update is merged
a fill and an update of one word                        the update waits for the fill and is applied to the filled word
flush or invalidate during traffic                      updates posted before the command are included; updates of
                                                        lines accepted after the CMD write completes come after it;
                                                        the point is free for lines in flight; new updates wait
                                                        while the command runs, so L2 and fabric traffic stop once
                                                        the update queue is full and go on after the command
AHB access to a core register during a core reset       ERROR, no effect
AHB access in the first cycle after CORE_READY rises    served normally
AHB access in the first cycle after hresetn rises       served normally
core reset alone                                        core registers to reset values, cache empty, transfers on L2,
                                                        fabric and metadata ports ended on both sides
hresetn alone                                           core keeps its registers and traffic; a crossing in flight
                                                        completes with the written value or not at all
======================================================  ==============================================================
