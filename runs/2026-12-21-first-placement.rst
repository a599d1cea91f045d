First placement at width 24
===========================

The first full-size synthesis (``SLICE_BITS`` 24, the RTL a few minutes before
commit 5d317a8) was carried through floorplan, scan replacement, global
placement, chain stitching and detailed placement with ``flow/config.mk``,
eight threads. Timing was read on ``3_place.odb`` at SS with placement
parasitics, 5% derates and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (multiplier)
     - 70,581 (12,580)
   * - area, the five SRAMs' 6,880 um2 included
     - 15,359 um2
   * - die from 46% starting utilization
     - 265.04 x 132.52 um
   * - utilization, start and placed
     - 46.3% and 48.8%
   * - scan flops, chains
     - 4,595 in eight chains of 574 or 575
   * - setup WNS and TNS at SS
     - -224.3 ps and -66.75 ns over 716 endpoints
   * - hold at SS, worst
     - +3.2 ps
   * - global route on the placed design
     - no overflow, 19.8% usage
   * - floorplan and scan check, early sign-off run
     - both passed

The flow's own report agrees::

  detailed place report_wns
  wns max -224.32
  clk period_min = 1400.32 fmax = 714.12

Of the 716 failing endpoints, 486 start at the table's read register. The
worst path runs from ``power_table.read_register`` through the SEC-DED
syndrome and correction, then through the operand normaliser
(``operands.normalized``) into ``array/multiplicand_q``::

  operands.normalized[123] (net)     1255.87
  multiplicand[123] (net)            1346.00
  array/multiplicand_q[123]$_DFF_P_/D  1346.93 arrival, 1122.62 required
                                     -224.32 slack (VIOLATED)

A table word never needs normalising, because every entry has its top bit set,
so the corrected word should bypass the normaliser or be registered first.
The remaining misses are in the estimator (-152 ps, ``estimate.entry`` to
``estimate.entry_exponent``), the trailing-zero strip and last-digit logic of
the rounding unit (-150 ps and -138 ps), the resolver's retired-slice carry
(-163 ps from ``array/carry_row``), the BCD converter's digit extraction
(-141 ps) and the result register (-61 ps). The multiplier pass itself closed
at this width.

Fix: the read path and the other paths are being restructured in the RTL, and
the width is set to 20 (see the slice-width record). A second run of the same
flow on the RTL of 16:45, before those fixes, gave -269 ps and -102.9 ns with
the same worst path, so nothing in the flow moved it.

Not checked here: clock tree, routing, hold at FF, the shift mode's timing
beyond the early run's constraint checks, and IR drop.
