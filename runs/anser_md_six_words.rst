Metadata banks with six open words
==================================

Sequential streams over random regions, taken in turn, fell under the line
rate on metadata hits where the current words of three or more of them met in
one data bank. Each bank now keeps six open words with a fill rule that stops
more rows than open words from displacing each other, and the top was built
again from synthesis and signed off. This record gives the testbench figures
before and after, the tries that were not adopted, and the build.

Interleaved streams
-------------------

``md_rate`` gained cases of 3, 4, 6 and 8 sequential streams taken in turn,
each over a region of 32 words that starts at a random word, on three layouts
drawn from a fixed xorshift sequence, with 300 cycles of warm-up and a window
of 4,000 cycles. On the two-word banks (seed 1):

.. code-block:: text

   FIGURE md_rate_interleaved_3_layout_0 944
   FIGURE md_rate_interleaved_4_layout_0 856
   FIGURE md_rate_interleaved_6_layout_0 877
   FIGURE md_rate_interleaved_8_layout_0 960
   FIGURE md_rate_interleaved_3_layout_1 1000
   FIGURE md_rate_interleaved_4_layout_1 821
   FIGURE md_rate_interleaved_6_layout_1 945
   FIGURE md_rate_interleaved_8_layout_1 941
   FIGURE md_rate_interleaved_3_layout_2 978
   FIGURE md_rate_interleaved_4_layout_2 941
   FIGURE md_rate_interleaved_6_layout_2 934
   FIGURE md_rate_interleaved_8_layout_2 956
   BENCH FAIL with 8 errors

Where three or more current words lay in one bank, its two open words
thrashed, so nearly every update there took a read and a write, and stage 3
waited on that bank's full queue. Sweeps of 40 layouts (``+layouts=40``, seed
1) compared the tries below, in lines per 1,000 cycles, worst case over the
layouts, with the number below 950. The run on the two-word banks stopped
after its twentieth error, within the ninth layout:

.. list-table::
   :header-rows: 1

   * - bank
     - 3 streams
     - 4 streams
     - 6 streams
     - 8 streams
   * - two open words, as built before (first 9 layouts)
     - 844 (5 below)
     - 821 (9 below)
     - 877 (5 below)
     - 941 (1 below)
   * - four open words, replaced by age
     - 998
     - 999
     - 938 (5 below)
     - 885 (9 below)
   * - four open words, fill from a count of four
     - 996
     - 998
     - 954
     - 924 (2 below)
   * - six open words, fill from a count of six
     - 998
     - 998
     - 999
     - 999
   * - six open words, fill from a count of seven (built)
     - 998
     - 998
     - 999
     - 999

With four words, five to seven streams whose current words met in one bank
displaced each other. The fill rule keeps an open word that one of the bank's
last writes used, and writes a new row without keeping it when every word was
used that recently. The independent review (design review, rows L1 to L4)
found that a count of six still let eight streams in one bank thrash (938 on a
layout of the same sequence, 984 with a count of seven) and that the drawn
layouts could not tell the fill rule from replacement by age. ``md_rate`` now
also runs those two layouts by their first words:

.. code-block:: text

   count of six:    FIGURE md_rate_interleaved_8_eight_in_one_bank 938
   count of seven:  FIGURE md_rate_interleaved_8_eight_in_one_bank 984
                    FIGURE md_rate_interleaved_8_seven_in_one_bank 998

The other ``md_rate`` cases, ``workload`` (1000) and ``metadata`` (996
strided, 505 for new words of one bank) are as before or better (997 and
1000 at steps 4 and 2 on the hashed layout, against 993 and 997).

One bank taking every update
----------------------------

``make md-rate-one-bank`` runs one stream over words that all lie in one bank,
or in runs of four consecutive words of one bank. The bank port's limit holds
these under 950, and the run fails, a listed miss:

.. list-table::
   :header-rows: 1

   * - line step
     - 1
     - 2
     - 4
     - 8
   * - every word in one bank, two open words
     - 971
     - 941
     - 888
     - 800
   * - every word in one bank, six open words
     - 977
     - 947
     - 894
     - 803
   * - runs of four, two open words
     - 985
     - 970
     - 941
     - 941
   * - runs of four, six open words
     - 999
     - 996
     - 966
     - 947

Build
-----

The slice's stages, whose inputs have not changed since commit b19c8fe, were
kept, and its sign-off ran again on the new testbench (SIGNOFF PASS, 29
checks, setup +8.759 ps, hold +2.891 ps). The top was built from synthesis on
the RTL of commit 08845f6, in one run of ``make signoff`` on 10 threads (a
first run on the fill from a count of six was stopped in its global route
when the review found row L1):

.. code-block:: text

   top:   synth 75 s, floorplan 15 s, global 291 s, place 78 s, clock 450 s,
          groute 1,043 s, route 3,607 s, extract 43 s, hold swaps 57 s,
          repair rounds 4,142 s, closing ECO 3,895 s, final 171 s, GDS 23 s

