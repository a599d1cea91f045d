Release 1.1 ECO run
===================

Release 1.1 adds the ERRORS clear and ID revision 2 as a functional ECO on
the routed release 1.0 database (commit 492e1e8, run record "Release 1.0
run"). The run started from that run's ``build/`` (the stage stamps matched,
so no release stage ran again) and ran ``make eco-patch``, ``make eco-route``,
``make eco-views`` and the ECO configuration's sign-off, on eight threads.

The patch
---------

``make eco-synth`` synthesized the patched copy with the release's settings
(3.0 min of Yosys). ``eco/build_patch.py`` then compared every register
input and output port of that netlist with the routed one: 5,289 in all, 38
registers of the new netlist have no namesake because the release's routed
block removed them for want of loads. Random simulation over 2,048 patterns
saw 28 differ; ABC found the rest of the change (the 32 ``reg_rdata`` inputs,
which differ only for an ERRORS write) as counterexamples, and the other
5,229 inputs were proved equal unit by unit (ABC ``cec``, or the BDD of the
miter where SAT sweeping stalled on the SEC-DED parity trees). The 60 changed
inputs are the 27 error registers, ``error_gate``'s enable and the 32
``reg_rdata`` bits.

Their cones were cut at 158 routed nets, each proved equal to the new
netlist's net (ABC, one miter a cut point), among them the SEC-DED decoder's
outputs, the access decode, the crossing's response, the release's next
state of the error registers and the release's read-data select. The SRAM
macros and the read register are barred as cut points, so the read path takes
no new load. Mapped again for area and proved equal to the cones, the patch
is 141 cells, against the plan's estimate of under 100:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - AO21x1
     - 34
   * - INVx1 (a flop's QN read in true polarity)
     - 36
   * - NOR2x1
     - 16
   * - AND2x2, AND3x1, AND4x1
     - 20
   * - XOR2x2 (the counts' increment)
     - 8
   * - OA211x2, OA21x2, OAI21x1, AOI21x1, AOI22x1, AO22x1, AO221x1, AO31x2
     - 15
   * - OR2x2 to OR5x1, NAND2x1, NOR3x1
     - 12

The 59 routed gates that the patch left without loads are removed (12
AND3x1, 13 NOR2x1, 10 NAND2x1, 6 OA211x2, 5 BUFx2 and 13 others).

Four earlier patches of the same change were built and left. Cut at the
release's gates alone, the new netlist's cones gave 228 cells (the read-data
select of DATA0 to DATA3 was copied). With the release's next state kept as
nets in the patched RTL, 168 cone cells and 22 inverted cut points; taking the
response for bits 26:0 only and the index through the release's net gave 182,
and moving the counts into a module of their own 272, because ABC maps the
whole top module again and restructures it differently with each RTL edit.
The patch above is the second of these, with the area remap.

The ECO session
---------------

``eco/eco.tcl`` read the routed database and timed it with the release's
extraction, removed the fill, started an incremental global route, applied the
patch, placed each new cell at the mean of its drivers and loads and
legalised it with every start cell locked (0 start cells moved), buffered the
routed nets that the patch reads far from their drivers, repaired slew,
setup and hold with every start cell and net held (placement estimates), ended
the incremental global route and ran one detailed route.

.. list-table:: ECO stage times on eight threads, against 72.3 min for the release flow
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make eco-synth``
     - 3.0 min
     - the patched copy's netlist, ``files.synth`` of the ECO configuration
   * - ``make eco-patch``
     - 7 min
     - 141 cells, 158 proved cut points, 59 gates to remove
   * - ECO session to the end of global route
     - 2.3 min
     - 0 start cells moved; five read nets buffered (57, 58, 49, 56 and
       99 um from their drivers); repair added no cell; 325 nets to
       reroute, 177 of them with wires, and 59 nets removed with their gates
   * - detailed route
     - 31.1 min, 28.9 GB peak
     - 1,220 markers after the first pass over every tile, then 409, 393,
       3 and 0
   * - ``make eco-timing``
     - 5 min
     - extraction and 6 timing sessions, no failing path
   * - fill, final report and GDS
     - 1 min

The detailed route visited every tile in its first two passes, at about two thirds of the
release's 48.6 min for a change of 146 cells; the way of holding every other
wire as special nets was not tried. Cells added 146 (141 patch cells and
five buffers), removed 59, resized 0, moved 0.

.. list-table:: Timing before and after, ps (before: release 1.0 sign-off; after: make eco-timing on the extracted ECO database)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - worst path through the patch
   * - setup, func, SS
     - +10.7
     - +10.5
     - +125.4
   * - setup, func, TT / FF
     - +325.0 / +452.2
     - +325.4 / +445.7
     - +439.7 / +608.4
   * - hold, func, SS / TT / FF
     - +30.8 / +20.0 / +7.2
     - +33.2 / +20.1 / +7.3
     - +50.6 / +32.8 / +19.6
   * - hold, shift, FF
     - +7.2
     - +15.1
     - +125.6

The release figures are the sign-off's. The ECO session measured the
release database with the same extraction as +10.7 ps setup at SS and +7.2
ps hold at FF, so the two methods agree there; in ``shift`` the session's
method reads 15.1 ps at FF where the sign-off reads the functional worst
path. The worst setup path through the patch
(``2026-12-23-release-1.1-eco-paths.txt``) starts at the SRAM read register,
runs through the routed SEC-DED decoder to its uncorrectable output, a cut
point, and ends in two patch cells at ``uncorrectable_count[0]``: the decoder
is read, not copied. The session's placement estimates had read the
block's hold at FF as -16.0 ps before and after the patch; the extraction
gives +7.3 ps, so the estimate was not used for any decision.


First round
-----------

The first round had no read-net buffers. Its patch cells read the core
reset synchroniser's output (``_13763_``), driven by an SDFHx1 at the south
edge, 70 um to 99 um away, and the whole sign-off failed electrical on that net
alone::

   fail slew/func/SS: 8 pins over; worst eco1_52/A 0.3777 ns (at most 0.32), eco1_65/B 0.3777 ns (at most 0.32)

Repair could not buffer the net, because every start net was held, and an
SLVT swap of the flop (tried on the routed database) left 334 ps. The second
round buffers every read net whose patch pins lie over 40 um from the
driver, beside those pins (five nets, five BUFx4f). Every other check of that
sign-off run that finished passed: lock, placement, size, grid, structure,
crossings, macros, parasitics, slack (36 of 36), corners, design, frozen
(with the 59 removed gates listed), lvs, bench (16 of 16 on the patched
copy), coverage, exceptions, clocks, constrained, sdc, power, gatesim (24 of
24), routing, ir, drc, mutants and rtl. Its first-round figures: cells added
142, removed 59, resized 0, moved 0, nets rerouted 611.

Second round
------------

``signoff run signoff/talsi_rcu_eco1.toml --only`` with every check but
equiv, bench, coverage and mutants, on the second round's database (eight
threads, own output folder ``build/signoff/eco1-round2``): SIGNOFF FAIL with 24 checks passed and goals failed only on the two bench figures that a run without the bench does not measure (``cells_added`` 146 of at most 150, ``cells_moved`` 0 and the die area passed).
The own checks on the same database (``make eco-own-checks``) passed 4 of 4:
SLVT share 0.576% (440 of 76,441 cells), scan flush through all eight chains
(634 and 635 flops), the four-state reset on the final netlist, and the
clock report at TT (``clk`` registers 192.7 to 244.9 ps, skew 52.2 ps,
worst clock-pin slew 53.8 ps; release 1.0: 192.5 to 244.2 ps, 51.7 ps and
53.7 ps, from the same tree with wires beside it rerouted).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 156 s
   PASS  slack        36 of 36 items passed, 158 s
   PASS  frozen       7 of 7 items passed, 221 s
   PASS  lvs          7 of 7 items passed, 282 s
   PASS  gatesim      24 of 24 items passed, 544 s
   PASS  ir           2 of 2 items passed, 634 s
   PASS  rtl          7 of 7 items passed, 734 s
   PASS  drc          3 of 3 items passed, 753 s
   SIGNOFF FAIL talsi_rcu_eco1 (not signed off): 24 passed; failed: goals; not applicable: antenna; not run: bench, coverage, mutants, equiv, rebuilt, levels, faults, record

Its figures: setup +10.5 ps at SS, +325.4 ps at TT, +447.6 ps at FF; hold
+30.6 ps at SS and +7.3 ps at FF in both modes; clock-pin slew 53.8 ps,
clock skew 64.9 ps, port skew 26.0 ps; IR drop 0.99% (6.92 mV) at 29.9 mW,
an estimate on the SRAMs' views; 0 DRC markers; 76,441 placed cells,
9,736.1 um2 (release 1.0: 76,354 and 9,728.7). Nets rerouted: 611. Of them 325 were rerouted on purpose: the
patch's own nets, the routed nets that it reads or that lost a load, and the
five buffers' nets. The others are neighbours whose wires the detailed
router moved to make room.

Not run or open
---------------

- equiv fails. The first round's whole run ended at 05:01, after this
  record's first version: 18 of 5,065 registers differ or are unmatched
  (``last_error_word[10]`` and ``cross_response[15]`` differ,
  ``cross_response[0]`` to ``[14]`` and ``uncorrectable_count[7]`` are
  unmatched) and 40 SRAM data inputs are undecided. The changed registers
  carry other Yosys type suffixes in the resynthesized netlist
  (``last_error_word[10]$_DFF_P_``, ``uncorrectable_count[7]$_SDFFE_PP0P_``)
  than in the routed one (``$_SDFF_PN0_``, ``$_SDFFE_PN0P_``), which is the
  likely cause; not yet tested. Its ABC miter of the first attempt collapsed
  into BDDs with all 5,083 outputs constant 0. The rtl check passed in both
  rounds. ``signoff/pending`` lists the item.
- The bench, coverage and mutants passed in the first round's run on the
  same patched RTL and testbench, and were not run again.
- ``make signoff`` from a clean checkout (both releases in one go) and
  ``signoff run --release`` on the ECO configuration were not run.
- The views of the second round were written by ``make eco-views``
  (0 view checks failed).


The equiv item, the clean ``make signoff`` and the ``--release`` run were
taken up afterwards: run record "Release 1.1 sign-off runs".
