Release 1.1 sign-off runs
=========================

The runs after the ECO run (run record "Release 1.1 ECO run"): the
equivalence check of the ECO configuration, the own check that stands in for
its undecided points, one ``make signoff`` of both releases from a clean
checkout, and the ECO configuration with ``--release``. All ran on this
machine on pinned threads; each names its commit.

Equivalence: register names
---------------------------

The first round's whole run failed equiv on 18 registers (run record
"Release 1.1 ECO run", section "Not run or open"). Yosys names a flip-flop
after its output wire and its inferred type (``renames -wire`` in the flow's
synthesis), and synthesis of the patched copy inferred other types for the
changed registers: the clear folds into their data, so
``power_table.corrected_count[0]$_SDFFE_PN0P_`` of the routed block is
``$_DFFE_PP_`` in the new netlist. ``make eco-names``
(``eco/name_registers.py``, commit d7dd9a3) writes ``build/eco1/synth.v``,
the new netlist with those instances renamed to the routed names and nothing
else changed, and ``files.synth`` points at it. It renamed 59 of 5,116
flip-flops: ``corrected_count`` and ``uncorrectable_count`` (8 each),
``last_error_word`` (11) and ``regport.reg_rdata`` (32). It stops on a name
that is ambiguous or taken, and on a netlist where it renames nothing (seen
on the release netlist against itself).

``signoff run signoff/talsi_rcu_eco1.toml --only equiv -j 4`` on the second
round's database (commit d7dd9a3, own output folder, 2,456 s):

.. code-block:: text

   OPEN  equiv        4 of 6 items passed, 2456 s
         error registers: 276 of 5079 registers' next states are undecided: control.outcome[0], ...
         error macros: 40 of 695 macro inputs are undecided: power_table.g_bank[4].sram.macro/wd_in[120], ...

Ports, the 174 outputs, the clocks and edges and the resets and sets of
5,078 registers are proved; every register pairs by name and none differs, so
the 18 of the first run were the names. The undecided points are all
SEC-DED parity cones: ``operands.low_word`` and ``high_word`` (240), which
take the corrected table word; ``control``'s state, outcome and
``read_fail`` (9), which take the uncorrectable flag; the two error counts
and the word index (27); and ``wd_in[127:120]`` of each SRAM (40), the check
bits of a table load. Their XOR trees stand in another order in the two
netlists, since ABC maps the whole top module again with any RTL edit (run
record "Release 1.1 ECO run", section "The patch"), and SAT on such a miter
needs many conflicts. ABC ``cec -T 300`` on the patch builder's cones of the
``operands`` and ``control`` units (``build/eco1/proofs``) gave no result
within 400 s, when the runs were stopped; the BDDs of the same miters are constant 0 (the patch builder's
proofs). The item is in ``signoff/pending`` with a ``tool:`` reason.

A third attempt with ``patience = 16`` in a scratch copy of the
configuration (``--only equiv``, same database) is recorded below.

Own equivalence check
---------------------

