Slice width from the first synthesis
====================================

The first synthesis of the full design was repeated at four slice widths to
set ``SLICE_BITS``. Each run synthesized commit d9553ec from a clean copy with
only ``SLICE_BITS`` changed in ``rtl/rcu_pkg.sv``, with the flow settings of
``flow/config.mk`` (slang front end, empty adder map, ``-noabc``, SLVT barred,
multiplier hierarchy kept), one thread each. Latency is the worst case over
the bench's case files as the datapath model schedules it, and the RTL bench
gave the same figures at 24 and 20.

.. list-table::
   :header-rows: 1

   * - ``SLICE_BITS``
     - cells
     - of which multiplier
     - area (um2, SRAMs included)
     - worst latency (cycles)
     - worst with recheck
   * - 16
     - 60,178
     - 9,530
     - 14,059
     - 43
     - 83
   * - 18
     - not synthesized
     -
     -
     - 40
     - 76
   * - 20
     - 61,880
     - 11,485
     - 14,305
     - 38
     - 72
   * - 24
     - 65,042
     - 14,091
     - 14,709
     - 36
     - 68
   * - 28
     - 65,821
     - 14,768
     - 14,832
     - 35
     - 65

Every width lies well above the planned 48,000 cells, and the width moves the
count by only 5,600 cells across the legal range. The bulk is outside the
multiplier: the BCD converter alone has about 15,800 cells (its reciprocal
constant multiplier about 4,000), and the sequencer, rounding and operand
registers most of the rest. The plan's premise that the slice width moves the
size most does not hold for this RTL.

Width 16 would come nearest 48,000 cells, but its schedule takes 43 cycles
and 83 with a recheck, over the bounds of 40 and 80. Width 18 meets the bound
with no cycle to spare, so any stage added for timing would break it.
``SLICE_BITS`` is therefore set to 20: 38 cycles (72 with a recheck) and
3,200 cells fewer than at 24. The pass keeps its depth: as built, one
full-adder level and three levels of 4:2 compressors reduce the rows at every
width from 16 to 28.

The bench's twelve runs passed at 20 on the RTL of that commit (Verilator,
optimisation off, bench of the same date), with ``FIGURE latency_cycles 38``
and ``FIGURE recheck_latency_cycles 72`` as worst values.

Not done: width 18 was not synthesized, and the schedule was not shortened
for width 16. Reducing the BCD converter is the larger lever on the cell count
and stays open.
