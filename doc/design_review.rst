=========================
Talsi-RCU design review
=========================

The plan was reviewed before any design work by working concrete cases through
it and recomputing its budgets. Rows R1 to R16 are the faults found in the
plan, and rows S1 to S3 are the three cases found when the plan was reviewed a
second time. Each row gives the failing case, its severity, the fix now in the
plan and the interface document, and the test or run that covers it.

The bench runs named below are those of the self-checking testbench. The model
is ``model/rcu_model.py`` with its self-check ``model/selfcheck.py``. Status
"planned" means that the covering run does not exist yet or has not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 20 8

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
       midpoints, and a residual product decides exactness while the power of
       five is below 5^50.
     - directed, with 0.5, 0.25, 1.5, 12.5, 1E+35, 10^48 and their neighbours
       in all five directions
     - planned
   * - R2
     - Binary 1 - 2^-113 to decimal toward +infinity rounds the coefficient
       up to 10^34, which has 35 digits and breaks the 17-digit split.
     - serious
     - The round step turns 10^34 into 10^33 and raises the exponent by one.
     - directed, with that case and the ties at 99...9.5 (34 nines) in both
       nearest directions
     - planned
   * - R3
     - Decimal 0.1 needs entry k = -1, which addressed words -2 and -1
       because one unit took the index as signed and another as unsigned.
     - moderate
     - The index is i = k + 313 with words 2i and 2i+1 in the estimator, the
       table, the model and the load image.
     - full_table, with values that use entries 0, 313 and 625
     - planned
   * - R4
     - Decimal 1E+6111 and 1E-6176 need entries k = 381 and k = -386, which
       are outside the table.
     - moderate
     - The estimator decides certain overflow (a >= 4933) and certain
       underflow (a <= -4967) without the table.
     - directed, with the extreme exponents and both sides of each threshold
       in all five directions
     - planned
   * - R5
     - Decimal 1.5 to binary has a 4-bit coefficient, so five passes shift
       the product bits that the result needs out of the accumulator, and
       1E-400 fails the same way.
     - serious
     - The BCD coefficient is shifted left by 34 less its digit count, with
       the exponent lowered to match, and each pass resolves the bits it
       retires exactly.
     - directed and random_d2b, with coefficients of 1, 2, 17, 33 and 34
       digits in all five directions
     - planned
   * - R6
     - Binary ``0x4948b9b833fe82ae45c899d2ada4a982`` and decimal
       4479568354266396385236129338774721E-682 (and twice that coefficient)
       lie 3.75e-39 of a unit below a midpoint and are still inside the
       window after the rerun with the low word, with 5^682 beyond the
       residual product.
     - moderate
     - A product whose power of five is 5^50 or more rounds as it lies,
       because no such value lies on a boundary.
     - recheck, with the three operands, and ``model/selfcheck.py`` for the
       continued-fraction search
     - planned
   * - R7
     - A register behind a gate made by Yosys ``clockgate`` never sees its
       synchronous reset, so after ``rst_n`` TABLE_VALID stays 1 and binary
       1.0 converts where a table error is due.
     - serious
     - Clock gates are instantiated through ``rcu_clock_gate``, and each
       gate's enable includes its registers' reset.
     - core_reset on the RTL and on the first synthesized netlist
     - planned
   * - R8
     - A CMD held through ``svc_rst_n`` was replayed after the reset with
       cleared staging data, writing an all-zero word.
     - serious
     - DATA0 to DATA3 have no reset, and a held access is performed once with
       what it finds (see also S2).
     - svc_reset, with conversions that use the written entry and entry 0
     - planned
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
     - planned
   * - R10
     - Binary 1.0 with rounding code 5 and TABLE_VALID 0, a quiet NaN with
       code 7, and -0 with code 6 each had two possible results.
     - moderate
     - One order of rules decides: reserved code, specials, TABLE_VALID,
       estimator limits, then ECC.
     - specials and directed, with those cases
     - planned
   * - R11
     - The scan flop's SI check times the path from the last core flop
       through the lockup latch to the first service flop between the
       1.176 ns and 5 ns clocks in ``func`` (about -250 ps), and leaves it
       unbounded in ``shift`` if the clocks are timed apart.
     - moderate
     - In ``func`` the path takes ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold`` and a written reason, and in ``shift`` both
       clocks share one waveform.
     - signoff timing in both modes, and the scan shift simulation of the
       chain that holds the latch
     - planned
   * - R12
     - With ``rsp_ready`` held low for 100 cycles, the next conversion
       measures 100 cycles against the bound of 40, and rechecked cases fall
       into the same figure.
     - serious
     - Latency runs from the request transfer to the first cycle of
       ``rsp_valid``, only in runs that never hold ``rsp_ready`` low, and
       rechecked cases are reported apart.
     - the latency goals in every whole bench run
     - planned
   * - R13
     - A table word takes about 100 core cycles to load, so the 500 or so
       entries that random runs touch would take minutes at gate level,
       beyond the bench's 40 s.
     - serious
     - Runs draw operands from a few entries and load under 50 words,
       full_table loads all 626 entries, and ``svc_clk`` may run faster
       except in workload and the run that applies the 5 ns period.
     - bench time of every run on the RTL and on the first synthesized
       netlist, kept in a run record
     - planned
   * - R14
     - A ``reg_ack`` decoded from ``reg_req`` needs 2.5 + 2.5 + 0.15 ns of a
       5 ns period, and a ``req_ready`` formed from ``req_valid`` has 146 ps.
     - moderate
     - Every output comes from a register through at most one gate for the
       reset.
     - signoff timing on the port paths in ``func``, and the early run in CI
     - planned
   * - R15
     - SLVT cells have the same area as LVT cells, so a delay-driven mapper
       takes them freely and can pass the 32% limit.
     - moderate
     - Synthesis bars SLVT, repair may use it, SLVT cells with positive slack
       return to LVT after routing, and the share is recorded per stage.
     - the SLVT-share script on the placed and routed designs
     - planned
   * - R16
     - 600.0 and 1000.0 share a binary exponent but need a different digit
       count, so the digit-count adjust takes three cycles, not one, and at
       16 bits the schedule reaches about 43 cycles.
     - moderate
     - The budget shows 36 of 40 cycles at 24 bits, and the bounds of 40 and
       80 cycles hold at the width that the first synthesis sets.
     - ``model/rcu_model.py`` (schedule of each case), and the latency goals
       in every whole bench run
     - planned
   * - S1
     - At power-on the service domain's request flop can come up at 1 before
       ``svc_rst_n`` has acted, and the core would perform an access nobody
       made, such as a table write or a CTRL write.
     - serious
     - The core side takes the raw ``svc_rst_n`` through ``rcu_sync`` and
       ignores the crossing while it shows the service domain in reset, and
       ``rst_n`` puts it in that state.
     - svc_reset, with a power-on sequence in which the request flop starts
       at 1
     - planned
   * - S2
     - A CMD that the core had already performed, held through
       ``svc_rst_n``, was performed again after the reset with the
       incremented INDEX and wrote the next word.
     - serious
     - CMD carries the word index and INDEX is removed, so a repeated command
       reaches the same word with the same data.
     - svc_reset, with a CMD held through the reset after the core took it,
       and regmap, with 0x0010 unmapped
     - planned
   * - S3
     - Which table words a conversion read, and so its table error and the
       error counts, depended on whether it rechecked, and was left
       undefined.
     - moderate
     - Every conversion that uses the table reads both words of its entry,
       the residual reads none, and the recheck window is specified in the
       model.
     - ecc, with an uncorrectable low word under a conversion that does not
       recheck, and ``model/rcu_model.py``
     - planned