``make eco-equiv`` (``eco/check_equiv.py``, commit 1007dcf) stands in for
the undecided points. It reads the final netlist and ``files.synth`` as Yosys
JSON, pairs registers by name without the type suffix, and compares every
register input (D, and each clock gate's ENA; scan and clock pins aside),
every output port but ``scan_out*`` and every SRAM input but its clock: 5,979
points. Register and macro outputs are shared free variables. After 2,048
random patterns it proves each module's points as one unit, with the BDD of
the unit's miter or else ABC ``cec``, and splits an undecided unit by
register. It passes only when every point is proved.

On the ECO's final netlist (second round):

.. code-block:: text

   compare points: 5979 (register inputs, output ports but scan_out*, 690 macro inputs)
   registers only in the new netlist (without loads, removed in the routed block): 38
   registers only in the final netlist: 1 (scan_lockup_0)
   differ in random simulation: 0
     array                    667 points  proved equal (cec)
     bcd_convert             1136 points  proved equal (cec)
     control                  730 points  proved equal (BDD)
     core_reset_sync            2 points  proved equal (BDD)
     crossing                 438 points  proved equal (BDD)
     estimate                 123 points  proved equal (BDD)
     macros                   690 points  proved equal (BDD)
     operands                 613 points  proved equal (BDD)
     ports                    174 points  proved equal (BDD)
     power_table              191 points  proved equal (BDD)
     regport                  168 points  proved equal (BDD)
     resolve                  261 points  proved equal (BDD)
     round                    784 points  proved equal (BDD)
     service_reset_sync         2 points  proved equal (BDD)
   result: PASS, every compare point proved equal

Its first version gave each BDD 20 s, and the ``operands`` unit was then left
undecided (``cec`` did not end within 660 s) and failed the check; with 120 s
the BDD decides it. Seen to fail on bad inputs: with the release's routed
netlist as the final netlist (``EQUIV_FINAL``), 28 points differ in
simulation (the error registers and ``error_gate``'s enable); with only
``regport.reg_rdata`` compared (``EQUIV_POINTS``), simulation sees no
difference and the BDD of the miter is not constant 0 (the ERRORS write).
The check does not judge clocks, resets or scan, which the sign-off's equiv
proved, nor the 38 registers of the new netlist without loads.

Equivalence: more time
----------------------

The same ``--only equiv`` run from a scratch copy of the configuration with
``patience = 16`` in place of 4 (every tool time-out four times longer; same
database and ``files.synth``, 3,425 s): 276 register next states undecided
as before, and 20 of the 40 SRAM data inputs (``wd_in[127:120]``) now
proved, 20 undecided. More time does not decide the registers' parity cones,
so the configuration keeps ``patience = 4``; ``signoff/pending`` gives both
figures.

The ECO configuration with --release
------------------------------------

``signoff run signoff/talsi_rcu_eco1.toml --release -j 4`` on the second
round's database in the working build (run from commit 1007dcf; the database
and views are those of the ECO run at f254bd1, and ``files.synth`` is the
renamed netlist): SIGNOFF FAIL, 28 checks passed, 4 not applicable
(antenna, rebuilt, levels, faults), and two failed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1464 s
   PASS  drc          3 of 3 items passed, 1849 s
   PASS  mutants      2 of 2 items passed, 1932 s
   ERROR equiv        4 of 6 items passed, 2922 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for talsi_rcu_eco1: run once with --record, and commit it
   SIGNOFF FAIL talsi_rcu_eco1 (not signed off): 28 passed; failed: equiv, record; not applicable: antenna, rebuilt, levels, faults

equiv is the pending item above (under ``--release`` nothing may be open);
record had no row of this configuration yet, which the clean run below
records. Among the figures: bench 16 of 16, lines 99.39% and branches
99.25%, mutants 96.7% (29 of 30) and control mutants 100% (20 of 20), 146
cells added, 59 removed, 0 resized, 0 moved, 611 nets rerouted, setup +10.5
ps at SS, hold +30.6 ps at SS, IR drop 0.99%, 0 DRC markers, 29.9 mW (an
estimate on the SRAMs' views).

make signoff from a clean checkout
----------------------------------

A clone of commit d7dd9a3 in a folder of its own with no ``build/``, ``make
signoff NUM_CORES=8 RECORD=1``. The release 1.0 flow ran from synthesis to
GDS in 84 min (05:27 to 06:52, beside the equivalence runs above; the
release 1.0 run took 72 min alone), and ``make views`` then stopped at once:
``Makefile:110: *** Recursive variable 'VIEW_RESULTS' references itself``.
Commit d38f3ae had left ``VIEW_RESULTS ?= $(VIEW_RESULTS)``, which only
``make eco-views`` hid, since it sets the variable. Commit 233052e restores the
release's default and adds the CI step ``recipes`` (``make -n signoff`` in a
scratch copy of the tracked files; it fails on that line, seen with the line
put back). The same clone then pulled 233052e and ran ``make signoff
NUM_CORES=8 RECORD=1`` again: every release stage kept its results (inputs
unchanged by content), and the rest ran from there:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - release views
     - 07:00 to 07:12
     - 0 view checks failed
   * - ``eco-src``, ``eco-synth``, ``eco-names``, ``eco-patch``
     - 07:12 to 07:19
     - 59 flip-flops renamed; the same 141-cell patch, 59 gates removed
       (``patch.txt`` equal to the ECO run's)
   * - ECO session
     - 30.2 min (detailed route 28.0)
     - the same ``session.txt`` as the ECO run's second round but its times
   * - ``eco-timing``, fill, GDS
     - 07:49 to 07:51
     - the same figures as the second round's, no failing path
   * - release 1.1 views
     - 07:51 to 08:04
     - 0 view checks failed
   * - ``signoff run signoff/talsi_rcu.toml`` and own checks
     - 08:04 to 08:19
     - **SIGNOFF PASS**, 27 passed; own checks 7 of 7
   * - ``signoff run signoff/talsi_rcu_eco1.toml`` and own checks
     - 08:19 to 09:03
     - SIGNOFF OPEN, 27 passed, open: equiv (2,600 s); own checks 5 of 5,
       ``eco-equiv`` among them

.. code-block:: text

   SIGNOFF PASS talsi_rcu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  equiv        4 of 6 items passed, 2600 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN talsi_rcu_eco1 (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

lock is not applicable in that clone, which has no locked limits beside it
to compare; the ECO configuration's ``--release`` run above and CI compare
the lock (``eco-bench``). ``RECORD=1`` wrote 20 figures of each
configuration to ``runs/signoff.csv``: the release's are unchanged, so the
release rebuilt to the same figures, and the ECO configuration's rows are
new. Release 1.0 from the clean clone: setup +10.7 ps at SS, hold +30.8 ps at
SS and +7.2 ps at FF in both modes, 76,354 placed cells, IR drop 0.99%, 0
DRC markers, 29.9 mW. Release 1.1: setup +10.5 ps at SS, hold +30.6 ps at SS
and +7.3 ps at FF in both modes, 146 cells added, 59 removed, 0 resized, 0
moved, 611 nets rerouted, 76,441 placed cells, clock skew 64.9 ps, port skew
26.0 ps, IR drop 0.99%, 0 DRC markers, 29.9 mW (power and IR drop are
estimates on the SRAMs' typical views). The ECO's clock report at TT: ``clk``
registers 192.7 to 244.9 ps, skew 52.2 ps, worst clock-pin slew 53.8 ps.

The make target printed ``eco1 passed`` for an OPEN verdict, since a run
with every failure pending exits 0; it now prints each configuration's
verdict from its ``report.json``.

The surviving mutant
--------------------

Mutants caught 29 of 30 in the clean run, as at release 1.0; the survivor is
the same, number 31: ``rcu_control.sv:414``, the match ``if (product_done)``
stuck at 1 in the logic of ``operands.high_scale_gate.enable``. With it,
``save_high_scale`` is high in every cycle of the high-word product rather
than in its last: the high-scale register is loaded each cycle, and the
normaliser's source is the high-scale one meanwhile. Reading ``rcu_control``
and ``rcu_operands`` gives no way for either to reach an output: the
high-scale register is read only as the multiplicand of the high-scale
product, which starts after the last load, whose value is the same as
without the mutant; the normaliser feeds the multiplicand only for the first
and low-scale products, and no register takes it or the shift during the
high-word product; a conversion that stops early leaves a value that the
next one loads again before it reads it. So the mutant changes only the
clock gate's activity, which the bench cannot see at the ports and may not
read inside the design, and no test was written for it. This rests on
reading the RTL: the sign-off's proof of equivalence did not end for it, and
no other proof was run.

CI
--

``.ci/run`` on a clean clone of 233052e with an empty ``HOME``: 11 of 11
steps passed (``recipes`` new) in 10 min 49 s.

Not run or open
---------------

- equiv of the ECO configuration: open, ``tool:`` (above); release 1.1 is not
  signed off.
- ``--release`` on the ECO configuration, run again on the working build
  with the clean run's rows in ``runs/signoff.csv`` (commit 9c8545c, eight
  threads, 09:11 to 09:55): SIGNOFF FAIL, 29 passed, lock and record among
  them; failed only equiv (4 of 6 items, 2,626 s, the same undecided points).
- The proof stage of ``eco/check_equiv.py`` holds its units in memory as
  BDDs for up to 120 s each; a larger change may need more, and it then fails
  as undecided rather than passing.

Equivalence again with signoff 1.6d
-----------------------------------

The ``tool:`` item was tried once more with the machine's ``signoff`` at
version 1.6d. A clone of commit 2cc7b97 on a copy of the release 1.0 run's
build (every 1.0 stage reported ``inputs unchanged, results kept``) ran
``make eco-finish NUM_CORES=8`` (42 minutes: the patch, its routing and the
final stages), then ``signoff run signoff/talsi_rcu_eco1.toml --only equiv
-j 8`` with its own output folder (2,464 s):

.. code-block:: text

   OPEN  equiv        4 of 6 items passed, 2464 s
         error registers: 276 of 5079 registers' next states are undecided: control.outcome[0], ...
         error macros: 40 of 695 macro inputs are undecided: power_table.g_bank[4].sram.macro/wd_in[120], ...

The same points as before stay undecided, so release 1.1 stays not signed
off and its pending row stands at its commit. Release 2.0, which carries the
1.1 change in its RTL, is signed off (run record "Release 2.0 sign-off run").
