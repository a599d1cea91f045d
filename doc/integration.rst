===========================
Talsi-RCU integration notes
===========================

Talsi-RCU is a hard block, ``talsi_rcu``, that you place beside the
floating-point unit (FPU) of each core. It converts binary128 to decimal128
and back, one conversion at a time, on an iterative multiplier with a table of
626 powers of ten in five ``fakeram_256x128`` SRAMs. The FPU connects to the
request and result pins on the south edge, the service processor to the
register port on the west edge, and the scan controller to the scan pins on
the north edge. The outline is 269.28 x 134.64 um (36,256 um2). The block has
two clocks, ``clk`` at 850 MHz and ``svc_clk`` at 200 MHz, asynchronous to
each other, and a reset for each.

What you see at the ports and registers is specified in the Talsi-RCU
interface document, and the function in the Talsi-RCU block plan.

Four releases exist. Release 1.0 (commit 492e1e8) was built by the release
1.0 run (run record "Release 1.0 run") from a clean checkout through GDS, the
views and the whole sign-off, which gave SIGNOFF PASS. Release 1.1 is release
1.0 with one functional change, a write to ERRORS that clears the error counts
and returns what it cleared, and ID revision 2 (0x0000_1402). It was made as
an ECO on the routed release 1.0 block (run record "Release 1.1 ECO run") and
is not signed off. Release 2.0 takes the 1.1 change into the RTL, with ID
revision 3 (0x0000_1403), and is implemented again from synthesis with spare
gates for later metal-only fixes (run records "Release 2.0 run" and "Release
2.0 sign-off run"). Release 2.0 is signed off. Release 2.1 is release 2.0
with DATA0 to DATA3 kept when a CMD 3 or a DATA write meets the first cycle
of a service reset, and the same ID (0x0000_1403). It was implemented again
from synthesis with the flow of release 2.0 (run record "Release 2.1
sign-off run") and is signed off. Use release 2.1 for a new integration. In
release 2.0 a CMD 3 or a DATA write that meets the first cycle of a service
reset can change DATA0 to DATA3 without ``reg_ack``. Where a block may be a
release 2.0, write DATA0 to DATA3 again after ``svc_rst_n`` before the next
CMD 1 or 2.

Releases 2.0 and 2.1 are drop-in replacements for release 1.0 and 1.1. They
keep the outline, the pin list and pin placement, the SRAM places and
orientations, the supply grid and its M9 pins, the clocks, modes and port
budgets. Release 2.0's LEF abstract has the same pin names, layers, shapes
and places as release 1.0's (``make compare-pins``). Release 2.1 is built
from the same pin list and flow files as release 2.0, and its LEF was not
compared with another release's, because neither LEF was on the build
machine. The netlist, Liberty models, SPEF and the order of
the scan chains are new in each, because the block was placed and routed
again. The pins, clocks, port budgets, supply and routing layers below are
therefore the same in every release, and unless another run is named every
figure here comes from the release 1.0 run.

Views
=====

``make views`` writes the hand-off views of the release 2.1 block into
``build/views``, each checked against the routed netlist. Use them for a new
integration. The views of release 1.0, 1.1 and 2.0 are rebuilt from their own
commits (see the README).
Instantiate the block as ``talsi_rcu`` from the LEF abstract.
The pin edges in this document are those of orientation R0.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - File
     - View
     - Use
   * - ``talsi_rcu.gds``
     - routed layout
     - the chip's layout, DRC and LVS
   * - ``talsi_rcu.lef``
     - abstract: outline, signal pins, M9 supply straps, obstructions
     - floorplan, placement and routing of your level
   * - ``talsi_rcu.v``
     - final netlist, scan chains stitched
     - LVS of your level, timing with the block flat, gate-level simulation
   * - ``talsi_rcu_ss.lib``
     - timing model at SS, 0.63 V, 100 C
     - setup, and hold at SS
   * - ``talsi_rcu_ff.lib``
     - timing model at FF, 0.77 V, 0 C
     - hold at FF
   * - ``talsi_rcu_ss.spef``
     - parasitics of the slow corner
     - flat timing at SS, with ``talsi_rcu.v``
   * - ``talsi_rcu_ff.spef``
     - parasitics of the fast corner
     - flat timing at FF, with ``talsi_rcu.v``
   * - ``talsi_rcu_func_ss.sdc``, ``talsi_rcu_func_ff.sdc``
     - constraints of the functional mode at SS and at FF, with the port
       budgets as numbers and every exception under its reason
     - flat timing in ``func``, and the budgets and exceptions that your
       constraints must agree with
   * - ``talsi_rcu_shift_ss.sdc``, ``talsi_rcu_shift_ff.sdc``
     - constraints of scan shift at SS and at FF
     - flat timing in ``shift``
   * - ``talsi_rcu_ss_notes.txt``, ``talsi_rcu_ff_notes.txt``
     - what each Liberty model leaves out, with its size
     - reading the models' margins

The port budgets count from the clock's arrival at the block's own
registers, which differs between the corners, so each mode has one
constraint file a corner. Each was read alone into OpenSTA with the final
netlist and SPEF and gave the same worst slack per mode and corner as the
project's own constraints. The platform has one set of extraction rules, and
the sign-off extracts once for all corners, so the SS and FF SPEF files hold
the same parasitics. ``make views`` also checks that the netlist, the LEF,
both Liberty files and the constraints agree on every port, and that each
LEF pin lies on the edge, in the order and on the layer of the pin list
(reports in ``build/checks/views``).

The block's target is 850 MHz at SS, with hold checked at SS and FF, so use
the SS views for setup and both corners for hold. The release 1.0 run also timed
the block at TT, but no TT views are written. Each Liberty model is written in
the functional mode, in a session of its own, from the routed block with its
corner's parasitics. It holds the clock tree's insertion as minimum and
maximum clock-tree-path arcs on ``clk`` and ``svc_clk``, and its output arcs
are the block's own arrivals at the pins, wire included. In the session that
writes it, the model agrees with the routed netlist's own timing at that
corner at all 728 port figures, within the view check's tolerance of 3.0 ps. It has no on-chip variation and no
earliest arrivals (see the notes files). For scan shift, time
the block flat with the netlist, the SPEF and the shift constraints.

The netlist instantiates ``fakeram_256x128`` five times, so gate-level
simulation needs the platform's model of that SRAM beside the ASAP7 cell
models.

Pins
====

The block has 385 signal pins, all on the die edge, each a 0.024 x 0.240 um
rectangle reaching 0.240 um into the outline. The tables give each group in
the order of the pin list ``flow/pins.txt``, with the centres of its first and
last pins from the block's south-west corner, as the release 1.0 run's abstract
places them.

.. list-table:: South edge, M5, west to east, pitch about 0.92 um
   :header-rows: 1
   :widths: 12 58 30

   * - Position
     - Pins
     - x (um)
   * - 1 to 128
     - ``req_operand[0]``, ``rsp_result[0]``, ``req_operand[1]``,
       ``rsp_result[1]`` and so on to ``rsp_result[63]``
     - 5.004 to 121.788
   * - 129 to 140
     - ``req_valid``, ``req_ready``, ``req_dir``, ``req_rnd[0]`` to
       ``req_rnd[2]``, ``req_tag[0]`` to ``req_tag[5]``
     - 122.700 to 132.780
   * - 141, 142
     - ``clk``, ``rst_n``
     - 133.740, 134.652
   * - 143 to 155
     - ``rsp_valid``, ``rsp_ready``, ``rsp_flags[0]`` to ``rsp_flags[3]``,
       ``rsp_table_err``, ``rsp_tag[0]`` to ``rsp_tag[5]``
     - 135.564 to 146.604
   * - 156 to 283
     - ``req_operand[64]``, ``rsp_result[64]`` and so on to
       ``rsp_result[127]``
     - 147.516 to 264.300

.. list-table:: West edge, M4, south to north, pitch about 0.43 um
   :header-rows: 1
   :widths: 12 58 30

   * - Position
     - Pins
     - y (um)
   * - 284, 285
     - ``svc_clk``, ``svc_rst_n``
     - 7.164, 7.596
   * - 286 to 288
     - ``reg_req``, ``reg_ack``, ``reg_we``
     - 8.028 to 8.892
   * - 289 to 304
     - ``reg_addr[0]`` to ``reg_addr[15]``
     - 9.324 to 15.852
   * - 305 to 336
     - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - 16.284 to 29.724
   * - 337 to 368
     - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - 30.156 to 43.548

.. list-table:: North edge, M5, west to east, pitch about 2 um
   :header-rows: 1
   :widths: 12 58 30

   * - Position
     - Pins
     - x (um)
   * - 369
     - ``scan_en``
     - 118.620
   * - 370 to 385
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]`` and
       so on to ``scan_out[7]``
     - 120.636 to 150.636

The south edge follows the FPU's pin order, so operand bit i stands next to
result bit i. The west pins lie below the SRAM bank in the north-west corner.
The east edge has no pins. ``flow/pins.txt`` is written by
``flow/scripts/write_pin_list.py``, and the flow places every pin from it.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 36

   * - Pin
     - Domain
     - In ``func``
     - In ``shift``
   * - ``clk``
     - core
     - 850 MHz (1.176 ns)
     - 100 MHz (10 ns), in phase with ``svc_clk``
   * - ``svc_clk``
     - service
     - 200 MHz (5.0 ns), asynchronous to ``clk`` and never faster than it
     - 100 MHz (10 ns), in phase with ``clk``
   * - ``rst_n``
     - core
     - active low, asynchronous at the pin
     - no effect while ``scan_en`` is 1
   * - ``svc_rst_n``
     - service
     - active low, asynchronous at the pin
     - no effect while ``scan_en`` is 1

Each reset passes a two-flop synchroniser in its own domain and then acts
synchronously, so you may assert and release it at any point of its clock's
cycle. Hold each reset low for at least four cycles of its own clock with that
clock running. Inside the block, each reset pin is bounded to 1,176 ps up to
its synchroniser's first stage, without a hold check. No path inside the block
runs from one clock to the other except through a synchroniser or as held
data behind a synchronised handshake, and each of these is bounded to
1,176 ps, so you can treat ``clk`` and ``svc_clk`` as asynchronous at the
block.

Power-on
--------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Start ``clk`` and ``svc_clk`` with both resets low and ``scan_en`` at
       0.
   * - 2
     - Hold ``rst_n`` and ``svc_rst_n`` low for at least four cycles of their
       own clocks, then release them in either order.
   * - 3
     - Load the table through the register port, as the next section gives.
       An access to CTRL, ERRORS or CMD waits without ``reg_ack`` until the
       core domain is out of reset. STATUS bit 0 shows when it is.
   * - 4
     - Write 1 to CTRL to set TABLE_VALID.
   * - 5
     - Send requests. A request accepted before step 4 returns
       ``rsp_table_err`` with the default quiet NaN for every finite nonzero
       operand.

The SRAMs and the staging registers have no reset, so the table is undefined
until you load it. A later ``rst_n`` alone clears TABLE_VALID and keeps the
SRAM contents, so you only write CTRL again. A later ``svc_rst_n`` alone
changes neither. The interface document gives the effect of each reset in
mid-traffic and on a register access in flight.

Loading the table
=================

The table is 1,252 words of 128 bits. Its image is ``tests/cases/table.hex``,
which ``make cases`` writes from the reference model. After its title line it
holds one word per line from word 0, with the check bits in bits [127:120].
The image holds all 1,280 words, but no conversion reads words 1,252 to
1,279, so you need not load them.

For each word, write bits [31:0] to DATA0 (0x0014) and so on up to bits
[127:96] in DATA3 (0x0020), then write CMD (0x0024) with the word index in
bits [26:16] and command 2 in bits [1:0]. Command 2 stores the image's own
check bits from DATA3[31:24]. Command 1 stores the word with check bits that
the block computes, and ignores DATA3[31:24]. ``reg_ack`` rises for a CMD only
once the SRAM is written, and commands are performed one at a time in order.
After the last word, write 1 to CTRL (0x0008).

Load time
---------

A word takes five accesses: four to the service domain and one CMD, which
crosses to the core domain. The time follows from the register port's
handshake and the crossing's cycles.

- A service-domain register raises ``reg_ack`` at the ``svc_clk`` edge after
  the one that samples ``reg_req`` high, and lowers it at the edge after the
  one that samples ``reg_req`` low. An access therefore takes four
  ``svc_clk`` cycles, plus the cycles that your master takes to answer each of
  the two ``reg_ack`` edges, plus any idle cycle before the next access.
- A CMD starts the crossing at the edge after the sample. The core takes two
  ``clk`` edges to synchronise the request, one to accept it, one to queue
  the command, and one that writes the SRAM and raises the acknowledge, at
  most 5.9 ns at 850 MHz. The acknowledge then takes two ``svc_clk`` edges to
  be synchronised, and ``reg_ack`` rises at the next one. At 200 MHz that adds
  four ``svc_clk`` cycles to the access, or three in some phases of the two
  clocks.

A word therefore takes at most 4 x 4 + 8 = 24 ``svc_clk`` cycles, plus 10
cycles for each cycle that your master takes to answer a ``reg_ack`` edge,
plus 5 for each idle cycle between accesses.

.. list-table:: Load time at 200 MHz
   :header-rows: 1
   :widths: 52 20 28

   * - Master
     - ``svc_clk`` cycles per word
     - 1,252 words
   * - answers each ``reg_ack`` edge at that edge, no idle cycle (the least
       that the port allows)
     - 24
     - 150 us
   * - the testbench's master (answers at that edge, one idle cycle)
     - 29 derived, 28.6 measured
     - 179 us (152,000 ``clk`` cycles)
   * - a master with one register stage on ``reg_ack``, no idle cycle
     - 34
     - 213 us

The measured figure is from the bench run ``workload`` of the release 1.0
run's sign-off, which runs ``svc_clk`` at 5 ns and loaded 48 words between
``clk`` cycles 49 and 5,878 of the RTL simulation, 142.8 ns a word. Release 1.1
changes no cycle of a table load, and its bench run gives the same cycles. The bench run ``full_table``
loads all 1,252 words, but with ``svc_clk`` at 2 ns, so it does not measure
the time at 200 MHz. Its 30.0 cycles of 2 ns a word (``clk`` cycles 20 to
63,897) agree with the same count at that clock, where the crossing adds five
cycles. The final write to CTRL adds under 50 ns.

Table error counts
==================

ERRORS counts the corrected and the uncorrectable table words that
conversions read, up to 255 each, with the index of the last word in error.
From release 1.1 a write to ERRORS, whatever its data, clears the counts and the
index and returns on ``reg_rdata`` the value that it cleared, so you can sample
error rates over intervals while conversions run, without losing an error
between a read and a clear and without ``rst_n``, which also clears
TABLE_VALID. An error counted in the clear's own ``clk`` cycle is kept for the
next interval. A clear that meets ``svc_rst_n`` is performed again after the
reset, and the value that the first clear returned is lost, as the interface
document gives. Read ID to tell the releases apart: 0x0000_1401 is release
1.0, which ignores a write to ERRORS and returns 0 for it, 0x0000_1402 is
release 1.1, and 0x0000_1403 is release 2.0 or 2.1, which clear alike. ID does
not tell 2.0 from 2.1.

Port timing
===========

Every port budget counts from the mean arrival of its clock at the block's own
registers, not from the clock pin. Balance your clock tree so that the block's
registers are clocked together with the registers they talk to, which means
that the block's clock pin must be reached earlier than your registers' clock
pins by the insertion delay below.

.. list-table:: Clock arrival at the block's registers in ``func``
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``clk``, release 2.1
     - ``svc_clk``, release 2.1
     - ``clk``, release 1.0
     - ``svc_clk``, release 1.0
   * - Mean arrival after the pin at SS
     - 278.1 ps
     - 194.4 ps
     - 279.8 ps
     - 193.6 ps
   * - Mean arrival after the pin at TT
     - 206.8 ps
     - 147.2 ps
     - 207.4 ps
     - 146.5 ps
   * - Mean arrival after the pin at FF
     - 166.4 ps
     - 120.8 ps
     - 166.5 ps
     - 120.4 ps
   * - Largest distance of a port register from the mean at SS (limit 5%
       of the period: 58.8 ps on ``clk``, 250 ps on ``svc_clk``)
     - 23.2 ps (292 port registers)
     - 12.1 ps (183 port registers)
     - 25.7 ps (297 port registers)
     - 10.8 ps (183 port registers)
   * - Clock skew at SS
     - 84.3 ps
     -
     - 64.9 ps
     -

The release 2.1 figures come from its sign-off run (run record "Release 2.1
sign-off run"), the release 1.0 figures from the release 1.0 run, and
release 2.0's from its own sign-off run (284.3 ps at SS on ``clk``). A top
balanced to release 1.0 clocks release 2.1's ``clk`` registers 1.7 ps earlier
at SS, well inside the port budgets' 58.8 ps.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 36 12 26 26

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``req_valid``, ``req_operand``, ``req_dir``, ``req_rnd``,
       ``req_tag``, ``rsp_ready``
     - ``clk``
     - input delay 470 ps, minimum 0
     - 4 ns, minimum 0
   * - ``req_ready``, ``rsp_valid``, ``rsp_result``, ``rsp_flags``,
       ``rsp_table_err``, ``rsp_tag``
     - ``clk``
     - output delay 530 ps, minimum 0
     - 4 ns, minimum 0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``svc_clk``
     - input delay 2.5 ns, minimum 0
     - 4 ns, minimum 0
   * - ``reg_ack``, ``reg_rdata``
     - ``svc_clk``
     - output delay 2.5 ns, minimum 0
     - 4 ns, minimum 0
   * - ``scan_en``, ``scan_in``, ``scan_out[1]`` to ``scan_out[7]``
     - ``clk``
     - 470.4 ps (40% of the period), minimum 0
     - 4 ns, minimum 0
   * - ``scan_out[0]``
     - ``svc_clk``
     - 2 ns (40% of the period), minimum 0
     - 4 ns, minimum 0

Your side of a request input gets 470 ps, from the block's mean register clock
arrival to the pin, including your register's clock to output. Your side of a
result output gets 530 ps from the pin, including your register's setup. The
block keeps the rest of the cycle, less 30 ps of uncertainty, so 676 ps from a
request input to its first register and 616 ps from a register to a result
output. The register port works the same way with 2.5 ns each way and 150 ps
of uncertainty on the 5 ns period. Every output of the block comes from a
register, through at most one gate for the reset, so no port has a path from
an input to an output.

The block closed these budgets with every input driven by
``BUFx4_ASAP7_75t_L``, 5 fF on every output, 30 ps setup uncertainty on
``clk``, 150 ps on ``svc_clk``, 8 ps hold uncertainty on both, and 5% on-chip
variation on cells and nets. Use at least the same uncertainty on your side of
these paths. Hold at the inputs was checked with 0 ps outside the block, and
the release 1.0 run left 21.1 ps at FF and 30.8 ps at SS (``scan_in[7]``) in
``func``, so your inputs must not change before the block's mean register
clock arrival.

In the release 1.0 run, the functional mode met setup by 10.7 ps at SS and
hold by 30.8 ps at SS and 7.2 ps at FF, with extracted parasitics; the worst
output hold was 33.7 ps at FF.

Power
=====

The block's supply pins are its M9 straps, which run north to south over the
core from y = 2.151 um to y = 132.579 um. Under them the block has M1 and M2
rails, M5 and M6 straps at a 5.4 um pitch and M8 straps at a 21.6 um pitch.

.. list-table:: Supply straps on M9
   :header-rows: 1
   :widths: 16 12 36 16 20

   * - Net
     - Straps
     - West edge of each strap (um)
     - Width
     - Pitch
   * - VSS
     - 13
     - 4.252 + 21.6 n, n = 0 to 12
     - 1.6 um
     - 21.6 um
   * - VDD
     - 12
     - 7.852 + 21.6 n, n = 0 to 11
     - 1.6 um
     - 21.6 um

Each VDD strap lies 2.0 um east of a VSS strap. Your grid must connect every
one of the 25 straps. The drop analysis of the release 1.0 run took each strap as
an ideal supply, so a strap that your grid leaves open, or feeds through a long
path, makes the block's figure optimistic. The abstract obstructs M1 to M9
over the block, so the connection must come from above M9, which in ASAP7 is
the Pad layer, with V9 vias where its straps cross the block's straps. Note
that no top level has been built against the block yet, so this connection
has not been tried.

.. list-table:: Static IR drop at TT, 0.7 V
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - In the block, from its straps
     - Left for your grid within the 3% per rail
   * - VDD
     - 0.99% (6.92 mV)
     - 2.01% (14.1 mV)
   * - VSS
     - 0.86% (5.98 mV)
     - 2.14% (15.0 mV)

The drop of your grid up to the block's straps adds to the block's own, and
the sum must stay within the 3% per rail of the Talsi-RCU block
implementation specification (section "Clocks, modes and targets"). The
block's share is that of the release 1.0 run. The analysis used
29.9 mW, the power of the bench's workload run at TT, of which 24.6 mW is the
SRAMs (their Liberty power and 2.5 mW each). The worst drop lies at the
north-east SRAM, at (258.9, 90.4) um. Both figures rest on the SRAM's
typical-only view and are estimates. Dynamic drop was not analysed.

Routing over the block
======================

Inside the block, signals are routed on M2 to M7, M1 is used only within the
cells, and M8 and M9 carry only the supply grid. The abstract obstructs M1 to
M9 over the block, so route nothing across it and reach each pin from outside
its edge, on the pin's own layer. The south edge holds 283 pins at about
0.92 um on M5, so your routing toward the FPU needs the M5 tracks of that
whole edge. The block's cells stop at its core, about 2 um inside each edge.
Keep your cells and routing outside the whole outline. In the release 1.0 run's
abstract the obstruction ends at x = 267.246 um, 2.03 um short of the east
edge, which you must not take as room to route.

Scan
====

Every flop of the block is a scan flop (``SDFHx1_ASAP7_75t_L``), stitched by
location after global placement, so the order and the split of the chains
differ between releases. In release 2.1, 5,068 flops form eight chains of 633
or 634. Chain 0 takes 316 core-domain flops, then the lockup latch
``scan_lockup_0`` (``DLLx1_ASAP7_75t_L`` on the clock of the chain's last
core-domain flop), then the 318 service-domain flops. ``scan_en`` is also the
test enable of all 37 clock gates, so every register group is clocked in
shift.

.. list-table:: Scan chains in the release 2.1 sign-off run
   :header-rows: 1
   :widths: 12 32 20 36

   * - Chain
     - Ports
     - Flops
     - Clocks
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 634
     - ``clk`` (316), lockup latch, ``svc_clk`` (318)
   * - 1 to 3
     - ``scan_in[i]`` to ``scan_out[i]``
     - 634 each
     - ``clk``
   * - 4 to 7
     - ``scan_in[i]`` to ``scan_out[i]``
     - 633 each
     - ``clk``

Release 2.0 has the same 5,068 flops in chains of 633 to 634 (run record
"Release 2.0 sign-off run"). Release 1.0 has 5,078 flops in chains of 634 or
635, with 317 core-domain and 318 service-domain flops in chain 0.

To shift, hold ``scan_en`` at 1 and run ``clk`` and ``svc_clk`` at 100 MHz in
phase, from one test clock. The shift constraints time both clocks together on
one waveform. A bit on ``scan_in[i]`` appears on ``scan_out[i]`` as many shift
cycles later as its chain has flops, with the same polarity. The lockup latch is open while ``clk``
is low, so it adds half a cycle and no shift, and it holds chain 0's last
core-domain bit while ``clk`` is high for a ``svc_clk`` edge that arrives
late. The flush simulation of the release 2.1 sign-off run (``make
scan-flush``) changed the scan inputs at the falling edge, sampled the outputs
4 ns after the rising edge, and passed all eight chains, with both clocks in
phase only. In
``func``, ``scan_en`` must be 0.

The SRAMs are not in the chains, and their write enables come from registers
that shift with the chains, so their contents are undefined after a scan test.
Apply both resets and load the table again after it.

Estimates and open items
========================

The SRAM has only a typical timing and power view. It is timed with a 10%
derate each way, so the slack of every path through an SRAM is an estimate,
and so are the block's power and its IR drop. The figures above that are
estimates say so.

The release 1.0 run ended in SIGNOFF PASS, with an empty pending list: no
sign-off item is open. Earlier release runs' misses (hold in ``shift`` from
the resets, slew on long nets, port buffers, clock-pin slew, M6 width markers
in the supply grid, the RTL check) were closed at their causes; the run
records in ``runs/`` give each fix.

Release 1.1 is not signed off. Its sign-off (run record "Release 1.1 sign-off
runs") passed every check but equiv, whose SAT engine leaves 276 register next
states and 40 SRAM data inputs of SEC-DED parity cones undecided, with none
found different; the project's own equivalence check (``make eco-equiv`` at its commit)
proves every register input, output port and SRAM input of the final netlist
equal to the resynthesized netlist. The item is open in the sign-off's
pending list. Its views passed their checks (0 failed).

Release 2.0 is signed off. Its sign-off run (run record "Release 2.0
sign-off run": a clean checkout of commit 58fa0b5 built from an empty
``build/`` through GDS and the views, and the whole sign-off ran again at
commit 4e204ed, which only empties the pending list) ended in SIGNOFF PASS,
and the ``--release`` run of the same database passed too. The one miss of its first
run, clock-pin slew at TT, was closed in the clock-tree stage (51.4 ps against
60 ps). Its views passed their checks (0 failed), and its pins equal release
1.0's.

Release 2.1 is signed off. Its sign-off run (run record "Release 2.1
sign-off run": a clean checkout of commit e42e671 built from an empty
``build/`` through GDS and the views, with the sign-off run on the bench of
commit 987db83, which changes only the bench and documents) ended in SIGNOFF
PASS, and the ``--release`` run of the same database passed too. Its views
passed their checks (0 failed). Its pins were not compared with another
release's LEF.

Not available from the release 1.0 run: TT views, a Liberty model of the shift
mode, a dynamic IR-drop analysis, and any trial of the block in a top level
(supply connection, pin access, LVS with the abstract).
