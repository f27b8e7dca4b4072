First synthesis and the choice of SLICE_WORDS
=============================================

The slice was synthesized with ``flow/synth/synth.tcl`` (flat, scan-ready
flops, logic mapped at the slow corner in LVT and RVT) at both legal values of
the package constant ``SLICE_WORDS``. The value 8 is the one in the package. The
value 4 was run from a scratch copy of the RTL with only the constant changed,
so its pipeline still has the stage that 4 would have to lose to hold the
latency limit.

.. list-table::
   :header-rows: 1

   * - ``SLICE_WORDS``
     - Cells
     - Flops
     - Clock gates
     - Cell area (um²)
     - Distance from 25,000
   * - 8
     - 22,260
     - 4,020
     - 10
     - 2,907
     - 2,740
   * - 4
     - 19,411
     - 3,215
     - 11
     - 2,460
     - 5,589

``SLICE_WORDS`` stays at 8, the value nearest 25,000 cells per slice. The value
4 is also excluded by the latency limit, as the plan's latency budget shows.
The cell counts are Yosys's ``stat`` after mapping, with tie cells and
buffers included and the eight macros counted as cells. Placement adds repair
buffers and the feedthrough repeaters, and the scan swap replaces the flops
one for one.

Commands, at the commit that adds this record::

    make slice-synth THREADS=4      # build/anser_slice/synth.stat

The top level's own cell count is recorded with its first placement.
