=========================
Talsi-RCU design review
=========================

The plan was reviewed before any design work by working concrete cases through
it and recomputing its budgets. Rows R1 to R16 are the faults found in the
plan, rows S1 to S3 are the three cases found when the plan was reviewed a
second time, and row S4 was found when the interface document was reviewed
after the RTL freeze. Each row gives the failing case, its severity, the fix now in the
plan and the interface document, and the test or run that covers it.

The bench runs named below are those of the self-checking testbench. The model
is ``model/rcu_model.py`` with its self-check ``model/selfcheck.py``, and the
datapath model ``model/datapath.py`` follows the RTL's datapath and schedule.
Status "passed" names the run that covers the row. Every bench run named here
passes on the RTL at ``SLICE_BITS`` = 20 (commit e7feefb, all twelve runs).
"Partly passed" means that part of the cover has run and passed and the rest
has not been run, and "planned" that no covering run in the repository has
been run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 28 19 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Decimal 0.5 to binary goes through a truncated entry and comes out as
       0.5 - 2^-121, so ties to even returns 0.5 with inexact raised and
       toward zero returns ``0x3FFDFFFF...F``.
     - serious
     - Representable values are recheck boundaries in every direction, like
       midpoints. Exactness is decided from the exponents, and no residual
       product is formed. With a power of ten of 0 or more the grid condition
       decides it before any product. From -1 to -48 a product still in the
       window after the recheck lies on its boundary, and from -49 down no
       value does.
     - directed, with 0.5, 0.25, 1.5, 12.5, 1E+35, 10^48 and their neighbours
       in all five directions
     - passed (directed)
   * - R2
     - Binary 1 - 2^-113 to decimal toward +infinity rounds the coefficient
       up to 10^34, which has 35 digits and breaks the 17-digit split.
     - serious
     - The round step turns 10^34 into 10^33 and raises the exponent by one.
     - directed, with that case and the ties at 99...9.5 (34 nines) in both
       nearest directions
     - passed (directed)
   * - R3
     - Decimal 0.1 needs entry k = -1, which addressed words -2 and -1
       because one unit took the index as signed and another as unsigned.
     - moderate
     - The index is i = k + 313 with words 2i and 2i+1 in the estimator, the
       table, the model and the load image.
     - full_table, with values that use entries 0, 313 and 625
     - passed (full_table)
   * - R4
     - Decimal 1E+6111 and 1E-6176 need entries k = 381 and k = -386, which
       are outside the table.
     - moderate
     - The estimator decides certain overflow (a >= 4933) and certain
       underflow (a <= -4967) without the table.
     - directed, with the extreme exponents and both sides of each threshold
       in all five directions
     - passed (directed)
   * - R5
     - Decimal 1.5 to binary has a 4-bit coefficient, so five passes shift
       the product bits that the result needs out of the accumulator, and
       1E-400 fails the same way.
     - serious
     - The BCD coefficient is shifted left by 34 less its digit count, with
       the exponent lowered to match, and each pass resolves the bits it
       retires exactly.
     - directed and random, with coefficients of 1, 2, 17, 33 and 34
       digits in all five directions
     - passed (directed, random)
   * - R6
     - Binary ``0x4948b9b833fe82ae45c899d2ada4a982`` and decimal
       4479568354266396385236129338774721E-682 (and twice that coefficient)
       lie 3.75e-39 of a unit below a midpoint and are still inside the
       window after the rerun with the low word, with 5^682 beyond the
       residual product.
     - moderate
     - No value whose power of ten is -49 or below lies on a boundary, so
       such a product rounds as it lies after the recheck. This is right only
       if no value lies above a boundary by less than the recheck product's
       error, which is below X x A + 1 units of its last bit, with A exact for
       each entry and small power. The bound reaches 2^-124.9 of a result
       unit in binary to decimal and 2^-122.8 in decimal to binary. Binary
       ``0x19ad8a02d4e0f87673bfcba223e01a54`` and
       ``0x19b0ec838a19369410afbe8aacd820e9``, which a flat bound of 2^-126
       left open, lie 3.5 and 4.8 times their bound above a boundary.
     - recheck, with the three operands and the two above, and the boundary
       search ``python3 model/search_boundaries.py --jobs 2`` over 32,878
       binary and 9,899 decimal exponents: 207 operands within 16 times the
       bound, all settled by it, none unsettled, 212 s. The datapath model
       converts all 207 correctly in every direction and sign. The search
       fails with a flat bound of 2^-126, with the bound halved, and with
       table entry 186 one unit low or high.
     - passed (recheck, boundary search)
   * - R7
     - A register behind a gate made by Yosys ``clockgate`` never sees its
       synchronous reset, so after ``rst_n`` TABLE_VALID stays 1 and binary
       1.0 converts where a table error is due.
     - serious
     - Clock gates are instantiated through ``rcu_clock_gate``, and each
       gate's enable includes its registers' reset.
     - core_reset on the RTL, and on the synthesized and final netlists
       (signoff gate-level runs from three random starts and from all ones)
     - passed (core_reset on the RTL, the synthesized netlist and the final
       netlist of the release 1.0 run, record "Release 1.0 run": bench 16
       of 16, gatesim 24 of 24)
   * - R8
     - A CMD held through ``svc_rst_n`` was replayed after the reset with
       cleared staging data, writing an all-zero word.
     - serious
     - DATA0 to DATA3 have no reset, and a held access is performed once with
       what it finds (see also S2).
     - svc_reset, with conversions that use the written entry and entry 0
     - passed (svc_reset)
   * - R9
     - With an asynchronous reset falling 400 ps before an edge,
       ``req_ready`` falls too late for the 530 ps output budget while the
       request registers clear, so a request is taken and lost.
     - moderate
     - Both resets are synchronised and act synchronously, ``req_ready`` and
       ``rsp_valid`` fall in the cycle the core enters reset, and a request
       taken at the edge before is aborted.
     - core_reset, with ``req_valid`` high across the reset and a request in
       the first cycle after it
     - passed (core_reset)
   * - R10
     - Binary 1.0 with rounding code 5 and TABLE_VALID 0, a quiet NaN with
       code 7, and -0 with code 6 each had two possible results.
     - moderate
     - One order of rules decides: reserved code, specials, TABLE_VALID,
       estimator limits, then ECC.
     - directed (the specials' and the directed case files), with those cases
     - passed (directed)
   * - R11
     - The scan flop's SI check times the path from the last core flop
       through the lockup latch to the first service flop between the
       1.176 ns and 5 ns clocks in ``func`` (about -250 ps), and leaves it
       unbounded in ``shift`` if the clocks are timed apart.
     - moderate
     - In ``func`` the path takes ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold`` and a written reason (in
       ``constraints/func.sdc``), and in ``shift`` both clocks share one
       waveform.
     - signoff timing in both modes, and the scan shift simulation of the
       chain that holds the latch
     - passed (release 1.0 run: timing passes in ``func`` and ``shift`` at
       SS, TT and FF, with shift setup +4.61 ns at SS, and the scan flush
       passes through all eight chains of the final netlist in a zero-delay
       run with the clocks in phase; the latch's timing under a skewed clock
       was not simulated)
   * - R12
     - With ``rsp_ready`` held low for 100 cycles, the next conversion
       measures 100 cycles against the bound of 40, and rechecked cases fall
       into the same figure.
     - serious
     - Latency runs from the request transfer to the first cycle of
       ``rsp_valid``, only in runs that never hold ``rsp_ready`` low, and
       rechecked cases are reported apart.
     - the latency goals in every whole bench run
       (``bench_max_latency_cycles`` 39, ``bench_max_recheck_latency_cycles``
       73)
     - passed (whole bench run)
   * - R13
     - A table word takes about 100 core cycles to load, so the 500 or so
       entries that random runs touch would take minutes at gate level,
       beyond the bench's 40 s.
     - serious
     - Runs draw operands from a few entries and load under 50 words,
       full_table loads all 626 entries, and ``svc_clk`` may run faster
       except in workload and the run that applies the 5 ns period.
     - bench time of every run on the RTL (the twelve runs take 9.8 s in
       signoff's bench) and the gate-level runs on the synthesized and final
       netlists within signoff's time limits
     - passed (release 1.0 run: bench and gatesim within signoff's time
       limits; the gate-level time of each run is not reported by the tool)
   * - R14
     - A ``reg_ack`` decoded from ``reg_req`` needs 2.5 + 2.5 + 0.15 ns of a
       5 ns period, and a ``req_ready`` formed from ``req_valid`` has 146 ps.
     - moderate
     - Every output comes from a register through at most one gate for the
       reset.
     - the early sign-off run, and signoff port timing, port skew and setup
       over a whole run
     - passed (release 1.0 run: setup +10.7 ps at SS with every port path
       timed, port skew 25.7 ps against 58.8 ps)
   * - R15
     - SLVT cells have the same area as LVT cells, so a delay-driven mapper
       takes them freely and can pass the 32% limit.
     - moderate
     - Synthesis bars SLVT, repair may use it, SLVT cells with positive slack
       return to LVT after routing, and the share is recorded per stage.
     - synthesis with SLVT barred (``SYNTH_DONT_USE`` in the Makefile), and
       ``make slvt-share`` at each stage
     - passed (first release run: 0 placed, 0.37% after the tree, 0.49%
       after global route and routing; release 1.0 run: 0.58% routed, 440
       of 76,354 cells). The share stays so far below the limit that no
       swap back to LVT was written.
   * - R16
     - 600.0 and 1000.0 share a binary exponent but need a different digit
       count, so the digit-count adjust takes three cycles, not one, and at
       16 bits the schedule reaches about 43 cycles.
     - moderate
     - The schedule gives the adjust three cycles and holds the bounds of 40
       and 80 at the chosen width. At ``SLICE_BITS`` = 20 it takes 39 of 40
       cycles, and 73 of 80 with a recheck.
     - ``model/datapath.py`` (schedule of each case), and the latency goals
       in every whole bench run
     - passed (latency goals)
   * - S1
     - At power-on the service domain's request flop can come up at 1 before
       ``svc_rst_n`` has acted, and the core would perform an access nobody
       made, such as a table write or a CTRL write.
     - serious
     - The core side takes the raw ``svc_rst_n`` through ``rcu_sync`` and
       ignores the crossing while it shows the service domain in reset, and
       ``rst_n`` puts it in that state.
     - power_on, which holds both resets from time zero, releases ``rst_n``
       first and holds a CTRL write, a CMD 1 and a CMD 2 in the crossing
       through the core reset, then checks that no register or word changed,
       and signoff's gate-level runs from an all-ones start, in which every
       flop, the crossing's request and payload included, powers up at 1
     - passed on the RTL (power_on fails on two copies of the RTL with the
       guard removed) and in the gate-level runs of the release 1.0 run
       (gatesim 24 of 24, from three random starts and all ones)
   * - S2
     - A CMD that the core had already performed, held through
       ``svc_rst_n``, was performed again after the reset with the
       incremented INDEX and wrote the next word.
     - serious
     - CMD carries the word index and INDEX is removed, so a repeated command
       reaches the same word with the same data.
     - svc_reset, with a CMD held through the reset after the core took it,
       which writes its own word and no other, and regmap, with 0x0010 unmapped
     - passed (svc_reset, regmap)
   * - S3
     - Which table words a conversion read, and so its table error and the
       error counts, depended on whether it rechecked, and was left
       undefined.
     - moderate
     - Every conversion that uses the table reads both words of its entry.
       No residual product is formed, so exactness reads no word, and the
       recheck window is given in bits of the product in the block plan.
     - ecc, in which a double error in a high word and one in a low word each
       give ``rsp_table_err``
     - passed (ecc)
   * - S4
     - A CTRL or ERRORS read that the core completes just before a four-cycle
       ``rst_n`` is performed again after the reset, because the reset
       clears ``busy`` and ``acknowledge`` while the synchronised request is
       still high. The repeat reloads the crossing's response within 0.1 ns
       of the ``svc_clk`` edge that loads ``reg_rdata`` (``rst_n`` falling 8
       or 9 ``clk`` cycles after ``reg_req``), so the word can mix bits from
       before and after the reset.
     - moderate
     - The crossing keeps an acknowledge through a core reset while its
       request is still high, so the core does not perform the access again
       and the response stays whole. The interface document gives the
       outcome: one acknowledge, and all 32 bits from before or from after
       the reset.
     - reset_read, which sweeps the fall of ``rst_n`` from 4 ``clk`` cycles
       before ``reg_req`` to 24 after, at eight phases of ``svc_clk``, low
       for 4 and for 16 cycles, around a CTRL and an ERRORS read (928 reads)
     - passed (reset_read on the RTL); it failed with 2 errors before the fix

Release 1.1 change
==================

The release 1.1 change (ERRORS cleared by a write, revision 2) was reviewed
on the plan, the interface document, the table, register-port and crossing
RTL, the release's sign-off configuration and its run records. Rows E1 to E5
are the faults found. The bench runs named here were first run on the
patched copy of release 1.1 and are part of ``tb/`` from release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 28 19 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - Reading ERRORS and then clearing it loses the errors counted between
       the two accesses, 20 to 47 ``clk`` cycles apart. With a stuck bit in
       a word that every conversion reads, one error comes about every 33
       cycles.
     - serious
     - A write to ERRORS returns on ``reg_rdata`` the counts and index that it
       cleared, from the crossing's response, with no flop added.
     - errors_clear, whose stream phase runs about 80 clears while 160
       conversions count two errors each and checks that the returned counts
       and a final read add up to the errors injected
     - passed (errors_clear on the patched RTL and in the ECO's sign-off bench, 16 of 16); its checks fail on the release RTL
   * - E2
     - A clear held on ``reg_req`` through ``svc_rst_n`` is performed twice,
       because every core-domain access that the core has taken is performed
       again after the reset.
     - serious
     - The plan and the interface document state the outcome: the second
       clear returns what was counted since the first, and the first's value
       is lost with its acknowledge. Preventing it needs a flop.
     - svc_reset, with an ERRORS write held through the reset in six trials,
       checking both returned values
     - passed (svc_reset on the patched RTL); it fails on the release RTL
   * - E3
     - Cells that repair inserts after the detailed route stay unrouted, and
       the ECO's route can move neighbouring wires, so a path outside the
       changed nets can lose its margin unnoticed.
     - serious
     - Edits and repair go between the start and the end of one incremental
       global route, followed by one detailed route. The whole block is then
       extracted and timed in both modes at SS, TT and FF, with another round
       if any path fails.
     - the ECO run (``make eco-timing``), and the whole sign-off of
       ``signoff/talsi_rcu_eco1.toml``
     - passed: no failing path at any corner or mode in either ECO round, and slack 36 of 36 in the ECO configuration's sign-off of the clean ``make signoff`` (run record "Release 1.1 sign-off runs"); that sign-off is open only on equiv
   * - E4
     - Copying the counts' whole fan-in cones duplicates the SEC-DED decoder
       (about 500 XOR gates) and loads the SRAM read register on the second
       tight path.
     - moderate
     - The cones are cut at routed nets proved equal, and the SRAM macros and
       the read register are barred as cut points.
     - the ECO run's patch report, cell count and read-path slack
     - passed: 141 patch cells with 158 proved cut points, the decoder's outputs among them, none on the SRAMs or the read register
   * - E5
     - Resizing a start cell breaks the frozen placement: a larger cell
       overlaps a locked neighbour or is moved by legalisation.
     - moderate
     - Repair may size only new cells, insert buffers, or swap a start cell's
       threshold voltage in place. Every start cell is locked around each
       legalisation.
     - the ``[frozen]`` placement item of the ECO's sign-off run
     - passed: frozen placement, 0 start cells moved or resized, the 59 removed gates listed

Release 2.0 respin
==================

The release 2.0 plan (the 1.1 change in the RTL, every unit and arithmetic
module mapped on its own, spare cells) was reviewed on the requirements, the
plan, the floorplan and interface documents, the synthesis settings and the
release 1.0 and 1.1 run records. Rows S1 to S3 of this section are the
faults found, apart from the rows of the same name in the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 28 19 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Keeping only the units as modules leaves the compressor trees, adders
       and constant multipliers flattened inside the BCD converter, the
       rounding unit and the multiplier, which hold 70% of the cells. A fix
       to the multiplier's pass control re-maps its whole tree, which an
       equivalence check cannot decide.
     - serious
     - ``rcu_compressor_tree``, ``rcu_constant_multiplier``, ``rcu_adder``
       and the SEC-DED modules are mapped as modules too. Each kept module is
       mapped in a Yosys process of its own from a canonical text, because
       in one session an edit in one module re-mapped others. A boundary
       that costs the multiplier loop or the read path its margin merges
       the control around it, never a tree or decoder.
     - ``make trial-edits`` (edits to the pass control of ``rcu_multiplier``
       and to the control of ``rcu_bcd_convert``), and the placement cost
       against release 1.0's settings (run record "Release 2.0 placement
       trials")
     - passed: each edit changes only its own unit's module, 179 of 180 the
       same; an edit inside an adder is caught. Multiplier loop +285.6 ps and
       read path +140.5 ps at placement, against +277.5 and +192.3, so no
       control was merged
   * - S2
     - A uniform 20 um spare grid cannot take a register-port fix of the 1.1
       kind: about six groups lie within 40 um of the register port, each
       with one AO21x1, while a 32-bit read-data select needs 32.
     - moderate
     - Two AO21x1 and an AO22x1 in each group, and clusters of eight groups
       at about 10 um over the register port, the crossing, the table's
       read and error logic and the sequencer, on top of the base grid.
     - the spare report and floorplan check of each placement; the
       spares drawn in the layout picture
     - passed: 98 groups (66 base, 8 in each cluster), 1,176 gates; a
       cluster holds 16 AO21x1, and the floorplan check holds the count by
       kind in CI
   * - S3
     - No planned flow makes a change that keeps the base layers: the 1.1
       ECO stage adds, legalises and swaps cells and replaces fill, so a
       change made with it fails ``[frozen]`` ``base_layers``.
     - moderate
     - The metal-only ECO stage (spare mapping, nearest free spares, tie
       cuts, cells and fill in place, metal routing) is the next release's
       job on the 2.0 database; release 2.0 records the spare capacity by
       location for it.
     - that release's sign-off with ``base_layers`` kept
     - open, for the next release; the capacity is in the run record
