Runs
====

One row for each run that decided something. Timing is at SS; before the
clock tree it uses placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - width 24, first placement
     - 5d317a8 (RTL of 15:38)
     - detailed placement
     - -224.3
     - -66.75
     - +3.2 (SS)
     - 0
     - not run
     - 15,359 (synthesis)
     - 2026-12-21-first-placement
   * - width 24, second placement
     - uncommitted RTL of 16:45
     - detailed placement
     - -269.3
     - -102.9
     - +11.3 (SS)
     - 0
     - not run
     - 14,709 (synthesis)
     - 2026-12-21-first-placement
   * - widths 16 to 28, synthesis only
     - d9553ec
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 14,059 to 14,832
     - 2026-12-21-slice-width
   * - width 20, before the path fixes (CI run)
     - 5abb075
     - detailed placement
     - -246.5
     - -52.37
     - -6.3 (FF)
     - not run
     - not run
     - 15,225 (placed)
     - 2026-12-21-width-20-placement
   * - width 20, after the path fixes (CI run)
     - 0645b94
     - detailed placement
     - -44.3
     - -3.17
     - -0.3 (FF)
     - 0 (trial global route)
     - not run
     - 16,402 (placed)
     - 2026-12-21-width-20-placement
   * - first clock tree (not repaired)
     - 0645b94
     - clock tree in a copy with the legalisation fix, no repair
     - -124.1
     - -27.85
     - -70.4 (FF)
     - not run
     - not run
     - 
     - 2026-12-21-first-clock-tree
   * - second clock tree, SRAMs on their own buffers (working copy)
     - 24c9ffc flow, RTL of 0645b94
     - clock tree, repaired
     - +0.36
     - 0
     - +15.0 (3,967 hold buffers)
     - not run
     - not run
     - +1.7% in repair
     - 2026-12-21-sram-clock-and-read-check
   * - first release run
     - e05f7a2
     - detailed route, stopped (DRT-0255)
     - -3.75 (global route, ``scan_en`` only)
     - -0.03
     - +15.0
     - 0
     - not reached
     - 
     - 2026-12-21-sram-pins-off-track
   * - release run, first whole sign-off
     - 45c825c (ECO of 35ad7fa)
     - GDS and whole sign-off (SIGNOFF FAIL)
     - +0.78 (SS, extracted)
     - 0
     - -90.4 (``shift``, SS); +0.23 in ``func``
     - 0
     - 26,892 deck markers (25,148 of them in rules that stock blocks break), 32,986 router markers
     - 9,804 cells, 36,256 die
     - 2026-12-22-release-run
   * - release run, second whole sign-off
     - flow of 7d39224, constraints of df75d78
     - GDS and whole sign-off (SIGNOFF FAIL)
     - +6.43 (SS, extracted)
     - 0
     - -28.0 (``shift``, SS); +3.34 in ``func``
     - 0
     - 148 deck markers judged (25,345 in rules that stock blocks break), 0 router markers
     - 9,804 cells, 36,256 die
     - 2026-12-22-release-run
   * - closure trial 1 (supply grid, scan ports, margins)
     - 3111e99 to f33d239 in a copy, synthesis of the first release run
     - clock tree (global route stopped)
     - +0.32 (clock tree, estimated)
     - 0
     - +15.0 (4,345 hold buffers)
     - not reached
     - not run
     - 
     - 2026-12-22-closure-trials
   * - closure trial 2 (leaf buffers moved, chains reordered)
     - f33d239 in a copy, placement of trial 1
     - global route
     - +0.55 (global route, estimated)
     - 0
     - +15.0 (2,284 + 145 hold buffers)
     - 0
     - not run
     - 
     - 2026-12-22-closure-trials
   * - post-route ECO with new cells, trial
     - df75d78 (database of the first release run)
     - detailed route of the changed nets, stopped at 60% of the first pass
     - +6.4 (before rerouting, estimated)
     - 0
     - +25.1 (SS), +15.0 (FF), before rerouting
     - 
     - not reached
     - 
     - 2026-12-22-eco-trial
   * - third release run
     - 30d8476
     - GDS, whole sign-off
     - +0.9 (extracted)
     - 0
     - -0.014 (FF, one endpoint)
     - 0
     - 0 (M6.W.2 clean)
     - 9,578 (cells)
     - 2026-12-22-third-release-run
   * - fourth release run
     - bf873ab
     - GDS, whole sign-off
     - +13.0 (extracted)
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 9,556 (cells)
     - 2026-12-22-fourth-release-run
   * - release 1.0 run
     - 492e1e8
     - GDS, whole sign-off: SIGNOFF PASS
     - +10.7 (extracted)
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 9,729 (cells)
     - 2026-12-22-release-1.0-run
   * - release 1.1 ECO run, second round
     - this record's commit (ECO of 492e1e8)
     - ECO to GDS and views; sign-off without equiv, bench, coverage and mutants: all passed; equiv fails (round 1)
     - +10.5 (extracted)
     - 0
     - +7.3 (FF)
     - 0 (incremental)
     - 0
     - 146 cells added, 59 removed
     - 2026-12-23-release-1.1-eco-run
   * - release 1.1 equiv with the routed register names
     - d7dd9a3
     - sign-off's equiv only: registers all paired, none differs; 276 register next states and 40 SRAM inputs undecided (tool:)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2026-12-23-release-1.1-signoff-runs
   * - clean make signoff, both releases
     - d7dd9a3, then 233052e
     - release 1.0 SIGNOFF PASS; release 1.1 SIGNOFF OPEN (equiv, tool:); own checks 7 of 7 and 5 of 5
     - +10.7 and +10.5 (extracted)
     - 0
     - +7.2 and +7.3 (FF)
     - 0 (1.1: incremental)
     - 0
     - 9,729 and 9,736 (cells)
     - 2026-12-23-release-1.1-signoff-runs
   * - release 2.0 trial A, release 1.0's synthesis settings on the merged RTL
     - 25962e2 (release 1.0's synth_keep.tcl)
     - detailed placement
     - -179.3
     - -28.92
     - not run
     - not run
     - not run
     - 9,293 (placed cells)
     - 2026-12-23-release-2.0-placement-trials
   * - release 2.0 trial B, every unit and arithmetic module kept
     - 43f44f5 without the fanout drivers
     - detailed placement
     - -175.3
     - -28.27
     - not run
     - not run
     - not run
     - 10,140 (placed cells)
     - 2026-12-23-release-2.0-placement-trials
   * - release 2.0 trial C, module-by-module mapping, spares, fanout drivers
     - 8f79bc0
     - global route (0 overflow); flow's setup +20.4 ps, hold +15.0 ps at global route
     - -36.2 (placement)
     - -0.12 (placement)
     - +15.0 (flow, global route)
     - 0
     - not run
     - 10,134 (placed cells, 120 of it spares)
     - 2026-12-23-release-2.0-placement-trials
   * - release 2.0 run, clean make signoff
     - 8f79bc0
     - GDS, views and whole sign-off: SIGNOFF FAIL, 26 passed, clocks failed (clock-pin slew 69.0 ps at TT); own checks 7 of 7
     - +19.3 (extracted)
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 10,557 (cells)
     - 2026-12-23-release-2.0-run
   * - release 2.0 sign-off run, clean make signoff, then the sign-off again with the pending list empty, and --release
     - 58fa0b5 (build), 4e204ed (sign-off)
     - GDS, views and whole sign-off: SIGNOFF FAIL at 58fa0b5 on the pending row alone, SIGNOFF PASS (27 passed) at 4e204ed, --release PASS; own checks 7 of 7; clock-pin slew 51.4 ps at TT
     - +20.0 (extracted)
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 10,557 (cells)
     - 2026-12-23-release-2.0-signoff-run
   * - release 2.1 sign-off run, clean make signoff and --release
     - e42e671 (build), 987db83 (bench and sign-off)
     - GDS, views and whole sign-off: SIGNOFF PASS (27 passed), --release PASS; own checks 7 of 7
     - +24.2 (extracted)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 10,594 (cells)
     - 2026-12-24-release-2.1-signoff-run
