Fourth release run
==================

``make finish NUM_CORES=8`` ran from a clean clone with ``build/`` empty:
synthesis and floorplan from c17a9fa, and the clone moved to bf873ab before
placement began (the two commits differ only in the placement and clock-tree
hooks, so the synthesis and floorplan stamps held). Then
``make signoff RECORD=1 NUM_CORES=4 WHOLE_SIGNOFF_CORES=8`` in the same clone:
hand-off views, the whole ``signoff run`` and the own checks.

New against the third run (bf873ab):

- every port buffer is moved beside its pin after global placement
  (``flow/scripts/port_buffers.tcl``): 383 buffers, 136 of them from more
  than 20 um away;
- the input ports' hold paths are repaired 15 ps inside their budgets in
  the clock-tree session (a second, earlier minimum input delay on the same
  reference; 149 clk and 50 svc_clk ports);
- setup repair aims at 20 ps instead of 10 ps.

This machine ran the flow about 2.4 times faster than the third run's.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.5 min
     - 73,112 cells
   * - floorplan
     - 0.8 min
     - die 269.28 x 134.64 um
   * - placement
     - 6.2 min
     - repair inserted 713 buffers in 443 nets under the fanout limit
   * - clock tree
     - 3.5 min
     - 41 leaf buffers moved; setup +20.43 ps after repair; 1,350 hold endpoints, 716 hold buffers
   * - global route
     - 6.0 min
     - no overflow (20.3% of capacity); repair found 75 slew and 13 fanout misses and inserted 107 buffers in 66 nets; setup +20.18 ps; 125 hold endpoints, 120 hold buffers, hold +15.01 ps
   * - detailed route
     - 48.1 min, 26.6 GB
     - 22,885 markers after the first pass, 3,072, 2,134, 39, 6, 6, then 0
   * - ECO and fill
     - 1.0 min
     - setup +12.9 ps, hold +4.8 ps in the ECO's timing; 3 SLVT swaps (two port buffers for slew, one clock driver)
   * - final report and GDS
     - 3.4 min
     - 6_final.odb, .gds, .spef

Whole sign-off
--------------

``signoff run`` (eight threads, about 14 min): SIGNOFF FAIL, 24 passed;
failed slack and clocks; electrical open. Figures are in
``runs/signoff.csv`` of the commit that records this run; the worst paths
are in ``2026-12-22-fourth-release-run-paths.txt``.

- slack: failed only because the two hold rows of the pending list had
  nothing under them. Hold is +22.2 ps at SS, +20.6 ps at TT and +11.4 ps at
  FF in both modes (the third run: -0.014 ps at FF); the worst hold paths at
  SS and TT are still scan_in paths, at FF a register pair in
  ``bcd_convert``. Setup +13.0 ps at SS (the third run: +0.9 ps).
- clocks: one register clock pin over the 60 ps limit at TT,
  ``round/fraction[21]`` at 84.25 ps, in func and shift. The tree of
  round's extract clock left that register on its first-level net
  (``clknet_1_0__leaf_round/extract_clk``, 182 um, mostly M3, driving eleven
  leaf buffers); 93.6 ps at SS on the extracted net. The ECO swapped that
  net's driver to SLVT, which did not bring it under. Cause: the tree
  builder hung a lone register on a branch. Fix (492e1e8): the clock-tree
  stage moves every register off a branch net onto the nearest leaf buffer
  of that branch; on this run's tree that moves two registers.
- electrical: one pin over the slew limit, ``control.operand[111]/D`` at
  322.5 ps at SS (limit 320), in func and shift; the row of the old miss in
  the pending list covered it, so the check is open, not failed. The port
  buffer ``input102`` now stands at its pin, and its output runs 144 um on
  M4 along the south edge to the register. Global route estimated 214 ps on
  that pin; the extraction gives the net 37.3 fF and 2.72 kOhm, where the
  estimate's M4 capacitance gives about 27 fF, so the bundle of long port
  nets along the edge extracts about 1.6 times its estimated slew. Three
  more such registers (``control.operand[110,112,113]``) extracted at 300.8
  to 309.0 ps. Fix (492e1e8): the repair sessions hold slew under 240 ps,
  which with the 20% margin aims at 192 ps.
- passed: placement, size, structure, grid, design, corners, bench 16/16,
  crossings, lvs, equiv, macros, parasitics, constrained 19/19, exceptions,
  sdc 21/21, power (29.8 mW), gatesim 24/24, coverage (99.4% of lines,
  99.2% of branches), ir (0.99%, 6.92 mV), routing, drc, rtl 7/7 (with the
  two constant registers under ``[[retimed]]``), mutants (29 of 30 and all
  control mutants), goals.
- views: built by ``make views`` in the same ``make signoff``, one session a
  corner: 0 checks failed; the hand-off SDC gave the project's worst slack in
  every mode and corner.
- own checks on the final database: 7 passed, 0 failed (SLVT 395 of 74,792
  cells, 0.53%; no overflow over the multiplier; scan flush of all eight
  chains).
- not run on this database: ``signoff run --release``.
