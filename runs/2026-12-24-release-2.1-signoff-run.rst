Release 2.1 sign-off run
========================

Release 2.1 is release 2.0 with one fix in the register port. DATA0 to
DATA3 have no reset, so that they survive ``svc_rst_n``, and their clock-gate
enables were decoded from ``request_seen``, ``waiting`` and the synchronised
acknowledge. At the first ``svc_clk`` edge at which the synchronised service
reset acts, those registers still hold their state from before the reset, so
a CMD 3 or DATA write whose completion fell on that edge loaded DATA while
``reg_ack`` was cleared. The access changed DATA and was never acknowledged,
against the interface document's reset table. A service processor that keeps
its staging words across a service reset and then issues CMD 1 or 2 would
write the word that the dropped CMD 3 read into another entry, with valid
check bits.

Commit e42e671 gates both enables (``load_word`` and ``data_write[i]``) with
``svc_rst_sync_n``. The other registers without a reset whose enables come
from state that a reset clears only at the edge at which it acts were read
in the RTL: the crossing's holding register (service side), its capture and
response registers and the table's read register (core side), and the SRAM
write of a command. Each can act at the first reset edge and each is
harmless, so they were left as they are with a comment that says why: the
holding register is read only after a request that a later launch loads
again, the capture and response registers and the read register are loaded
again before any use, and a command written at that edge is taken again
after the core reset with the same word and data. The datapath registers of
a conversion were not gone through one by one; a conversion in flight is
aborted by ``rst_n`` and its fields are qualified by ``rsp_valid``. The same
commit gives the crossing of the core's synchronised reset into ``svc_clk``
the reason that the RTL reads it for STATUS bit 0 alone.

Commit 987db83 adds sweeps of ``svc_rst_n`` over the edges of a CMD 3 and of
a DATA write to the bench's ``svc_reset`` run (the bench allows twelve runs,
so the sweep joined an existing one). On the register port of 24ebc8f, with
the rest of the RTL unchanged, the run gives 15 errors::

  ERROR [21195040] CMD 3 of word 1270 with svc_rst_n 3 svc_clk cycles after reg_req at clk phase 0.196 ns: no reg_ack, DATA0 to DATA3 0c5b4e94... (the word read), expected f3a4b16b...
  ERROR [24271152] DATA0 write of 0x38ff44cf with svc_rst_n -1.10 svc_clk cycles after reg_req at clk phase 0.196 ns: no reg_ack, DATA0 to DATA3 ...38ff44cf (the staged value with the write), expected ...

The CMD 3 fails with ``svc_rst_n`` falling 3 cycles after ``reg_req`` at each
of the three clock phases tried, and the DATA writes with falls 1.9 to 1.0
cycles ahead of the raise. On the mended RTL it passes, as the sign-off's
bench and gate-level runs below show.

The run
-------

A clean clone of e42e671 with ``build/`` empty ran ``make signoff
NUM_CORES=8 RECORD=1`` with an empty environment but for the tool paths.
During detailed routing the clone was pulled to 987db83, which changes only
the testbench and documents, so every flow stage ran on e42e671's inputs and
the sign-off's bench, gate-level and mutant runs used the bench of 987db83.
No file under ``flow/``, ``constraints/`` or the Makefile differs from
release 2.0 (4e204ed). The run took 115 minutes and ended::

  PASS  mutants      2 of 2 items passed, 865 s
  PASS  rtl          7 of 7 items passed, 877 s
  SIGNOFF PASS talsi_rcu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  signoff: SIGNOFF PASS, run and own checks ended without error

The own checks passed 7 of 7 and the views' checks 0 failed. Then
``signoff run signoff/talsi_rcu.toml --release -j 8 --out
build/signoff/release`` ran on the same database (see below).
``runs/signoff.csv`` holds this run's figures (``RECORD=1``).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2.7 min
     - 80,801 cells
   * - floorplan
     - 0.9 min
     - outline 269.28 x 134.64 um, as release 1.0
   * - placement
     - 7.9 min
     - 98 spare groups; eight chains, 316 core-domain and 318 service-domain flops in chain 0
   * - clock tree
     - 4.2 min
     - flow's setup +20.3 ps after repair, 1,259 hold buffers
   * - global route
     - 8.1 min
     - 0 overflow after extra iterations; flow's setup +20.1 ps
   * - detailed route
     - 56.5 min
     - 0 violations, 28.2 GB
   * - post-route ECO, fill, final report, GDS
     - 3.9 min
     - nothing swapped to SLVT; flow's setup +24.2 ps, hold +4.3 ps
   * - views and sign-off
     - about 31 min
     - views 0 checks failed; sign-off as below

