Closure trials before the second release run
============================================

The second whole sign-off of the first release run (record "Release run:
first whole sign-off of the routed block") failed rtl, drc, clocks and
electrical, with hold in ``shift`` open. Each miss was taken to its cause on
that run's database and the fix was tried on a copy of the flow before the
second release run. Two trial flows took the first release run's synthesis
(RTL e05f7a2): trial 1 through floorplan, placement, clock tree and global
route with the supply grid, scan-port and margin fixes, and trial 2 from
trial 1's placement through the clock tree and global route with the clock
tree fixes as well. The rtl check was probed on freshly synthesized
netlists. Trial folders are outside the repository, and no trial was routed
in detail.

rtl: register names
-------------------

``points.txt`` of the failed check listed 2,086 unmatched registers. The
control unit's state registers had more bits in the netlist than in the
RTL::

   only in the final netlist: control.state[0] ... control.state[16], control.engine[0..3]
   only in the RTL: control.state[0..4], control.engine[0..1]

Yosys's ``fsm`` pass had recoded them one-hot under their old names, and
2,011 of the 2,068 unmatched RTL registers read ``control.state``,
``control.engine`` or ``control.product`` within one cycle. The first
unmatched register, ``array.carry_row[0]``, loads on ``start_product``,
which is decoded from those states. Separately, ``memory_share`` merged the
constant-address write ports of the BCD converter's and the resolver's
register arrays into wide words named ``[0]`` (``lane_digits_q[0]`` with
144 flops for two 72-bit elements). The clock gates were not the cause: the
check proved 4,944 of 4,944 registers' clocks.

The canonicalize hook now sets ``fsm_encoding`` to none and maps the arrays
before their ports can merge (``flow/scripts/synth_keep.tcl``).

.. list-table:: rtl check on the synthesized netlist
   :header-rows: 1

   * - synthesis
     - registers
     - unpaired RTL / netlist
     - time
   * - as in the first release run
     - 2,539 of 4,980 differ
     - 132 / 147
     - 386 s
   * - arrays mapped, recoding allowed
     - 2,593 of 5,098 differ
     - 14 / 29
     - 359 s
   * - arrays mapped, no recoding
     - 4,849 of 5,138 proved, the rest equal in 64 random runs
     - 0 / 0
     - 738 s

gatesim passed 24 of 24 on the fixed synthesized netlist. The check on a
routed database is left to the second release run.

drc: M6.W.2
-----------

All 148 markers were 0.054 x 1.536 um, at the crossings of an M5 strap with
an M8 strap of its own net::

   VSS via via7_8_120_1600_14_1_114_114 72.525 47.96 72.579 49.56
   VSS M6 72.525 47.992 72.579 49.528

The M5-to-M8 via stack had 14 rows of cuts over the 1.6 um strap, and its M6
pad took their height against the deck's 640 nm. The stack is now limited to
five rows (``-max_rows 5``), which gives a 0.51 um pad in trial 1's grid
(``VSS M6 72.525 48.505 72.579 49.015``).

clocks: clock-pin slew
----------------------

The 19 pins over 60 ps at TT hung on two leaf nets of the request registers'
gated clock, ``clknet_4_13__leaf_control.request_clk`` (8 registers) and
``clknet_4_15__leaf_control.request_clk`` (11), each driven by a BUFx12 at
x = 152.7 um for registers at x = 86 to 97 um. The request registers lie in
a strip 141 um long and 4.4 um tall along the south edge, and the H-tree
gave the dense middle of the strip to leaf buffers at the far quarter once
the near ones were full. Clustering the registers 20 um across at most
before the tree (trial 1) did not move them. After the tree,
``cts_post.tcl`` now moves every leaf buffer that stands more than 10 um
from the middle of its registers to that middle (51 in trial 2).

.. list-table:: clock-pin slew at TT after the clock tree, placement parasitics
   :header-rows: 1

   * - trial
     - pins over 50 ps
     - worst
   * - 1, clustering only
     - 31
     - 66.7 ps (``control.operand[106]``)
   * - 2, leaf buffers moved
     - 0
     - 46.3 ps (``round/grid_base[8]``)

The new ``make clock-report`` gives insertion delay and skew per clock over
every register, behind any number of gates. On the first release run's
final database at TT it reads 217.2 to 253.9 ps on ``clk`` (skew 36.7 ps,
worst pin slew 75.9 ps) and 154.6 to 172.0 ps on ``svc_clk``; the SRAM clock
pins, reported apart, see 170.9 ps of slew.

Hold buffers and the scan order
-------------------------------

Of the 4,681 hold buffers in the first release run, 2,049 drove a scan input
directly. Stitched by location, 2,885 of the scan links ran between flops on
different clock nets. ``scan_reorder.tcl`` now reorders each chain's core
flops by leaf after the tree and before hold repair, keeping the members,
the synchronisers' stage pairs and each chain's closing flop.

.. list-table:: hold repair after the clock tree
   :header-rows: 1

   * - trial
     - links between clock nets
     - hold endpoints
     - hold buffers
   * - 1, order of placement
     - 2,885
     - 3,134
     - 4,345
   * - 2, reordered by leaf
     - 673
     - 1,679
     - 2,284

The floorplan and scan checks passed on the reordered chains.

electrical: slew and scan-port buffers
--------------------------------------

The net over 320 ps, ``round/net8918``, is a BUFx10 driving 105 AND2 and
AOI inputs over 20 x 13 um in the rounding unit; design repair had brought it
under the limit with placement parasitics, and routing added the rest.
Design repair now keeps 20% of margin on slew and capacitance; in trial 2 it
found 13 slew violations after global routing and repaired all 13.

``buffer_ports`` had skipped ``scan_in``, which has no load before
stitching, and the tie-driven scan outputs. The stitching now gives each scan
port without a buffer one of its own: 16 in trial 1, after which the
floorplan and scan checks and the scan flush passed.

Global route of trial 2
-----------------------

No overflow on any layer; after the global-route repair setup was +0.55 ps
and hold +15.0 ps at SS with estimated parasitics, with 145 more hold
buffers. Detailed routing was not run on the trials, because it needs about
27 GB and the second release run was routing beside them.

hold in ``shift``
-----------------

``rst_n`` reaches only the data input of its synchroniser's first stage,
which ``scan_en`` at 1 leaves unused, so ``shift.sdc`` now drops the reset
ports' hold check with the reason that ``func.sdc`` gives. No trial timed
it; the second release run does.
