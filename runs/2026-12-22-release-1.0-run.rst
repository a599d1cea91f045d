Release 1.0 run
===============

The release run of talsi_rcu 1.0. A clean clone of commit 492e1e8 with
``build/`` empty ran ``make finish NUM_CORES=8``, then
``make signoff RECORD=1 NUM_CORES=4 WHOLE_SIGNOFF_CORES=8`` (hand-off views,
the whole ``signoff run`` on eight threads and the own checks), then
``signoff run signoff/talsi_rcu.toml --release -j 8`` with its own output
folder. Verdict of the whole run: **SIGNOFF PASS**, 27 checks passed, none
failed or open.

New against the fourth release run (bf873ab), from that run's two misses:

- the clock-tree stage moves every register that the tree left on a branch
  net onto the nearest leaf buffer of that branch (two registers in this
  run: ``array/low_q[115]``, 27.3 um, and ``array/sum_row[111]``, 12.1 um);
- design repair at placement and global route holds slew under 240 ps
  (``flow/scripts/repair_limits.tcl``), and the post-route ECO judges slew
  at the Liberty's 320 ps again.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.7 min
     - 73,112 cells, the same netlist as the fourth run
   * - floorplan
     - 0.7 min
     - die 269.28 x 134.64 um
   * - placement
     - 5.3 min
     - 383 port buffers beside their pins; repair found 210 slew misses under the 240 ps repair limit and inserted 1,016 buffers in 597 nets (713 in the fourth run)
   * - clock tree
     - 2.7 min
     - 2 registers moved to leaf nets, 41 leaf buffers moved; setup +20.39 ps; 1,670 hold endpoints, 996 hold buffers, hold +15.00 ps
   * - global route
     - 7.0 min
     - no overflow (20.5% of capacity); repair found 223 slew misses and inserted 418 buffers in 218 nets; setup +20.34 ps; 116 hold endpoints, 1 hold buffer, hold +15.01 ps
   * - detailed route
     - 48.6 min, 27.1 GB
     - 22,798 markers after the first pass, then 3,133, 2,215, 59, 1, 1 and 0
   * - ECO and fill
     - 1.1 min
     - setup +10.7 ps, hold +7.2 ps in the ECO's timing; no pin over the slew limit; one clock driver swapped to SLVT
   * - final report and GDS
     - 3.3 min
     - 6_final.odb, .gds, .spef; 72.3 min in all

Whole sign-off
--------------

``signoff run`` (eight threads, 12.9 min): SIGNOFF PASS, 27 passed; not
applicable: lock (no locked copy beside the clone), frozen, antenna,
rebuilt, levels, faults, record. Figures are in ``runs/signoff.csv``; the
worst paths are in ``2026-12-22-release-1.0-run-paths.txt``.

- slack: setup +10.7 ps at SS, +325.0 ps at TT, +452.2 ps at FF; hold
  +30.8 ps at SS (``scan_in[7]``), +20.0 ps at TT and +7.2 ps at FF
  (``estimate/entry[4]`` to the SI pin of ``control.binary_exponent[6]``);
  the same in ``shift``, whose setup is +4.61 ns at SS. Paths through the
  SRAMs rest on their typical-only view with a 10% derate, so their figures
  are estimates.
- clocks: worst register clock-pin slew 53.7 ps at TT (limit 60); clock
  skew 64.9 ps; port skew 25.7 ps; mean ``clk`` arrival 279.8 ps at SS.
- electrical: 13 of 13 items, no pin over the slew limit.
- power 29.88 mW on the bench's workload at TT (24.59 mW of it the SRAMs'
  Liberty power and 2.5 mW each); IR drop 0.989% (6.92 mV) on VDD and
  0.855% (5.98 mV) on VSS, both at ``power_table.g_bank[4]``. Power and
  drop are estimates on the SRAMs' views.
- also passed: placement, size, structure, grid, crossings 7/7, design,
  parasitics, corners, equiv, macros, lvs, bench 16/16, coverage (99.4% of
  lines, 99.2% of branches), constrained 19/19, exceptions, sdc 21/21,
  gatesim 24/24, routing, rtl 7/7, drc (0 markers), mutants (29 of 30 and
  all control mutants), goals.
- cells: 76,354 placed, 9,728.7 um2 of standard cells, 48.7% utilisation.

Views and own checks
--------------------

``make views`` (in ``make signoff``, four threads, one session a corner):
0 checks failed. Both Liberty models agree with the routed netlist at 728
port figures within 3.0 ps; the hand-off SDC of each mode and corner gives
the project's worst slack when read alone. Own checks on the final
database: 7 passed, 0 failed (SLVT 440 of 76,354 cells, 0.58%; no overflow
over the multiplier; scan flush through all eight chains; floorplan and
scan checks; four-state reset on the RTL and the netlist; clock report).

Release bars
------------

``signoff run signoff/talsi_rcu.toml --release -j 8 --out
build/signoff/release`` on the same database (eight threads, 14.5 min):
**SIGNOFF PASS**, 28 passed; the record check passed 22 of 22 items against
the ``runs/signoff.csv`` written by the whole run; not applicable: lock (no
locked copy beside the clone), frozen, antenna (the kit has no antenna
rules), rebuilt, levels, faults.