The floorplan built the frozen die with the column 52.1% used at synthesis
(7,800.6 um² of cells, 4,213.4 um² of memories, against 7,169.7 um² on the
two-word banks). The global route had no overflow. The detailed route reached
0 markers in iteration 13 (29,382, 6,861, 5,633, 937, 347, 150, 82, 25, 17,
15, 15, 1, 1, 0).

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
   * - placement, estimated
     - +1.9
     - -0.8
   * - clock tree, estimated
     - -3.5
     - +5.7
   * - global route, after repair
     - -73.7
     - +1.8
   * - route, extracted, before and after threshold swaps
     - -64.9, -34.4
     - not read
   * - repair round 1, extracted before it
     - -60.1
     - +1.3
   * - repair round 2, extracted before it
     - -45.1
     - +3.9
   * - after round 2
     - -19.5
     - +4.0
   * - closing ECO (9 flat hold pins, 7 cells sized), before its route
     - -4.5
     - not read
   * - closing ECO, extracted
     - -4.7
     - +4.0
   * - sign-off
     - +8.8
     - +4.8

The repair rounds' estimates read 55 ps better than the extraction of their
route after round 1 (+10.1 ps against -45.1 ps) and 30 ps after round 2
(+10.0 ps against -19.5 ps). The worst paths after the rounds ended at the
clock-gate enables of the metadata sets (``u_md_cache.g_set[*].u_set_gate``),
from the tag compare and ``md_req_ready``.

Sign-off
--------

The closing ECO's own measure listed eight slews of 320.1 to 322.4 ps against
320 ps, at inputs on one net group in the column. Sign-off's ``electrical``
passed 13 of 13 items.

A first ``--record --only`` run of the top lost its ``power`` check, since the
slice's sign-off, running beside it, emptied the slice's report that the top's
power reads. The top's full sign-off then ran with ``--record`` on the final
databases, after the slice's sign-off had passed:

.. code-block:: text

   anser_slice: SIGNOFF PASS, 29 checks passed (record 18 of 18)
     setup_slack_ns=0.008759 hold_slack_ns=0.002891 power_mw=65.4441
   anser_top: SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, faults, record
     setup_slack_ns=0.008754 hold_slack_ns=0.004844 power_mw=310.131 cell_area_um2=10200.3
     synth_cells=42424 placed_cells=60231 utilisation_pct=78.54 wire_length_um=692611 ir_drop_pct=1.3953

Its ``record`` check wrote the figures to runs/signoff.csv instead of comparing
them. The own checks first ran as their own make targets:

.. code-block:: text

   bus-plan       PASS  15 s      (132 checks, 0 failed)
   scan-top       PASS  456 s     (72 chains of 57, 402, 409 and 433 flops, 29,536 scan flops)
   flat-timing    PASS  1,129 s
   measure-top    PASS  290 s     (SLVT 2.00%, drop 1.137% VDD and 1.397% VSS at 309.87 mW)

``measure-top`` first ran while the top's sign-off was rewriting the activity
that its power reads, and counted 341.96 mW; it was run again after the
sign-off. Flat timing met setup at SS and hold at SS and FF in both modes:

.. code-block:: text

   func  SS  worst setup    8.8 ps  u_slice0/u_packer.read_q[0] -> u_slice0/u_compressed_buffer...wdata_in[6]
   func  SS  worst hold    11.0 ps  scan_in[64] -> u_l2b_ingress.upper_q[255]/SI
   func  FF  worst hold     4.8 ps  u_md_cache.g_bank[2].u_bank.data_q[66] -> u_md_cache.g_bank[2].u_bank.data_q[132]/SI
   shift SS  worst hold     6.7 ps  as at func SS
   shift FF  worst hold     4.8 ps  as at func FF
   every timed group stays within its budget (cfg 483 of 540 ps, ftc_ing_credit 103 of 170 ps,
   ftc_ing 415 of 440 ps, core_rst_n 366 of 410 ps, scan 675 of 720 ps and 4,169 of 4,220 ps)

``make signoff`` on commit bfc8675 kept every stage and the slice's sign-off,
ran the top's sign-off again, now comparing the record, and the own checks:

.. code-block:: text

   anser_top: SIGNOFF PASS, 30 checks passed (record 47 of 47)
   signoff-top    PASS  2196 s
   scan-top       PASS  9 s
   bus-plan       PASS  16 s
   measure-top    PASS  314 s     (drop 1.137% VDD and 1.397% VSS)
   flat-timing    PASS  1124 s    (the figures above)
   make signoff: PASS

``make ci`` passed (exit status 0) in a clean clone of commit 74f2cf4 with an
empty HOME. Not run on this build: ``signoff run --release``, ``make handoff``, the bus plan check's self-test and
the top floorplan check's self-test.
