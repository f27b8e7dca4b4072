Anser-CMP test plan
===================

Anser-CMP is verified at its ports. A self-checking testbench drives both L2
ports and the AHB-Lite port, models the fabric and metadata partners, and
compares every fabric beat, metadata request and register value with a model
written from the interface specification. Sign-off builds the testbench with
Verilator and runs it at both levels, on RTL and netlists, for coverage and for
mutants. The slice has no bench of its own and is tested through the top, in
each of its four positions. Three runs of the project's own sit beside it: a
four-state run in Icarus, an assertion on the metadata controller's look-ahead
set read, and a scan shift simulation of the netlists.

Testbench runs
--------------

Each run starts from a power-on reset of both domains and ends with a flush,
a comparison of the metadata memory with the model, and a read of every
counter.

================  ===============================================================
Run               Cases
================  ===============================================================
``workload``      sustained lines on both ports with metadata hits, which gives
                  the line rate and the activity for power
``latency``       lines at every slice position whose last group ends three
                  buffer rows, which gives the worst latency
``sizes``         the worked format examples, the reference model's cases,
                  compressible and raw lines under back-pressure, the row write
                  queue and chooser walks in each slice
``order``         gapped beats, one address on both ports, first beats in one
                  cycle, and fairness with both ports saturated
``metadata``      the reference model's request script, evictions with a slow
                  memory, hit streams, pseudo-LRU victims in every set, flushes
                  with a late ``md_req_ready`` and during traffic
``backpressure``  long and random fabric stalls
``core_reset``    a core reset alone in mid-traffic, ``CORE_READY`` timing, the
                  first access after it, register and cache state after the
                  reset, and resets that meet a ``CTRL`` write crossing
``ahb_reset``     ``hresetn`` alone, an access to each register in the first
                  cycle after it, and ``hresetn`` during write crossings
``registers``     reset values, write masks, unmapped addresses and sizes, IDLE
                  and BUSY, ``SLICE_EN``, ``COMPRESS_EN``, error bits and ``CMD``
``random``        random lines, gaps and stalls
``md_rate``       lines accepted per 1,000 cycles on metadata hits, at least
                  950 with no metadata request in the window, for two words of
                  one bank taken in turn, two sequential streams, one stream at
                  line steps of 2, 4 and 8, and random lines over 128 words,
                  and the same stream over words that filler words push into
                  higher ways, placed by a hash of the set or so that every
                  second word change stays in one bank; and 3, 4, 6 and 8
                  sequential streams taken in turn over regions of 32 words
                  on three layouts drawn from a fixed sequence, with 300
                  cycles of warm-up and a window of 4,000 (``+layouts=``
                  and ``+layout_seed=`` sweep more layouts)
``ahb_cut``       ``hresetn`` of 1 to 3 cycles cutting a write to ``CTRL``,
                  ``STATUS`` or ``CMD`` after each of edges 0 to 11 of its data
                  phase, with other ``HWDATA`` during the reset, and the
                  register read in the first cycle after it
================  ===============================================================

The scoreboard checks the following in every cycle of every run:

* Fabric lines leave in first-beat order, port A first at a tie, each with the
  address, size code, byte count, raw flag and data that the model gives.
* Fabric and metadata outputs hold while stalled, and metadata requests match
  the model's in order.
* Neither port gets two lines while the other waits.
* Core outputs are low in a core reset, from the first edge after the fall.
  This is one edge earlier than the specification allows, and it holds in
  simulation because the reset reaches every register at the first edge.
* After every release of ``core_rst_n``, no port is ready up to edge 259, port B
  is ready at edge 260, and port A is ready at edge 260 unless port B waited at
  edge 259. The ``core_reset`` run meets both cases.

Four-state run
--------------

``make fourstate`` simulates the top in Icarus and fails when a control output
is unknown in any cycle after both resets. It runs two forms of the design. In
the RTL form every module is RTL. In the gate form Yosys maps the top's own
logic to generic gates, with flop enables and synchronous resets turned into
multiplexers, while the slices, memories and clock gates stay RTL models. The
gate form is needed because an RTL simulator takes an unknown ``if`` condition
as false. The block reads ``md_req_ready``, ``md_rsp_valid`` and
``ahb_htrans[1]`` in ``if`` statements, so in the RTL form an X on them never
spreads, whether or not the block samples it.

