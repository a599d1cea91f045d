First clock-tree attempt
========================

The ORFS clock-tree step was run on the placed database of commit 0645b94
(eight threads). It stopped in legalisation::

  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  delaybuf_15_clk
  [ERROR DPL-0036] Detailed placement failed.
  Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

Cause
-----

The SRAM clock pins are still on the tree during clock-tree synthesis (the
tool reports a macro branch of 36 sinks), so the tool balances a separate
macro branch with delay buffers. It put a chain of six BUFx24 delay buffers
(``delaybuf_10_clk`` to ``delaybuf_15_clk``) on the core's top edge above the
east SRAM bank. ``delaybuf_15_clk`` sits at (229.758, 132.300) um, outside
the core and over no row. The flow's legalisation wrapper
(``flow/scripts/legalize_prepare.tcl``) moves only cells whose origin lies
inside a macro or channel box, with a half-open test, so a cell exactly on the
SRAM's top edge is left where it is. The nearest free row is 29.5 um away,
beyond the legaliser's reach of 500 sites (27 um). Eighteen more clock cells
lay outside the core and were legalised only because free rows were within
reach. The multiplier region is not involved.

Fix, tried in a copy of the flow and not yet in the repository
---------------------------------------------------------------

The wrapper clamps every placed cell into the core first, then tests the
cell's whole outline against macros and channels, and moves a cell found
there to the nearer free side of its SRAM bank. With that change the
clock-tree step legalised (26 cells moved, no placement failure, 2.1 um
largest displacement). The lasting fix is the plan's: take the SRAM clock
pins off before clock-tree synthesis and hang them on the register tree after
it, which removes the macro branch and its delay chain.

Timing of that tree, with the SDC read again and no repair, at placement
parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clk latency at the flops (ps)
     - 303.1 to 432.8 (skew 129.7)
     - 203.1 to 309.3 (skew 106.2)
   * - svc_clk latency at the flops (ps)
     - 241.7 to 314.1 (skew 72.4)
     - 167.7 to 222.6 (skew 54.9)
   * - setup WNS and TNS
     - -124.1 ps, -27.85 ns
     - met
   * - hold WNS and TNS
     - -60.0 ps, -10.70 ns
     - -70.4 ps, -17.16 ns
   * - SRAM clock pins, banks 0 to 4 (ps)
     - 374.0, 358.2, 403.4, 418.7, 394.1
     -

The worst setup endpoint is a maximum-delay path to a scan flop's scan
enable; the worst in the clk group is ``array/sum_row[58]`` at -95.3 ps.
A run with the flow's post-tree repair took setup WNS from -124.1 to
-41.2 ps in 240 iterations and was stopped after 30 minutes before hold
repair, so no repaired figures exist yet.
