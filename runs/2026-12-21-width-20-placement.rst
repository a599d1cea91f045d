Placement at width 20, before and after the path fixes
======================================================

Both runs are the CI flow (``make place``, eight threads) on a clean clone,
with timing read on ``3_place.odb`` at SS with placement parasitics, 5%
derates and ideal clocks.

Before the path fixes
---------------------

Commit 5abb075 (width 20, sequencer and rounding finished, no path fixes yet):

::

  detailed place report_wns
  wns max -246.52
  tns max -52365.33
  clk period_min = 1422.52 fmax = 702.98

Of the failing endpoints, 312 start at the table's read register and reach
-246.5 ps through the SEC-DED correction into the multiplicand. The rest are
small: the estimator from ``control.binary_exponent`` (-66.7 ps), the
rounding unit's ``round.adjusted`` (-62.8 ps), the resolver's
``resolve.low_carry_q`` (-30.3 ps) and a few paths of the BCD converter
under -10 ps. Synthesis gave 63,977 cells and the placed design area was
15,225 um2 at 48% utilization. Hold after placement at the fast corner
(ideal clocks, before any hold repair) was -6.3 ps.

The cause of the main miss is the same as at width 24: the corrected table
word went through the operand normaliser and a mux into the multiplicand in
the cycle after the read register. The fix in commit 97526d7 registers the
corrected word first and starts the entry scale a cycle later, which raises
the binary-to-decimal latency from 38 to 39 cycles (72 to 73 with a recheck).
The same commit splits the estimator's entry exponent into two stages,
restructures the rounding unit's decide and finish steps, and limits every
carry in the resolver and the BCD converter to 8- or 16-bit blocks. Commit
0645b94 keeps the resolver, the BCD converter, the rounding unit and the
estimator as their own modules in synthesis, because the flattened mapper
rippled their carry chains.

After the path fixes
--------------------

Commit 0645b94, the run that CI makes on a clean clone (``.ci/run``, all six
steps passed in 49 minutes):

::

  detailed place report_wns
  wns max -44.28
  tns max -3167.79
  clk period_min = 1220.28 fmax = 819.48
  svc_clk period_min = 3385.66 fmax = 295.36

.. list-table::
   :header-rows: 1

   * - figure
     - before (5abb075)
     - after (0645b94)
   * - setup WNS at SS (ps)
     - -246.5
     - -44.3
   * - setup TNS at SS (ns)
     - -52.37
     - -3.17
   * - failing endpoints
     - 357
     - 135
   * - hold at FF, before hold repair (ps)
     - -6.3
     - -0.3
   * - synthesized cells
     - 63,977
     - 73,547
   * - synthesized area, SRAMs included (um2)
     - 14,533
     - 15,832
   * - placed design area (um2), utilization
     - 15,225, 48%
     - 16,402, 48%

The setup miss is now within the stage's aim of 5% of the period (59 ps).
Every one of the 135 failing endpoints starts at the table's read register:
the syndrome's seven XOR levels, the correction and the uncorrectable flag
still reach the multiplier's accumulator row in one cycle, where the
corrected word is loaded as an addend::

  Startpoint: power_table.read_register[89]$_DFF_P_
  Endpoint: array/sum_row[58]$_DFF_P_
                                  -44.28   slack (VIOLATED)

The die is 269.12 x 134.56 um (core 265.03 x 130.14 um) at a starting
utilization of 46.3%. 5,104 scan flops stand in eight chains of 638. Of
72,367 placed standard cells, 2 are SLVT. A global route of the placed
design on M2 to M7 (no clock tree) had no overflow on any layer, so none over
the multiplier, at 19.65% usage and 646 mm of wire. The floorplan and scan
check and the early sign-off run (sdc 21 of 21, constrained 19 of 19,
exceptions 3 of 3, placement) passed.

The path fixes cost cells: the BCD converter grew to 21,978 cells and the
rounding unit to 17,979, against the plan's 48,000 for the whole block.

Not checked: clock tree, routing, extracted timing, shift-mode slack, IR drop.
The unit-level estimator stage that feeds the table address was measured at
1.2 to 1.36 ns before placement and closed here after repair, with no margin
checked at the other corners.