Figures against release 2.0 (run record "Release 2.0 sign-off run"):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1, this run
   * - verdict
     - SIGNOFF PASS, ``--release`` PASS
     - SIGNOFF PASS, ``--release`` PASS
   * - setup at SS, func
     - +20.0 ps
     - +24.2 ps
   * - hold at FF / SS, func and shift
     - +11.7 / +22.5 ps
     - +8.7 / +24.3 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 51.4 ps
     - 49.6 ps, 0 of 5,069 pins over
   * - clock skew; port skew at SS on ``clk`` (limit 58.8 ps)
     - 81.1 ps; 23.9 ps
     - 84.3 ps; 23.2 ps
   * - mean ``clk`` arrival at SS
     - 284.3 ps
     - 278.1 ps
   * - synthesized cells
     - 80,684
     - 80,801
   * - standard cells in the final database (SLVT share)
     - 83,117 (0.61%)
     - 83,509 (0.58%, 481)
   * - cell area; utilisation
     - 10,557 um2; 51.1%
     - 10,594 um2; 51.2%
   * - IR drop (VDD)
     - 0.99% (6.92 mV)
     - 0.99% (6.92 mV), an estimate on the SRAMs' views
   * - power on the workload at TT
     - 30.0 mW
     - 29.9 mW, an estimate on the SRAMs' views
   * - DRC markers; router violations
     - 0; 0
     - 0; 0
   * - bench, gatesim
     - 16/16, 24/24
     - 16/16, 24/24, with the new sweeps in ``svc_reset``
   * - coverage; mutants
     - 99.4% / 99.2%; 29 of 30 and 20 of 20
     - 99.4% / 99.2%; 29 of 30 and 20 of 20

Every other check passed: equiv 6 of 6, rtl 7 of 7, lvs 7 of 7, drc 3 of
3, crossings 7 of 7, electrical 13 of 13, slack 36 of 36, clocks 16 of 16.
The rtl check again notes that 389 of 16,145 compare points (SRAM write-data
inputs) rest on 20,000 random cycles rather than a proof. The mutants'
survivor is again number 31, which changes only a clock gate's activity. The
own checks: floorplan and scan (98 spare groups, 1,176 gates, eight chains of
633 to 634 flops), SLVT share, no global-routing overflow over the
multiplier, scan flush through all eight chains, the four-state reset checks
on the RTL and on the final netlist, and the clock report.

The worst path of each mode, corner and check, with the worst setup path at
SS and hold path at FF whole, is in
``runs/2026-12-24-release-2.1-signoff-run-paths.txt`` (written by
``flow/scripts/path_excerpt.py``). The worst setup path starts at
``round/position[2]`` and ends at ``round/fraction[217]`` (+24.2 ps at SS);
hold at FF ends on a scan input in ``bcd_convert`` (+8.7 ps).

The release run
---------------

``signoff run signoff/talsi_rcu.toml --release -j 8 --out
build/signoff/release`` on the same database, with its own output folder,
took 14 minutes and passed, with the record check added::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS talsi_rcu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared the figures with ``runs/signoff.csv`` as this
run's ``RECORD=1`` wrote it (setup 0.024166 ns, hold 0.008687 ns, 80,801
synthesized cells, 29.948 mW among them). ``lock`` is not applicable in the
clone, which has no locked set beside it; ``signoff lock`` in the working
tree gave ``LOCK PASS``.

Not run or not checked
----------------------

- The abstract's pins were not compared with another release's LEF (``make
  compare-pins``), because no earlier release's build was on the machine.
  The pin list, the pin placement scripts and every other flow file are
  those of release 2.0, whose pins equal release 1.0's.
- Synthesis gave 117 cells more than release 2.0. The change maps only
  ``rcu_regport`` again (893 cells in its module), and the cause of the
  difference was not looked into, because 2.0's per-module netlist was not
  on the machine.
- The ID register keeps 0x0000_1403, so software cannot tell release 2.1
  from 2.0 by ID.
- The clock tree came out different from release 2.0's although its scripts
  did not change: the mean ``clk`` arrival at SS is 6.2 ps earlier and the
  clock skew 3.2 ps larger.
