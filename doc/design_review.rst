Anser-CMP design review
=======================

Before design work the plan was read against the requirements alone and broken
with concrete cases: area and pin counts against the floorplan, timing budgets
across the levels and corners, the clock and power plans, and the design's own
hazards. Each fault below comes with the case that shows it. The plan and the
interface specification were then fixed, and no limit was eased. Rows R1 to R12
come from that first review and rows S1 to S6 from a second one of the revised
plan. Rows P1 to P5 were found while the plan's sizes and budgets were derived. Rows
G1 to G4 come from an independent review of a first try of a slice
power-grid change, which was not adopted. Its second form, with the band
straps stopped short of the edges, was adopted, and rows H1 to H5 come from
an independent review of it. Rows W1 to W5 come from an independent review of
the wider center column, read on its floorplan and placement. Rows B1 to B8
come from an independent review of the slice port budgets rebuilt from flat
timing, worked on the stored flat timing reports of the first full pass.
Row A1 records a change of the bus plan to the routed design, and rows A2
to A6 come from an independent review of it, worked on the signed-off
databases of both levels. Rows C1 to C6 come from an independent review of
the feedthrough end-buffer placement, its check, the top's M7 blockage over
the slices and the budget split that covers the clean build's flat timing,
worked on the slice of commit a7ed71c and the flat timing of the clean build
of commit a5cf432. Rows D1 to D7 come from an independent review of the
``cfg_*`` and shift ``ftc_ing_credit`` budget moves, worked on the flat
timing of the clean build of commit 32565ef. Row E1 records the cause of
row D6, traced on the same flat timing, and the budget change that follows
from it. Rows E2 to E8 come from an independent review of that change,
worked on the same flat timing read with the old and the new pin table and
on the slice's sign-off reports of that build. Rows F1 to F3 come from an
independent review of a first try of the metadata bank change (three open
words), which was not adopted, and rows K1 to K3 from an independent review
of the two-word bank adopted then, worked on the RTL with unit, cache-level
and top-level benches. Rows L1 to L4 come from an independent review of the
six-word bank that replaced it, worked on the RTL with a unit bench, a cycle
model over region layouts, the top-level bench and timing of its placement.

