Second and third release runs
=============================

Second release run
------------------

``make finish`` ran from a clean clone of commit 53b6d9a on eight threads;
the clone was moved to 1cca557 (die held at 269.28 x 134.64 um) and rerun
from the floorplan, and to 140ccc0 ahead of the fill stage. Its database was
lost with the machine that held it; the figures below are those that its
whole sign-off run printed (``signoff run``, eight threads), and its
``runs/signoff.csv`` rows were not carried over.

- clock tree: 43 leaf buffers moved to their registers; scan links across
  clock nets 2,956 before the chains were reordered by leaf, 649 after;
  1,621 hold endpoints, 513 hold buffers, setup +10.07 ps. The first release
  run needed 4,371 hold buffers at this stage.
- global route: no overflow, setup +10.15 ps, hold +15.0 ps, 103 more hold
  buffers.
- detailed route: 1 h 58 min, 23,386 markers after the first pass (M2
  carried most: end-of-line keep-out 8,142, recheck 4,110, short 2,056),
  none at the end.
- ECO and fill: 44 SLVT swaps, setup -2.4 to +25.1 ps, hold +4.3 ps; after
  the clock-pin swap of a457ce5 on the same database, hold +6.1 ps.
- whole sign-off: SIGNOFF FAIL, 21 passed. structure failed (the stitching
  left the name ``scan_in[k]`` on a port buffer's output, so eight hold
  buffers' inputs were undriven and eight nets had two drivers; fixed in the
  ECO by dda0ca6); drc and slack failed only on pending rows to remove
  (M6.W.2 clean after 3111e99, shift hold positive after 140ccc0);
  electrical failed on slew (15 pins at SS up to 327.6 ps, 29 at TT,
  44 at FF up to 357.7 ps, all on one net in ``round`` driven by the
  placement-repair BUFx10 ``place9202`` with about 100 loads; a 20% slew
  margin in repair did not cover its routed growth) and on the port-buffer
  row to remove; clocks was open on one pin (60.166 ps at TT against 60);
  rtl was open on 8 of 5,138 registers and 40 SRAM inputs.

Third release run
-----------------

``make finish NUM_CORES=8`` ran from a clean clone of commit 30d8476 with
``build/`` empty. New against the second run: the fanout limit of 32 in
placement and global-route repair (``flow/scripts/fanout_limit.tcl``), the
port-net renaming (dda0ca6) and the clock-pin SLVT swap (a457ce5) in the
ECO. The flow reached GDS in 2 h 53 min (10,406 s of stage time).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 7.9 min
     - netlist of the frozen RTL
   * - floorplan
     - 1.5 min
     - die 269.28 x 134.64 um
   * - placement
     - 12.0 min
     - repair inserted 688 buffers in 427 nets under the fanout limit
   * - clock tree
     - 5.5 min
     - 44 leaf buffers moved; 1,520 hold endpoints, 723 hold buffers; setup +10.04 ps
   * - global route
     - 13.6 min
     - no overflow (20.3% of capacity used); repair found 72 slew and 18 fanout misses and inserted 125 buffers in 68 nets; setup +10.35 ps, 84 hold endpoints repaired
   * - detailed route
     - 124.6 min, 26.9 GB
     - 22,710 markers after the first pass, 3,111 after the second, 0 after the ninth
   * - ECO and fill
     - 1.9 min
     - setup -0.6 ps to +0.9 ps with 15 SLVT swaps; hold +0.6 ps; no clock pin above 60 ps at SS, so no clock driver swapped; the ECO's own slew report shows one pin, ``input99/A``, at 327.3 ps against 320
   * - final report and GDS
     - 5.6 min
     - 6_final.odb, .gds, .spef

Routed setup lost 9.4 ps from global route to the ECO's extraction, against
a gain in the second run; the fanout limit moved the slew miss from the
rounding unit's BUFx10 net to the net between an input port and its port
buffer ``input99``, whose slew comes from the port's driving cell and the
wire to the buffer.

Whole sign-off of the third run
-------------------------------

``make signoff-run RECORD=1 WHOLE_SIGNOFF_CORES=8`` in the clone (eight
threads, 27.7 min) gave SIGNOFF FAIL: 22 passed; failed drc, slack, clocks
and electrical; rtl open. Figures are in ``runs/signoff.csv``; the worst
paths with their cells are in ``2026-12-22-third-release-run-paths.txt``.

- drc, clocks, electrical (port buffers) and slack (hold in shift at SS)
  failed only because their pending rows had nothing left under them:
  M6.W.2 is clean (on the 76 of 378 windows that the deck ran on), no
  clock pin is above 60 ps, every port has its buffer, and shift hold at
  SS is positive. The rows are removed.
- electrical: one pin over the slew limit, ``input99/A`` at 327.3 ps at SS
  in func and shift. ``input99`` is the BUFx2 port buffer of
  ``req_operand[109]``; it stands at x 90.8 um and its pin at x 230.3 um on
  the south edge, so the port's BUFx4 driving cell drives 140 um of wire.
  Placement moves port buffers to their loads. Cause found, fix not run:
  hold each port buffer beside its pin in the next placement.
- slack: setup +0.9 ps at SS (thin: 10.35 ps at global route); hold at FF
  -0.014 ps on one endpoint in func and shift, ``scan_in[3]`` into the SI
  pin of ``crossing.access_wdata[0]``. The ECO can swap threshold voltage
  only, which cannot add delay on a path already in LVT.
- rtl: open as before with the old configuration (8 registers
  ``bcd_convert.g_lane[0].integer_part_q[2][0..6]`` and 40 SRAM inputs).
  Its notes name two RTL registers without a partner,
  ``bcd_convert.g_lane[0].block_generate_q[2][0]`` and the register behind
  ``estimate.entry_exponent_adder.second[30]`` (``entry_low_product[30]``),
  and say every difference comes through them. Neither has a flop in the
  synthesized netlist; ``entry_low_product[30]`` loads 1 for all 32 values
  of ``entry[4:0]``. With the two listed under ``[[retimed]]`` the check,
  run alone on this run's ``6_final.odb`` (``--only rtl``, own folder),
  passed 7 of 7 items, with 405 of 16,175 compare points resting on
  random cycles. Not yet part of a whole sign-off run.
- passed: placement, size, structure, grid, design, crossings, equiv,
  macros, lvs, parasitics, corners, bench 16/16, coverage, constrained
  19/19, exceptions, sdc 21/21, power (29.8 mW), routing, gatesim 24/24,
  ir, mutants, goals.
- views: ``make views NUM_CORES=3`` on this run's database, one session a
  corner: 0 checks failed.
- not run on this database: the own checks (``make signoff-own-checks``)
  and the release bars (``signoff run --release``).