Each form runs two cases, and both must pass:

* ``clean``, with every input known.
* ``idle_x``, with every input X at each edge at which the interface
  specification (section Input sampling) says that the block does not look at
  it. The case counts the cycles in which each driven input was X, and fails if
  one never was.

Both cases also fail unless three fabric beats, a metadata read and the
write-backs of a flush took place. ``tests/fourstate/run.sh NAME`` drives the
input NAME to X for 20 cycles at edges where the block samples it, and then
restores it. Such a case must fail, so it is kept out of ``make fourstate``.
Each was run by hand on the current RTL with this result:

================  =========  =========  ========================================
Input at X        RTL form   Gate form  When
================  =========  =========  ========================================
``l2a_valid``     FAIL       FAIL       with ``l2a_ready`` at 1
``fab_ready``     FAIL       FAIL       with a fabric beat presented
``md_req_ready``  pass       FAIL       with a metadata read presented
``md_rsp_valid``  pass       FAIL       with ``md_rsp_ready`` at 1
``ahb_htrans``    pass       FAIL       in an address phase, ``ahb_hsel`` at 1
================  =========  =========  ========================================

In the gate form the X of ``md_req_ready`` reached ``md_req_valid``,
``md_rsp_ready`` and both L2 ready outputs within two cycles, and the X of
``ahb_htrans`` reached ``ahb_hreadyout`` and ``ahb_hresp``.

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic at each level. The counts before and after the exact check of
the first ready edge were:

=========  =================  =================  =================  =================
Level      All, before        Control, before    All, after         Control, after
=========  =================  =================  =================  =================
top        29 of 30           20 of 20           30 of 30           20 of 20
slice      30 of 30           18 of 20           30 of 30           18 of 20
=========  =================  =================  =================  =================

The surviving and formerly surviving mutants are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - First stage of the core reset synchronizer never reset (top)
     - Caught. After the first reset the stage holds 1, so the release comes
       one edge early and the L2 ports are ready at edge 259. The interface
       specification (section Core reset) now gives the exact edge, and the
       scoreboard checks it.
   * - Slice egress loads ``egr_bytes`` while ``read_valid_q`` is 0 (slice)
     - Survives. It changes only the slice's own ``egr_bytes`` while
       ``egr_valid`` is 0, which shows the byte count of the last line read
       before a core reset, or an unreset value after power-up, instead of 0.
       The feedthrough passes ``egr_bytes`` on unregistered, and the top's
       collector writes it into a beat buffer only in a cycle with
       ``egr_valid`` at 1. No port of the top depends on it, and the bench,
       which is the top's, must not look inside the design.
   * - Compressed buffer read enable raised on raw beats (slice)
     - Survives. The extra read has no effect on the register file, and its
       data is never used. The egress takes ``raw_rdata`` whenever
       ``read_raw_q`` is 1, and every compressed beat reads its own row again
       before that row is used. The address of a raw beat's fourth row is the
       next slot's first row, which the model answers with X when that row is
       being written, and that X is dropped as well.
   * - A bit of the tag-clear counter (top)
     - Not in the current draw at either level, nor on the RTL before the
       controller's set read was moved a cycle ahead. Mutants made by hand
       were run through all ten runs. A tag address bit stuck at 0 during
       the clear fails ``metadata`` and ``registers``. A clear of the dirty
       and pseudo-LRU flops that never fires fails ``metadata``. Bit 2 of the
       count stuck at 0 in the compare that starts that clear repeats the clear
       at count 4 of the same invalidate and passes. It cannot change a port,
       because during the clear no hit, fill or flush write-back can set those
       flops and no update reaches the data banks.

Other runs
----------

``make lookahead`` binds an assertion into the metadata controller, outside
sign-off, and checks over every run of the testbench that the look-ahead set
read equals the set's own flops whenever a victim choice or a flush scan uses
it.
``make scan-slice`` and ``make scan-top`` shift a walking one, a walking zero
and random bits through every scan chain of the final netlists.