Severity is high where data, order or configuration can be wrong, medium where
a limit or a rate is missed, and low where the plan was inaccurate but the
design would still work. The last column names the testbench run (``+test=``)
or the flow step that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Metadata hits on a new word every line, all in one way, cost a read and
       a write of one single-port bank each, so the collector falls to half the
       line rate.
     - high
     - Banked data arrays, dirty and pseudo-LRU bits in flops. Each bank
       keeps six words open and writes through, so a hit on an open word
       takes one cycle, and a four-entry queue per bank absorbs the extra
       cycle of a new word. The plan states the rates, with one update per
       two cycles for a run of new words in one bank as the bank port's
       limit.
     - ``workload`` (``FIGURE lines_per_kcycle``), ``md_rate`` (alternating
       words of one bank, two streams, strides, random hits), ``metadata``
       (strided hits, and new words in one bank at the stated limit)
   * - R2
     - Port B sends a line's first beat, pauses, and port A sends a whole line
       meanwhile. Ordering by last beat reverses a same-address pair and can
       pair a line with the wrong address.
     - high
     - Lines leave in first-beat order (port A first at a tie), the
       dispatch-order entry is pushed at reservation, and only slices with an
       idle ingress bus are chosen.
     - ``order`` (gapped beats, same-address pairs on both ports)
   * - R3
     - A line that packs to 100 bytes writes a fourth row into the next slot
       while it waits behind fabric back-pressure.
     - high
     - The packer writes no row past a line's 96th byte.
     - ``sizes`` (97 to 140 packed bytes among compressible lines),
       ``backpressure``
   * - R4
     - A core reset with a metadata read outstanding lets the old response
       answer the first miss after reset. A reset between two beats leaves half
       a line on a port.
     - high
     - The L2, fabric and metadata partners share the core reset, so a core
       reset ends transfers on both sides.
     - ``core_reset`` (mid-traffic with a miss outstanding, access in the
       first cycle after release)
   * - R5
     - The tag macro powers up with arbitrary bits, so the first miss can
       write back a random dirty word, and ``md_req_valid`` is unknown in a
       four-state run.
     - high
     - The controller clears all 256 tag rows after every core reset, with the
       L2 ports not ready, and unflushed dirty codes are lost.
     - four-state Icarus run, ``core_reset``. A gate-level run from random
       memory contents does not exist yet.
   * - R6
     - At SLICE_WORDS = 4 the dispatcher and gather add six cycles over the
       19-cycle limit, and at 16 a slice gets 1,024 bits in two cycles while
       its buffers write 256 bits per cycle.
     - medium
     - 16 is not used. P3 shows that 4 cannot meet the limit either, so the
       value stays 8.
     - ``latency`` (``FIGURE latency_cycles 16``), and the first synthesis
       in *First synthesis and the choice of SLICE_WORDS*.
   * - R7
     - Outer-position budgets of 400 ps (outer slice), 250 ps (feedthrough)
       and 400 ps (top) add up to 1,050 ps, so each level can pass while the
       flat path fails.
     - medium
     - Budgets derived at the outer position (300 ps out, 380 ps in, 350 ps
       and 400 ps around the feedthrough), summing to 1,000 ps.
     - flat timing with extracted parasitics, outer slices included (not yet
       run)
   * - R8
     - Resynchronizing ``hresetn`` holds the register block in reset for two
       cycles after the master may start, so a write in the first cycle gets
       OKAY and is lost.
     - medium
     - ``hresetn`` is used directly as the synchronous reset of the hclk
       domain. The ERROR window after a core reset is specified.
     - ``ahb_reset`` and ``core_reset`` (access in the first cycle after each
       reset)
   * - R9
     - The kit's only flop with an asynchronous clear has no scan pins, and the
       scan flops have no reset.
     - low
     - The core reset synchronizer stays off the chains, and ``test_mode``
       holds both resets inactive in shift.
     - scan shift simulation through every chain (not yet written)
   * - R10
     - A 156 um slice and a 10 um strip need 166 um against a 165 um outline.
     - low
     - An 8.1 um strip, and the outline derived from area (now 349.5 x
       174.4 um).
     - the top's floorplan check in CI
   * - R11
     - The SRAM clock to output of 218 ps ignores the 10% derate and the slow
       corner.
     - low
     - 240 ps and 55 ps setup are used, and read paths are budgeted at about
       320 ps.
     - slow-corner timing of the placed slice and top (not yet run)
   * - R12
     - Outer feedthrough pins beside the macros have no cell site nearby, so
       the first buffer stands about 20 um in.
     - low
     - The first repeater stands at the first free site, and that wire counts
       in the feedthrough budget. With the corridors in the ends that the
       compressed column leaves free, it is at most about 9.4 um in.
     - bus-plan check on the routed slice (not yet built), flat timing (not
       yet run)
   * - S1
     - The last beat of a line ends two rows and a tail while the staging
       register still holds a row, so the packer owes two compressed-buffer
       rows in one cycle and loses one.
     - high
     - A row write queue of depth 4 between staging and the buffer, drained
       one row per cycle. Egress reads a line only after all its rows are
       written.
     - ``sizes``
   * - S2
     - When one slot frees at a time and both ports wait, port A wins every
       time and port B starves.
     - medium
     - The port not served last wins.
     - ``order``
   * - S3
     - The compressed format was not defined byte for byte, nor whether the
       96-byte limit counts the codes, so neither the model nor the testbench
       could check an output.
     - high
     - A byte-exact format in the interface specification. The 12 code bytes
       count in the size and in the limit.
     - ``sizes`` and the reference model's cases
   * - S4
     - A lone ``hresetn`` during a crossing lets the hclk side change the
       address or data while the core samples them, so a corrupt configuration
       is written.
     - high
     - Hold registers without reset that change only while the handshake is
       idle, no new request until the acknowledge is idle, and no request at
       an edge at which ``hresetn`` is low, since the write data of a transfer
       that it cuts is no longer the master's.
     - ``ahb_reset``, ``ahb_cut``
   * - S5
     - After a lone reset, a register copy on one side and the core's copy can
       disagree.
     - medium
     - The only copy is in the core domain. A core reset restores the
       defaults and ``hresetn`` changes none.
     - ``core_reset``, ``ahb_reset``
   * - S6
     - With data banks chosen by set bits, a power-of-two stride of words puts
       every update in one bank.
     - medium
     - Way *w* of set *s* is stored in bank *w* ^ *f(s)*, where *f(s)* XORs
       the four 2-bit fields of *s*.
     - ``metadata`` (strided stream)
   * - P1
     - A request rises one ``hclk`` cycle before a one-cycle ``hresetn``. The
       core still acknowledges it, but the acknowledge shows on the hclk side
       one edge after the release. A design that raises a new request at that
       first edge, or resets its acknowledge synchronizer, lets the old
       acknowledge complete the new transfer with stale read data while the
       hold registers change under the core.
     - medium
     - The acknowledge synchronizer is not reset by ``hresetn``, and no
       request is raised at the first ``hclk`` edge after the release. A
       transfer in the first cycle after the release raises its request one
       edge after its address phase, which meets this.
     - ``ahb_reset`` with a one-cycle ``hresetn`` in the first cycle of a
       crossing (case not yet written)
   * - P2
     - A ``CTRL`` write that clears ``COMPRESS_EN`` reaches the core after a
       line's first L2 beat is accepted but before the slice takes its first
       beat. A slice pin driven straight from ``CTRL`` then sends the line raw,
       which the interface specification does not allow.
     - low
     - The dispatcher delays ``COMPRESS_EN`` by the fixed number of cycles
       from acceptance to the slice's capture of the first beat.
     - ``registers`` with a ``COMPRESS_EN`` write in that window (case not yet
       written)
   * - P3
     - With up to three row writes and the read after the last of them, a line
       takes 16 cycles at SLICE_WORDS = 8. At 4 the dispatcher and gather add
       six, giving 22 against 19, so removing one stage is not enough.
     - medium
     - SLICE_WORDS stays 8 and 4 is not used. Three cycles of margin remain at
       8.
     - ``latency`` at all four slice positions
   * - P4
     - The top needs about 15,000 flops (egress buffers 4,272, address queues
       3,444, dirty and pseudo-LRU bits 1,792, port and bus registers). The
       planned 16,000 cells cannot hold them, and 6,100 um² of cells with the
       4,213 um² of macros would fill a 70 x 166 um column to about 89%.
     - medium
     - The top is estimated at 24,000 cells and 6,100 um², the column is
       derived from area at 56% (106 um), and the outline follows. The 31 core
       chains hold 15,872 flops.
     - first synthesis of the top (*Top placement*), the top's floorplan
       check in CI
   * - P5
     - Corridor bands of 33 um (pins on alternate M6 tracks) overlap the
       compressed column, where the raw buffer's nets must cross on M6. The
       feedthroughs and those nets then need about 90% of the M6 tracks there
       before any strap.
     - low
     - The corridors lie in the 27.16 um ends that the compressed column leaves
       free, with pins on adjacent tracks (up to 63% of them). M6 straps stay
       outside the bands.
     - slice routing and the bus-plan check on the routed slice (not yet
       built)

Runs that do not exist yet: flat timing across both levels, the bus-plan check
on the routed slice, the scan shift simulation and a gate-level run from random
memory contents. The first synthesis, slow-corner timing of both placed levels
and the P1 case (``ahb_reset``) have run. No run at the ports can show P2,
because the specification bounds the ``COMPRESS_EN`` sample only from both
sides. Until the missing runs exist, the rows that they cover are open.

Review of the plan changes
--------------------------

