Release 2.0 sign-off run
========================

The second release run of talsi_rcu 2.0, the one that signs it off. A clean
clone of commit 58fa0b5 (the flow of commit 1d4be73, with the local clock
buffers of the clock-tree stage, and records after it) with ``build/`` empty
ran ``make signoff NUM_CORES=8 RECORD=1`` with an empty environment but for
the tool paths. It took 119 minutes and ended in **SIGNOFF FAIL** with 26
checks passed: clocks failed on one item only, the pending row itself
(``nothing fails under the pending row talsi_rcu:clocks: remove the row``),
since the clock-pin slew now passes.

Commit 4e204ed empties ``signoff/pending`` and changes nothing else. The
same clone was pulled to 4e204ed and ``make signoff NUM_CORES=8 RECORD=1``
ran again: every flow stage reported ``inputs unchanged, results kept`` (the
stamps compare the content of each stage's inputs), the views were written
again and the whole sign-off ran on the same database in 31 minutes::

  PASS  clocks       16 of 16 items passed, 366 s
  SIGNOFF PASS talsi_rcu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  signoff: SIGNOFF PASS, run and own checks ended without error

Then ``signoff run signoff/talsi_rcu.toml --release -j 8 --out
build/signoff/release`` ran on the same database, see "The release run"
below. The own checks passed 7 of 7 and the views' checks 0 failed, in both
runs. ``runs/signoff.csv`` holds this run's figures (``RECORD=1``).
``signoff lock`` in the working tree: ``LOCK PASS``, no locked file
changed.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2.3 min
     - 80,684 cells, as in the first run
   * - floorplan
     - 0.9 min
     - outline 269.28 x 134.64 um, as release 1.0
   * - placement
     - 9.0 min
     - 98 spare groups
   * - clock tree
     - 4.6 min
     - two local buffers (three registers and one, of ``clknet_2_2_0_clk_regs``); flow's setup +20.0 ps after repair, 2,441 hold buffers
   * - global route
     - 8.7 min
     - 0 overflow after extra iterations
   * - detailed route
     - 55.1 min
     - 0 violations, 29.0 GB
   * - post-route ECO, fill, final report, GDS
     - 5.6 min
     - one clock driver and no other cell swapped to SLVT; flow's setup +20.0 ps, hold +6.4 ps
   * - views and sign-off
     - about 31 min
     - views 0 checks failed; sign-off as below

The placement, clock-tree, global-route and detailed-route stages took 1.3 to
1.6 times as long as in the first run. Timing probes of two threads each ran
beside synthesis and placement in the run's first 15 minutes; the routing
stages had the machine to themselves. The cause of the longer routing was not
looked into.

Sign-off figures against the first run (run record "Release 2.0 run") and
release 1.0 (run record "Release 1.0 run"):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 2.0, first run
     - release 2.0, this run
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS, ``--release`` PASS
   * - setup at SS, func
     - +10.7 ps
     - +19.3 ps
     - +20.0 ps
   * - hold at FF / SS, func and shift
     - +7.2 / +30.8 ps
     - +10.5 / +21.9 ps
     - +11.7 / +22.5 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 53.7 ps
     - 69.0 ps, 2 of 5,069 pins over
     - 51.4 ps, 0 of 5,069 over
   * - clock skew; port skew at SS on ``clk`` (limit 58.8 ps)
     - 64.9 ps; 25.7 ps
     - 53.9 ps; 23.4 ps
     - 81.1 ps; 23.9 ps
   * - synthesized cells
     - 73,112
     - 80,684
     - 80,684
   * - placed cells
     - 76,354
     - 83,109 (1,274 spares)
     - 83,117 (1,274 spares)
   * - cell area; utilisation
     - 9,729 um2; 48.7%
     - 10,557 um2; 51.1%
     - 10,557 um2; 51.1%
   * - IR drop (VDD)
     - 0.99%
     - 0.99% (6.92 mV)
     - 0.99% (6.92 mV), an estimate on the SRAMs' views
   * - power on the workload at TT
     - 29.9 mW
     - 30.0 mW
     - 30.0 mW, 24.6 mW of it the SRAMs (an estimate)
   * - DRC markers; router violations
     - 0; 0
     - 0; 0
     - 0; 0
   * - SLVT share (own check)
     - 0.58%
     - 0.61%
     - 0.61% (507 of 83,117)
   * - bench, gatesim, coverage, mutants
     - 16/16, 24/24, 99.4% / 99.2%, 29 of 30 and 20 of 20
     - the same
     - the same

Every other check passed as in the first run: equiv 6 of 6, rtl 7 of 7, lvs
7 of 7, drc 3 of 3, crossings 7 of 7, electrical 13 of 13, slack 36 of 36.
The own checks: floorplan and scan (98 spare groups, 1,176 gates, eight
chains of 633 to 634 flops), SLVT share, no global-routing overflow over the
multiplier, scan flush through all eight chains, the four-state reset checks
on the RTL and on the final netlist, and the clock report.

The worst path of each mode, corner and check, with the worst setup path at
SS and hold path at FF whole, is in
``runs/2026-12-23-release-2.0-signoff-run-paths.txt`` (written by
``flow/scripts/path_excerpt.py`` from the sign-off's timing reports). The
worst setup path still starts at ``round/position[1]``, now ending at
``round/integer_part[61]`` (+20.0 ps at SS).

The abstract's pins were compared again with release 1.0's LEF (built from
commit 492e1e8 in its own release run)::

  compare_pins: 387 pins with 410 shapes in .../views/talsi_rcu.lef, 387 in build/views/talsi_rcu.lef
  compare_pins: same outline, names, directions, layers, shapes and places

The clock-pin slew
------------------

The clock-tree stage of commit 1d4be73 logged::

  clock tree: 3 registers of clknet_2_2_0_clk_regs more than 30 um from its driver moved to clock_local_buffer_0
  clock tree: 1 registers of clknet_2_2_0_clk_regs more than 30 um from its driver moved to clock_local_buffer_1
  clock tree: 2 local buffers for far registers of ungated leaf nets

The sign-off's items::

  slew/func/TT   51.416 ps (at most 60), power_table/read_register[119]$_DFF_P_/CLK; 0 of 5069 pins over
  slew/shift/TT  51.416 ps (at most 60), power_table/read_register[119]$_DFF_P_/CLK; 0 of 5069 pins over

The four ``bcd_convert/binary_stage_q`` registers left the top of the list:
a timing probe on the routed database with the sign-off's TT parasitics (a
script outside the project, run once) put the first run's
``binary_stage_q[4]``, ``[1]``, ``[2]``, ``[3]`` at 69.0, 60.2, 57.7 and 56.5
ps, and this run's worst ten pins at 51.4 ps down to 40.3 ps, none of them
``binary_stage_q``. The same probe on the two clock-tree databases with
placement parasitics gave 48.2 ps (first run) and 42.4 ps (this run) as the
worst pin.

The cost is a later clock at those registers: at TT the latest register
arrival is ``binary_stage_q[4]`` at 267.3 ps (first run: 257.1 ps), with the
control unit's registers at 263 ps, and the sign-off's clock skew rose from
53.9 to 81.1 ps. Setup and hold at every corner stayed at or above the first
run's figures. ``power_table/read_register[119]``, now the worst pin at
51.4 ps, is 8.6 ps inside the limit; nothing was changed for it.

The release run
---------------

``signoff run signoff/talsi_rcu.toml --release -j 8 --out build/signoff/release``
on the same database, with its own output folder:

it took 17 minutes and passed, with the record check added to the 27 of the
whole run::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS talsi_rcu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared 20 figures with ``runs/signoff.csv`` as this run's
``RECORD=1`` wrote it (setup 0.019952 ns, hold 0.011659 ns, 80,684
synthesized cells, 29.965 mW, among them), each equal. ``lock`` is not applicable in the
clone, which has no locked set beside it; ``signoff lock`` in the working
tree gave ``LOCK PASS``.