The plan was changed after the rows above. The top and slice sizes, the
latency budget, the slice pipeline, the row write queue, port fairness, the
bank mapping and controller of the metadata cache, the register crossing, the
order queue, the L2 path into the column registers and the corridor bands were
then reviewed again against the requirements, the plan, the interface
specification and the RTL. Where a case could be run, it was simulated on the
RTL with Verilator, using the project's testbench or a short directed bench of
the reviewed unit. The rows below are the faults that were shown. Severity
follows the scale given above.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A request to the core rises at 81 ns and ``hresetn`` is low at the
       83 ns edge only. The core acknowledges from 83.8 to 85.8 ns, but the
       hclk side sampled 0 at 83 ns, so a CTRL read whose address phase is in
       the first cycle after the release raises its request at 87 ns. The old
       acknowledge, seen at 89 ns, completes it with OKAY and the value of
       ``LINES`` (0x00000005 instead of 0x000000F1). This happened at every
       core clock phase tried (0.1 to 0.9 ns), so the reasoning of P1 does not
       hold: the acknowledge is still sampled at the edge after the reset.
     - high
     - Fixed. The request flop is no longer reset by ``hresetn``, so every
       request runs all four phases, and only a core reset, which also clears
       the acknowledge, drops it early. A new request starts only when the
       request and the synchronized acknowledge are both 0. The directed
       case now gives no wrong read at core clock phases of 0.1 to 0.9 ns.
     - ``ahb_reset`` with a one-cycle ``hresetn`` one edge after a request
       rises, then a read of another register (not written yet)
   * - C2
     - The slice outline of 1,007 sites by 616 rows rests on the 3,000 um²
       estimate. The first synthesis has 22,260 cells and 3,200 um² once its
       4,020 flops are scan flops, so the floorplan run reports 58.35% of the
       9,015 um² core against 56%, outside the floorplan check's window of
       0.5 points. Placement then reaches 61.6%.
     - medium
     - Fixed in the plan. The rule is now that the placed slice's cells,
       taps and macros fill 56% of its core. The width is derived from the
       place-stage cell area (3,491 um²) and the macros over a core of 614
       rows, which gives 1,108 sites, 59.832 x 166.32 um. The height stays at
       616 rows, so the outline is about 2.16 times as wide as tall instead
       of the 2:1 proposed here.
     - the slice's floorplan check in CI, which now passes at 55.97% after
       global placement, and 56.00% at the place stage (*Slice outline, routing and
       first sign-off run*)
   * - C3
     - A synthesis of the top with the slice's settings and the slices as
       black boxes gives 37,519 cells, 11,764 flops and 6,900 um² with scan
       flops, against the plan's 24,000 cells, 15,000 flops and 6,100 um².
       The plan counts 3,444 flops of per-slice address queues that the RTL
       does not have (the dispatch-order queue of 22 entries carries the
       address) and about 16,000 too few other cells. A 106 um column is then
       60% full.
     - low
     - Fixed in the plan. The sizes table holds the top's synthesis by the
       flow (37,616 cells, 11,764 flops, 317 clock gates, 6,055 um² of logic
       cells), and the address queues are gone from the plan. The column is
       sized from the synthesized cell area and the memories at 56% over the
       core height, 113.6 um. The outline with the 59.832 um slice, about
       378.9 x 175.5 um, is still an estimate derived in the plan. The
       synthesized count stays under 1.5 x 32,000 cells.
     - *Top placement*, and the top's floorplan check in CI, which holds the
       outline to 397.656 x 175.5 um and the slices to their planned places
   * - C4
     - The latency run reports ``FIGURE latency_cycles 15``. An idle line whose
       last group completes three compressed-buffer rows (groups of 10, 10, 10
       and 35 bytes, or 3, 3, 25 and 35) takes 16 cycles at each of the four
       slice positions. The run never sends such a line, so its figure is not
       the largest uncontended latency.
     - low
     - Lines whose last group spans three buffer rows were added to the
       reference cases and sent to each slice alone. The latency run now
       reports 16 cycles at all four slice positions, within the limit of 19.
     - ``latency`` (``FIGURE latency_cycles 16``)
   * - C5
     - The slice pipeline table loads the egress register at edge 9, and the
       latency table gives the dispatcher 3 cycles and the slice 9. In the RTL
       slice beat 3 is in the column register two edges after the last L2
       beat, and the egress register is loaded at slice edge 10, because the
       residuals wait one stage for the chooser maps before the codes are
       formed. The total of 16 is right.
     - low
     - Fixed in the plan. The pipeline table now has the alignment register
       at edge 2, the chooser loop and codes at 3, the row writes at 6 to 8
       and the egress register at 10. The latency table gives 2 cycles to
       the L2 ingress and dispatcher and 10 to the slice, for the same 16.
     - ``latency`` with the lines of C4 (``FIGURE latency_cycles 16`` at all
       four slice positions)
   * - C6
     - A sequential stream of hits ran at 969 lines per 1,000 cycles, not at
       the full rate that the plan states. Every 32 lines the first update of
       a new word read its bank row, and the next update found the bank's
       two-entry queue full for one cycle.
     - low
     - The bank queue holds four updates, so the read of a new word in
       another bank no longer stops stage 3.
     - ``workload`` (``FIGURE lines_per_kcycle``), ``md_rate``
   * - C7
     - The plan draws the metadata macros as one block of 50.2 x 84 um, three
       16.72 um columns side by side. Every signal pin of
       ``fakeram_256x64`` and ``fakeram_256x128`` is on M4 at one edge, so at
       least one column faces its neighbor with no pin-access channel.
     - low
     - Fixed in the plan, which now draws the block as the top floorplan
       places it: the tag array with its pins to the west logic, a 6.0 um
       pin-access channel, the column of banks 0 and 1 with its pins in that
       channel, and back to back with it, 2.16 um away, the column of banks 2
       and 3 turned MY with its pins to the east logic. The block is 58.32 x
       84.0 um.
     - top floorplan and placement (*Top placement*). The top has not been
       routed, so pin access is not yet shown.
   * - G1
     - A proposed grid change sets the slice's M5 strap pitch to 5.376 um, so
       the last VDD strap covers x 59.568 to 59.688 um. Its stacked vias put
       M4 pads on every VDD rail there. The east M4 feedthrough pins span x
       59.592 to 59.832 um, so 33 of them overlap a pad (``ftc_egr_data[100]``
       at y 11.328 to 11.352 um, for one) and 47 more stand closer than the
       24 nm M4 spacing.
     - high
     - Not adopted. The last strap must end at or below x 59.576 um (offset
       0.18 um at that pitch), and the pin spreading must count the supply
       vias' M4 pads as well as the straps. The routed slice of commit
       a864e60 had the same fault at x 59.70 um (47 shorts to VSS), which its
       ECO stage mends by removing the vias.
     - review of the grid change; slice ECO stage (*Slice detailed route and
       ECO*)
   * - G2
     - The same change adds two M6 strap pairs to each corridor band. The
       band's free M6 tracks fall from 408 to 380, the west edge then has up
       to 7 feedthrough pins in a 0.57 um routing cell, where the raw register
       files leave only M5 and M6, and global route of the slice fails with
       17 overflows (M4 1, M5 9, M6 7) at x 0 to 2.28 um, y 17.1 to 26.2 and
       141.9 to 149.9 um.
     - high
     - Not adopted. A trial with one pair per band (and the M5 pitch at
       5.328 um, which ends the last pair 0.37 um inside the east pins) still
       left 2 M6 overflows at the west edge, at y 21.1 to 25.1 um on the
       ``fto_egr_data`` nets. The pin spreading avoids the straps' tracks
       along the whole edge, which crowds the pins beside them. Straps that
       stop a few microns short of each edge, with the spreading left free
       there, or narrower straps, are the candidates, with a clean global
       route before the drop is counted as met.
     - review of the grid change (global route of its floorplan)
   * - G3
     - The change's top figure of 1.23% came from a trial M7 offset. Its own
       flow run gives VDD 1.05% and VSS 1.53% at an input activity of 0.1,
       and 1.18% and 1.73% at 0.2. With the slice's drop the total is 2.0% to
       2.4%, within the 3% rail limit.
     - low
     - Quote the flow's figures.
     - ``make measure-top``
   * - G4
     - The plan keeps M6 straps out of the corridor bands and sizes the straps
       from an IR run at the workload's activity. The change puts straps in
       the bands, and every run used the default activity of 0.1; at 0.3 the
       slice read 0.92% against its 1%.
     - low
     - The plan is updated with the grid change, once G1 and G2 are mended,
       with the activity measured from the workload.
     - none yet
   * - H1
     - Sign-off charges each ``fakeregfile_64x64`` 6.72 mW (5.52 mW of
       Liberty power at the workload plus the 1.2 mW estimate), and the
       register files hold 56.1 of the slice's 65.4 mW. Each compressed file's
       9.6 mA per rail enters through the two M5 straps per net over its
       8.36 um width. The old grid already read 7.53 mV (1.08%) at
       ``g_macro[1]``, and the new one reads 7.46 mV (1.07%).
     - medium
     - The slice floorplan adds one M5 pair midway between each two core
       pairs over the compressed register files (one pair, at x 14.04 um),
       which read 0.61% in a trial with straps added after routing. Rebuilt
       on it, the slice passes sign-off with 0.885% on VDD and 0.881% on VSS,
       worst now at the raw buffer's outer file.
     - sign-off ``ir``
   * - H2
     - The slice's own IR measure replaces each macro's Liberty power by the
       estimate (31.7 mW in all), while sign-off adds the estimate to it
       (65.4 mW). The measure read 0.42% where sign-off read 1.07%, so the
       margin that the grid trials kept for the measure had no basis.
     - medium
     - The measure adds each macro's estimate to its Liberty power, reads the
       activity file of the level's sign-off run and the database's SPEF, and
       gives M8 and M9 sign-off's sheet resistance. On the database that
       sign-off read it gives 1.066% on VDD and 1.021% on VSS at 65.37 mW,
       against sign-off's 1.066%, 1.021% and 65.39 mW.
     - ``make measure-slice`` against sign-off ``ir`` on one database
   * - H3
     - The top's measure gives each slice 33.9 mW. Counted as sign-off counts
       it, the top draws 320.3 mW rather than 179.8 mW, and the drop on the
       global route of 12:32 becomes 1.30% on VDD and 1.59% on VSS rather than
       1.19% and 0.86%, still under 2%.
     - low
     - The top's measure takes each slice's power from the slice's sign-off
       report. On the placement of 15:55 with the 0.1 input activity it reads
       335.4 mW, 1.44% on VDD and 1.73% on VSS. The routed top is quoted
       once it exists.
     - ``make measure-top``, top sign-off ``ir``
   * - H4
     - The new slice abstract has four M6 supply shapes per net in the bands.
       A top floorplan built on it joins every one of them at all four
       positions (5 or 6 via stacks each). The stand-in abstract that CI
       uses still draws supply pins only between the bands, and the top in
       the build folder was built on the old views.
     - low
     - The stand-in abstract now draws the band pairs where the slice's own
       abstract has them, and the top is rebuilt on the new views.
     - top floorplan supply check
   * - H5
     - The README, this table's introduction, the plan's macro power and the
       pairs' gap (0.872 um as built, not 0.8 um) and the grid record's
       power figures were left wrong.
     - low
     - Corrected, and the stand-in abstract with H4.
     - document build
   * - W1
     - The README gave the top's outline as fixed at RTL freeze, 379.35 x
       175.5 um. Sized at 48%, the column makes it 397.656 x 175.5 um
       (69,788.6 um², 4.8% more, paid 16 times on the GPU), 2.27 times as
       wide as tall. The cause holds: 13,058 of the 13,440 markers left after
       the first detailed route's second pass lie in the column, 7,220 of them
       above y 140 um and 3,074 below y 30 um, where the L2 ingress and
       dispatcher and the collector stand.
     - medium
     - The top's outline is fixed again at the new size, with the reason in
       the README and the plan. The specification fixes the slice's outline
       at freeze for its 56%, and the slice is unchanged. Spreading only the
       north and south bands at the old width was not tried.
     - top detailed route (*Top route*), README
   * - W2
     - The plan's sizes table named *Top placement* for the new outline, whose
       last pass built 379.35 um. The column was quoted as 132.2 um while the
       flow builds 132.248 um (x 132.704 to 264.952 um), and the north edge's
       middle half as x 99.4 to 298.1 um, not 99.41 to 298.24 um.
     - low
     - The plan quotes the built figures and names the route record.
     - *Top route*
   * - W3
     - The bus plan gives the longest bus as about 105 um from register to
       register. On the placed top ``u_slice1/ftc_egr_data[149]`` (127.6,
       24.7 um) runs 140 um to ``u_collector.entry_data_q[3477]`` (251.1,
       8.0 um), so the outer west slice's egress is at least 205 um long,
       because the collector's entries for the west slices stand on the east
       side of the column and the other way round. The budgets still hold:
       the outer egress path has 513 ps of slack on placement estimates.
     - low
     - None in this pass. Keeping each slice pair's entries on its own side
       of the column is the fix if routed or flat timing needs it.
     - flat timing (``make flat-timing``)
   * - W4
     - One ``INVx3_ASAP7_75t_R`` drives ``cfg_compress_en`` of all four slices,
       52.7 fF over 277 um of strip. After placement its slew is 361 ps at
       ``u_slice0``, 341 ps at ``u_slice1`` and 310 ps at ``u_slice3``,
       against the cells' 320 ps, and ``test_mode`` reaches 307 ps. Repair
       never saw these pins, because the slice's timing views state no
       maximum transition on their inputs.
     - medium
     - Both top constraint files hold every pin to 320 ps, so repair buffers
       the strip nets.
     - top placement and global route (``report_check_types -max_slew``),
       sign-off electrical check
   * - W5
     - With the M9 offset fixed at 6.0 um, the wider die got 18 VDD straps
       ending at x 377.2 um and 19 VSS straps ending at 395.6 um, so the east
       20.5 um of the die, over ``u_slice3``, had no VDD strap or supply pin.
       The placed top still read 0.88% on VDD and 0.84% on VSS, but the
       slices' pins differed by up to 1.6 mV.
     - low
     - The M9 pairs are centered on the die from its width, so that each
       net's last strap lies inside it.
     - ``make measure-top`` (ir), sign-off ir check
   * - B1
     - The first rebuild took each port's budget alone, from the flat figure
       plus 20 ps. On an outer bus the outside of one slice's port holds
       another slice's inside time as built, so the joined budgets
       overlapped. The outer egress then summed 500 ps inside ``u_slice0``,
       22.7 ps of channel, 270 ps of feedthrough in ``u_slice1`` and 380 ps
       of column, 1,172.7 ps against 970 ps. An egress path of 400 ps and a
       feedthrough of 200 ps, both within budget, missed flat timing by 8 ps.
       The ingress credit overran by 467.6 ps.
     - high
     - The budgets are split per bus, so that each driver's output delay and
       its receiver's input delay sum to at least 970 ps plus the channel
       (egress 640 + 360, ingress 310 + 670, ingress credit 650 + 340, egress
       credit 310 + 670).
     - flat timing (``make flat-timing``)
   * - B2
     - In shift mode flat timing used 223 ps outside ``ing_credit`` and
       120 ps outside ``ftc_ing_credit``, over their first rebuilt budgets of
       210 and 110 ps, which were copied from func.
     - low
     - The split budgets (650 and 140 ps) cover both modes.
     - flat timing in shift mode
   * - B3
     - The shift scan-in figure of 5,215 ps was ``u_slice3/scan_en`` reaching
       the clock gates, because flat timing grouped ``scan_en`` and
       ``test_mode`` with ``scan_in``. ``scan_in`` itself used 4,148.5 ps.
     - low
     - Flat timing and the budget script give ``scan_en`` and ``test_mode`` a
       group of their own, and ``scan_in`` gets 4,170 ps in shift. Both
       enables are constant in the slice's two modes, so their 500 ps stays
       nominal.
     - flat timing in shift mode
   * - B4
     - With 430 ps outside, ``core_rst_n`` left 540 ps inside, while flat
       timing read 542.7 ps behind the pin at the strip's slew. Functional
       ``scan_out`` left 310 ps against 325.6 ps, and its whole path has 5 ps
       of room (325.6 + 639.4 ps).
     - medium
     - ``core_rst_n`` gets 410 ps (560 ps inside). ``scan_out`` gets 640 ps in
       func (330 ps inside), which leaves about 4 ps to each level. The
       slice is still timed with a BUFx4 drive and not the strip's slew.
     - flat timing, slice sign-off
   * - B5
     - The minimums carried no margin. ``ing_credit`` kept 4.2 ps over a zero
       minimum, ``ftc_ing_credit`` 4.6 ps and ``ftc_ing`` 8.5 ps, so a shift of
       5 ps at the top would break the contract.
     - medium
     - The minimums carry 20 ps too, rounded down to 10 ps: -50 ps on
       ``egr`` and ``ftc_egr``, -20 ps on ``ing_credit``, ``ftc_ing_credit``
       and ``ftc_ing``, -10 ps on ``ing`` and ``scan_in``.
     - slice sign-off, flat timing hold
   * - B6
     - With an input minimum of 0, the egress feedthrough had to supply all
       of its output's hold time, up to 267 hold cells in each copy, while
       flat timing never saw ``fto_egr`` arrive before 55.8 ps.
     - low
     - ``fto_egr`` inputs get a 30 ps minimum, and the sign-off
       configuration's ``*`` entry a 0.03 ns minimum so that the named entry
       can hold it.
     - slice sign-off
   * - B7
     - The pending row still said that the slice carried the plan's budgets,
       and the slice's hold miss of 3.6 ps at the first rebuild had no row.
     - low
     - The slice is rebuilt on the split budgets and the row is written from
       that build's results.
     - slice sign-off
   * - B8
     - The plan showed only the first budgets and their path tables, the
       stand-in slice view kept the first inside times, and the budgets are
       typed in both slice constraint files and the sign-off configuration.
     - low
     - The plan gives the split and its path tables, and the stand-in view
       follows it. The budgets stay typed in three files.
     - document build
   * - A1
     - The bus plan asked for three buffers on every feedthrough wire, spans
       of at most 32 um, and M4 to M6 for the top's bus wires and the
       corridor wires (M5 and M6 over the raw column). The signed-off
       databases have two buffers per wire, one at each pin's first cell
       site, with spans up to 68.3 um. Their bus wires use M2, M3 and some
       M7 besides M4 to M6, and some corridor wire leaves its band, so the
       bus plan check failed 28 of its 116 checks.
     - low
     - The flow sets one routing layer range per level, so the router uses
       M2 to M7 at the top and M2 to M6 in the slice for every net, and
       timing, slew and congestion closed at both levels with these wires.
       The plan now asks for two buffers per wire, a third only where the
       wire would miss the slew limit, and each level's signal layers. The
       check holds two or three buffers per wire, the top's bus wires to the
       column and channels, the pins to their layer, edge and band, and
       every feedthrough cell to its band. It prints the spans and the
       share of wire on M4 to M6 without a limit. On the same databases it
       fails 4 of 116 checks. 28 of the 1,052 feedthrough cells, all at the
       center edge, stand with their centres up to 4.3 um outside their
       band, and an M7 jog of ``col_ing_data[267]`` at the pin
       ``u_slice1/ing_data[11]`` runs 1.7 um over ``u_slice1``, 8 nm inside
       its edge.
     - ``make bus-plan``, ``tests/busplan/run.sh``
   * - A2
     - On the signed-off databases ``make bus-plan`` reports 116 checks, 4
       failed, and exits 1. Of the feedthrough cells, 6 of 514 on ingress,
       21 of 534 on egress and 1 of 2 on the egress credit stand up to
       4.3 um outside their bands, all at the center edge (x 56.6 to
       59.6 um), and ``col_ing_data[267]`` has 1.8 um of M7 at x 127.696 um,
       8 nm inside ``u_slice1``. ``make signoff`` runs the check as its
       ``bus-plan`` step, so it ends in FAIL, and the third exit criterion
       does not hold. Row A1 names the four failures without a fix, and
       ``signoff/pending`` is empty.
     - medium
     - The slice's placement moved each feedthrough cell that legalisation
       left outside its band to the nearest row inside and legalised again
       (28 cells moved on the clean build of commit a5cf432), and 17 stayed
       outside. The cause is the repeater strips: the legaliser takes their
       partial placement blockages (40% density) as hard ones, so the
       clean build's final slice held no cell at all in them, and a buffer
       that global placement had put in an east strip went to the nearest
       free site past the strip's end, below or above the band. From
       commit a7ed71c the strips are removed once global placement has kept
       them thin, and each feedthrough wire's first and last cell is fixed
       on the free site of its band nearest its pin, in rows at least 0.5 um
       inside the band, with the repair steps kept off the wire
       (``flow/anser_slice/feedthrough.tcl``); the placement stage fails if
       any feedthrough cell stands outside its band. The top's M7 is
       blocked over the slices, so that a via drop like the one onto
       ``u_slice1/ing_data[11]`` must reach the pin on M6 from the channel.
       A miss that remains stands in ``signoff/pending`` under the
       project's own key ``anser-cmp:bus-plan`` with its figure.
     - ``make bus-plan``, ``make signoff``
   * - A3
     - The layer rules can no longer fail. M2 to M6 in the corridor is the
       slice's whole signal range (``min_routing_layer`` and
       ``max_routing_layer`` of its setup), M2 to M7 is the top's, and any
       wire within 1 um of a pin counts as pin access. Corridor wire outside
       its band is only printed. A slice whose feedthroughs all ran on M2
       and M3, or crossed the compressed column on the M6 tracks that the
       *Floorplan* section leaves to the raw buffer's nets, would pass every
       layer line. The signed-off slice has 3,056 um (ingress) and
       2,147 um (egress) of corridor wire on M2 and M3 and 260 and 620 um
       outside the bands, and 35% of the top's ``u_slice1`` ingress wire is
       on M2 and M3. No case
       of ``tests/busplan/run.sh`` makes a wire rule fail. The requirements
       ask for layers planned per bus and confirmed on the routed database.
     - medium
     - Layers stay one routing range per level, as the plan states. The
       check now holds corridor wire to its band with a margin of 1 um, the
       reach of pin access for a repeater in the band's edge row, and keeps
       it off the M6 tracks over the compressed column, which the
       *Floorplan* section leaves to the raw buffer's nets. Both limits are
       0 um of wire. On the build of commit 357fdf4 both rules fail. Beyond
       the margin lie 169.8 um of ingress wire on 10 nets, 50.4 um of
       ``fto_ing_credit``, 532.0 um of egress wire on 40 nets and 43.2 um of
       egress credit wire on 2 nets, up to 4.86 um past the band edge. Over
       the compressed column run 0.9, 8.4, 33.4 and 0 um of M6 on the same
       four buses. All these nets except ``fto_ing_credit`` and 11 egress
       nets belong to wires with a cell outside the band (row A2). The check
       gives 128 checks, 11 failed.
     - ``make bus-plan``, ``tests/busplan/run.sh``
   * - A4
     - A station behind logic is taken for the column register. In a copy
       of the final top, a ``DFFHQNx1_ASAP7_75t_R`` put between
       ``col_ing_data[512]`` and ``u_slice2/ing_data[0]`` fails the check
       (0 to 1 stations per bit, 2 bus cycles). The same flop with an
       ``AND2x2_ASAP7_75t_R`` ahead of its D input, as an enable is
       synthesized, passes with 0 stations and 1 bus cycle and the same 4
       failures as the real databases, because a flop counts as a station
       only when repeaters alone stand between it and the register before
       it. That bus would take one cycle more than the plan at that
       position, still within 19, so no other run fails either.
     - medium
     - The bus plan names each bus's column registers, and the check holds
       every bit to them. A bus that the column drives must come from one
       of them through repeaters alone, and a bus that the slice drives
       must reach no other flop through repeaters and logic. The same flop
       and AND2 in a copy of the final top now fail the ``u_slice2``
       ingress line (``u_slice2/ing_data[0] reaches station_flop``), as does
       the pair put between ``u_slice1/egr_valid`` and its logic. The copies
       were run once and are not kept. The unchanged databases give 116
       checks, 4 failed, as before.
     - ``make bus-plan``, ``tests/busplan/run.sh`` (a wrong column register
       for the inner ingress bus, and the outer egress bus without its
       write pointers)
   * - A5
     - Every feedthrough wire that enters at the outer edge, the 267 egress
       wires and ``fto_ing_credit``, has its first buffer 33.7 to 66.0 um
       from its ``fto`` pin (median 51.7 um), beside its other buffer at
       the center edge. ``fto_egr_data[230]`` enters at x 0.1 um and meets
       its ``BUFx2_ASAP7_75t_R`` at x 59.5 um. Row A1 and the plan's
       *Repeaters* put a buffer at the first cell site from each pin, and
       the check, which counts buffers and prints spans, passes these
       wires. The stub loads the outer slice's ``egr_*`` outputs. The slice
       view gives the ``fto_egr`` inputs up to 16.5 fF (160 of 267 over
       10 fF), while each slice times its outputs into 10 fF. At SS the
       ``egr_data`` outputs keep 76.4 ps of slack into 10 fF and 66.2 ps
       into 17.5 fF, the feedthroughs keep 35.3 ps (ingress) and 67.8 ps
       (egress), with 118 ps of slew at the far buffer against 320 ps, and
       hold at FF keeps 20.4 ps or more, so timing holds. The *Floorplan*
       section still runs the corridors on M4 and M6 through the logic
       with the first repeater at the edge.
     - low
     - From commit a7ed71c the slice's global placement fixes each
       feedthrough wire's first and last cell on the free site of its band
       nearest its pin (row A2), and the plan's *Repeaters* column gives
       the distance that the check holds: each end cell within 2.0 um of
       the end of its row that faces its pin. On the clean build of commit
       a5cf432 that rule fails 265 of 514 ingress and 492 of 534 egress end
       cells (up to 17.5 um and 55.8 um), and ``fto_ing_credit``'s first
       buffer at 50.0 um. The slice of commit a7ed71c, routed to its final
       database, passes every band and corridor line of the check (no
       corridor wire past the margin, none on M6 over the compressed
       column, all 1,052 cells in their bands; its global route had no
       corridor guide past the margin, against 31 nets on the clean build),
       but 48 end cells stood 2.0 to 3.9 um from their row's end: its
       placement counted the distance from the pin itself, so the rows
       clear of the raw column drew the cells of pins up to 9 um away. The
       placement now counts it along the row from its end at the pin, and
       takes rows from 0.5 um inside the band, which the pins' own inset
       matches; its global placement then puts every end cell within
       1.998 um of its row's end.
     - ``make bus-plan``, ``tests/busplan/run.sh`` (a distance of 0.1 um),
       slice sign-off
   * - A6
     - The check holds each ``fto`` pin to M6, the west edge and its band,
       but not to the height of its own-bus twin, which the plan's pin
       table requires so that an outer bus crosses the channel straight. A
       slice with its ``fto_ing_*`` pins spread over the north band in
       reverse order would pass, and the top would then need up to about
       26 um of vertical wire per bit in a 5 um channel. The built slice
       meets the rule (526 twins, none off).
     - low
     - The check now holds each ``fto`` pin to the M6 track of its own-bus
       twin, within half the 0.064 um pitch (0.032 um). On the build of
       commit 357fdf4 it checks 526 twins, none off, with a largest offset
       of 0 um.
     - ``make bus-plan``, ``tests/busplan/run.sh`` (the ``fto_ing_data``
       pins in reverse order)
   * - C1
     - The end-cell rule counted from the end of the cell's own row. Four
       band rows (y 25.92 and 26.19 um south, 139.86 and 140.13 um north)
       are cut by the compressed column's halo and start at x 19.764 um, so
       13 west end cells placed there (``fto_egr_credit``,
       ``fto_ing_credit``, ``fto_egr_data[247]`` to ``[255]``,
       ``fto_ing_data[252]`` to ``[255]``) stood 20.1 to 21.3 um from their
       pins, where the plan asks for the first site past the raw column
       (9.4 um), and passed with 0.11 to 1.19 um. The rule had no limit
       across rows.
     - medium
     - Placement and check now count a west end from the first site past
       the raw column wherever a macro or its halo takes the row's outer
       part, and add the distance across rows from the pin's height. The
       plan's limit is 3.0 um. Global placement of the slice puts every end
       cell within 2.52 um by that count.
     - ``make bus-plan``, ``tests/busplan/run.sh``
   * - C2
     - The 2.0 um limit lay 2 nm above the placed figure (1.998 um at
       ``ftc_egr_data[254]``), so any change of the pins or rows would fail
       the check.
     - low
     - The limit is 3.0 um against 2.52 um placed, about one buffer width
       and one row of room.
     - ``make bus-plan``
   * - C3
     - The self-test only lowered the limit to 0.1 um, which fails because
       the row-end caps are 0.108 um wide. No slice copy moved an end cell,
       and a wire without cells made the measure fail without a message.
     - low
     - A slice copy with the last buffer of ``fto_ing_data[0]`` moved 10 um
       in must fail the ends line alone. A wire without cells is listed as
       a failure by name.
     - ``tests/busplan/run.sh`` (``reach_cell``)
   * - C4
     - The plan did not state the top's M7 blockage, the budget table's flat
       columns keep the first full pass's figures while the new budgets come
       from the clean build's, and the README still described the clean
       build's bus plan misses and budgets as current.
     - low
     - The plan's *Top layers* note states the blockage, the budget section
       gives the clean build's figures beside the table, and the README is
       rewritten from the build that uses these changes.
     - document build
   * - C5
     - The feedthrough nets are do-not-touch, so no hold buffer can be added
       on them. The egress feedthrough meets hold only with the
       ``fto_egr`` minimum of 30 ps: at 0 it would need 58 ps and has
       54.2 ps. The slice ECO's slew and hold swaps call ``swapMaster``
       directly and can change those cells' flavour.
     - low
     - The 30 ps minimum stays (row B6). On the slice of commit a7ed71c the
       four feedthrough paths keep +28.5, +26.2, +34.8 and +62.4 ps of hold
       at FF into 10 fF, and +30.5 ps (ingress) and +37.0 ps (egress) of
       setup at SS. The plan states that a flavour swap can still reach the
       end cells, which keeps their outline.
     - slice sign-off
   * - C6
     - A variable of the placement step was set and never read, and the
       west repeater strips at x 19.8 to 21.9 um now thin the placement
       where no end cell goes.
     - low
     - The variable is gone. The strips stay, since they only lower the
       placement density at the logic edge during global placement.
     - none
   * - D1
     - The plan's reason for the moves said only that no slice constraint
       becomes easier. The top gains 40 ps for ``cfg_*`` and 30 ps for
       ``ftc_ing_credit`` in shift. At ``u_slice0`` flat timing reads
       521.1 ps outside and 211.7 ps inside for ``cfg_*``, 732.8 of 970 ps.
     - low
     - The plan states both directions and the flat figures.
     - document build
   * - D2
     - The top's stand-in slice abstract, which CI places the top with,
       still set ``cfg_compress_en`` 470 ps inside (from the 500 ps budget),
       ``ing`` 300 ps and ``scan`` 310 ps, against 430, 298 and 250 ps from
       the current budgets.
     - low
     - The stand-in takes 430, 298 and 250 ps.
     - top placement in CI
   * - D3
     - In the shift constraints the comment for the ports at their
       functional budgets headed the 170 ps ``ftc_ing_credit`` line.
     - low
     - The line stands under a comment of its own.
     - none
   * - D4
     - Row B2 says that the split budgets of 650 and 140 ps cover both
       modes. Flat timing of the build of 32565ef used 151.7 ps outside
       ``ftc_ing_credit`` in shift.
     - low
     - The shift budget is 170 ps, 18.3 ps over the flat figure. The
       ``func`` figure of 115.5 ps was read low (row E1), and ``func`` takes
       170 ps too.
     - flat timing in shift mode
   * - D5
     - The project's pending row for the port budgets still described the
       overruns of the build of a5cf432.
     - low
     - The row gives the figures of the build of 32565ef and the moves.
     - ``signoff run --only lock,design``
   * - D6
     - The outside path of ``ftc_ing_credit`` reads 36 ps longer in shift
       than in func, and ``ing_credit`` shows the same gap. The 10 ns shift
       period does not explain it.
     - low
     - Traced in row E1. The shift figure is the true one in both modes.
     - flat timing in shift mode
   * - D7
     - The plan and the integration notes said that the slice is timed with
       a ``BUFx4_ASAP7_75t_R`` on every input, while its constraints drive
       the reset, configuration and scan inputs from an
       ``HB1xp67_ASAP7_75t_R`` for setup.
     - low
     - Both documents name the two drivers.
     - document build
   * - E1
     - Flat timing read the ``func`` outside path of ``ftc_ing_credit`` as
       115.5 ps at ``u_slice1``, but the path is the same in both modes and
       takes 151.7 ps, 11.7 ps over its 140 ps ``func`` budget. The pin
       table took the output's required time from the pin. There it kept
       the 36.3 ps clock reconvergence credit of another path into the same
       ``u_dispatcher.credit_in_q`` flops, from the core reset's second
       stage, which test mode holds constant in ``shift``. ``ing_credit``
       read low by the same amount (293.6 ps at ``u_slice0``, not 257.4 ps).
       With every such credit removed, the late figures of the credit pins
       move by 36.3 ps and the early figure of ``egr_valid`` by 30.7 ps at
       the fast corner. At each moved pin the worst path through it gives
       the new figure, so the old ones were optimistic. Every group stays
       within its budget.
     - medium
     - ``ftc_ing_credit`` takes 170 ps in both modes, and flat timing builds
       its pin table with clock reconvergence pessimism removal off, which
       can only read a figure tighter. The worst-path figures and the
       verdict keep the credit.
     - flat timing in func mode
   * - E2
     - The commit that moved the budget emptied the pending list before any
       build carrying the moved constraints had been signed off.
     - medium
     - The row stands again, with the moved figures, until such a build
       passes.
     - ``signoff run --release``
   * - E3
     - The README still gave the credit budget as 170 ps in ``shift`` only.
     - low
     - The README gives 170 ps in both modes and the cause.
     - none
   * - E4
     - No record in runs/ held the flat timing read again with the credit
       off.
     - low
     - The record of the budget moves has a section with the before and
       after figures.
     - none
   * - E5
     - Row E1 gave ``ing_credit`` at ``u_slice0`` as 293.5 ps, where the
       table reads 293.6 ps.
     - low
     - Corrected.
     - none
   * - E6
     - Row E1 mixed columns for the early figures. ``core_rst_n`` is an
       input, whose budget reads its arrival, which did not move. The
       54.6 ps move of ``egr_valid`` is at the slow corner, which the early
       budgets do not read.
     - low
     - Row E1 gives the 30.7 ps fast-corner move of ``egr_valid`` only.
     - none
   * - E7
     - The plan set 460 ps inside for the credit feedthrough against
       95.5 ps, a figure of the first full pass. The build of 32565ef reads
       143.5 ps flat and 148.4 ps in the slice's sign-off.
     - low
     - The plan gives 143.5 ps.
     - slice sign-off
   * - E8
     - The plan's budget table keeps the first pass's ``func`` figures of
       ``ing_credit`` and ``ftc_ing_credit``, which read low for the same
       reason as in row E1.
     - low
     - The table says so under it. Row E1 follows row D7.
     - none
   * - F1
     - The first try of the bank change, with three open words, a four-entry
       queue, look-ahead reads and write-back, synthesized to 268.5 um² and
       295 flops a bank against 72.9 um² and 108 flops. The four banks added
       about 780 um² in the column, which widened the die to 408.672 um at
       48% against the frozen 397.656 um.
     - medium
     - Not adopted. The flow now keeps the column at its frozen width, and
       the six-word bank adopted later is as large (row L4).
     - top floorplan check in CI
   * - F2
     - In that try, X (set 0), Y (set 5) and one of eight other words of
       bank 0 in turn ran at 751 lines per 1,000 cycles, because the
       write-back of an idle cycle took the next update's word and left every
       victim dirty.
     - low
     - Not adopted. The two-word bank serves the same pattern at one update
       per two cycles, its stated limit for a third word of one bank.
     - ``metadata`` (new words of one bank)
   * - F3
     - In that try, the macro address passed a queue multiplexer, three row
       compares, the victim choice and the write multiplexer, and arrived at
       651 ps (LVT, unplaced) against 215 ps.
     - low
     - Not adopted. The two-word bank takes the address from the queue head,
       as before.
     - top sign-off
   * - K1
     - With a three-entry bank queue, a step-8 stream whose consecutive words
       share a bank raised the queue to three at its second read, so a push
       was refused and stage 3 stopped all four banks. On mixed-way layouts
       the stream ran at 934 to 948 lines per 1,000 cycles (914 at worst in a
       cycle model), where ``md_rate`` measured 984 with every word in way 0.
     - medium
     - A four-entry queue, which gives 1000 on those layouts, and an
       ``md_rate`` case with mixed ways.
     - ``md_rate``
   * - K2
     - The interface specification gave one exception to one update per
       cycle. A stream whose words all lie in one bank also loses a cycle at
       each new word (800, 889, 941 and 969 at steps 8, 4, 2 and 1), and a
       miss or an invalidate closes every open word.
     - low
     - The specification states the bank rule itself, and the L2 ports' rate
       refers to it.
     - document build
   * - K3
     - The plan's flop, clock-gate and scan figures predate the two-word
       banks, which hold about 200 flops and two clock gates each against
       108 and one.
     - low
     - The plan's scan figures are those of the build on the new banks.
     - ``make scan-top``
   * - L1
     - Eight streams whose current words all lie in one bank at word 10 ran
       at 938 lines per 1,000 cycles. With the count saturating at six, a
       word still in use was the victim, and each fill evicted the next
       word needed (eight rows of one bank in turn: no hit in 100,002
       updates, 499 per 1,000).
     - medium
     - The count saturates at seven, and a read fills only a word at seven,
       so up to eight rows in turn keep six open: 984 on that layout.
     - ``md_rate`` (``md_rate_interleaved_8_eight_in_one_bank``)
   * - L2
     - ``md_rate`` could not tell the fill rule from others. A six-word bank
       replaced by age, and one that fills from a count of four, passed it at
       997, since its three drawn layouts never put more than five streams in
       one bank. With seven streams in one bank the bank gives 998, and those
       two give 907 and 877.
     - medium
     - ``md_rate`` adds the layouts of rows L1 and L2 by their first words.
     - ``md_rate`` (``md_rate_interleaved_8_seven_in_one_bank``)
   * - L3
     - The interface specification, the plan and row R1 still described the
       two-word bank, and a draft said that seven or more words of one bank
       in turn keep six open, which fails at eight and nine.
     - low
     - They state six open words, the fill from a count of seven and up to
       eight words in turn.
     - document build
   * - L4
     - In unplaced synthesis a bank grows from 142.8 to 265.2 um², 216 to 530
       flops and 2 to 6 clock gates, as large as the first try of row F1. The
       column's utilization at synthesis rises from 49.3% to 52.1%, and the
       growth that took 48% to 57% after the tree would give about 62%,
       between the planned 57% and the 66% at which a first route failed.
     - low
     - The plan gives the new cells and utilization. The build on the
       six-word banks had no global route overflow, reached 0 markers in
       iteration 13 of its detailed route and passed the top's sign-off.
     - top route, top sign-off

The other changes held in the cases that were worked. An idle line takes at
most 16 cycles at every slice position, against 19. At SLICE_WORDS = 4 the
second L2 beat's four slice beats leave four cycles later and the gather needs
two more cycles, so 22 cycles is right. In the row write queue, a last group
that completes three rows can meet at most one row still waiting, so four
entries suffice, and the queue's assertion stayed silent in three seeds of the
``sizes`` run. The ``order`` and ``random`` runs passed the testbench's
fairness check. The ways of one set lie in four banks under the new mapping,
the pseudo-LRU bits follow the interface specification, a write-back precedes
its read with one read outstanding, and the ``metadata``, ``random`` and
``core_reset`` runs passed in three seeds. At most 21 lines are in flight
(the stall starts at 20, and two more first beats can be accepted), against 23
places in the order queue and its head. The slice takes the delayed
``cfg_compress_en`` at the edge at which it captures slice beat 0, so each line
uses the value at its acceptance. The 349.5 x 174.4 um outline of the plan at
that time, its pin counts
against the tracks and the budgets along the outer buses (1,000 ps each) add
up. The timing of the L2 inputs into the column registers, IR drop and routing
of the corridor bands were not run, so those parts of the changes are
unchecked.
