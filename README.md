# Talsi-RCU

Talsi-RCU is the binary128/decimal128 radix-conversion unit that sits beside the
floating-point unit of each core. It converts IEEE 754 binary128 to decimal128
(densely packed decimal) and back, correctly rounded in all five rounding
directions, with the four exception flags. One conversion runs at a time on a
128-bit iterative radix-4 Booth multiplier, and a table of 626 powers of ten with
SEC-DED check bits sits in five 256x128 SRAMs that the service processor loads
through a register port. The block `talsi_rcu` is hardened flat in ASAP7 with
OpenROAD-flow-scripts at 850 MHz.

![Routed talsi_rcu: SRAMs in the north corners, the multiplier region in the middle, request and result pins on the south edge](doc/talsi_rcu_routed.png)

The picture is drawn by `make picture PICTURE_STAGE=6_final` from the routed database of the first release run: grey SRAMs, orange multiplier cells in their region, dark blue scan flops, yellow M9 supply straps, pins in green.

## Status

The design is **not signed off**. The third release run (clean clone of
30d8476, `make finish` then the whole `signoff run`) took the full-size block
to GDS and gave SIGNOFF FAIL with two misses left: one pin over the slew
limit (`input99/A`, 327.3 ps against 320, a port buffer placed 140 um from
its pin) and hold at FF missed by 0.014 ps on one scan-in path. The M6 width
markers, clock-pin slew, scan-port buffers and shift hold at SS are closed
in that run. The rtl check passes when run alone on that database with the
two constant registers listed as removed by synthesis; the whole run
predates that entry (record `runs/2026-12-22-third-release-run.rst`,
figures in `runs/signoff.csv`). The table below still gives the first
release run's figures where the third run has none of its own.

Third release run, commit 30d8476: setup +0.9 ps at SS (extracted); hold
-0.014 ps at FF (one endpoint); power 29.8 mW; 73,112 synthesized cells,
9,578 um2 of cells; die 36,256 um2; drc, lvs, ir, routing, crossings,
equiv, bench 16/16, gatesim 24/24, coverage and mutants pass.

| target (Talsi-RCU block implementation specification) | measured | run | commit |
|---|---|---|---|
| every result bit exact against the reference model | 12 of 12 bench runs pass on the RTL, and on the synthesized and final netlists from three random starts and all ones (gatesim 24 of 24) | release run | df75d78 |
| latency at most 40 cycles, 80 with a recheck | 39 and 73 | release run | df75d78 |
| coverage, 90% of lines and branches | 99.4% of lines, 99.2% of branches | release run | df75d78 |
| mutants caught | 29 of 30 and 20 of 20 | release run | df75d78 |
| about 48,000 cells (an estimate; locked limit 96,000) | 73,969 synthesized, 77,760 placed | release run | df75d78 |
| outline 2:1 from 46% starting utilization | die 269.28 x 134.64 um (36,256 um2), 46.3% | release run | df75d78 |
| 850 MHz at SS, 0.63 V, 100 C | setup +6.43 ps (func, extracted; paths through the SRAMs are estimates) | release run | df75d78 |
| hold at SS and FF | func +3.34 ps (SS), +7.43 ps (FF); **shift -28.0 ps** at SS, one endpoint | release run | df75d78 |
| service clock 200 MHz | met (period 5 ns in func) | release run | df75d78 |
| port budgets, uncertainty, derates, both modes | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3; port skew 17.8 ps | release run | df75d78 |
| scan shift at 100 MHz through eight balanced chains | eight chains of 638 flops; setup in shift +4.59 ns; all eight flush (`make scan-flush`) | release run | df75d78 |
| SLVT on at most 32% of instances | 0.49% routed (379 of 77,760) | `make slvt-share` | df75d78 |
| static IR drop within 3% per rail, SRAMs at 2.5 mW | 0.73% (5.1 mV) at 30.1 mW, an estimate on the SRAMs' views | release run | df75d78 |
| no global-routing overflow over the multiplier | none anywhere | `make multiplier-overflow` | df75d78 |
| signals on M1 to M7, power on M8 and M9 | routing check passes (no signal above M7, 0 router markers, no open) | release run | df75d78 |
| DRC and LVS | LVS passes; **148 DRC markers** (M6 maximum width) | release run | df75d78 |
| slew, capacitance and fanout | **10 pins over the 320 ps slew limit** at SS; **clock-pin slew 75.9 ps** at TT against 60; four scan ports without a port buffer | release run | df75d78 |
| clock-domain crossings | crossings 7 of 7 | release run | df75d78 |
| netlist against RTL | equiv passes; **rtl fails** (2,540 registers), cause not found | release run | df75d78 |
| no control output unknown after reset | 10 of 10 on the RTL, 8 of 8 on the final netlist (`make reset-x`, `make reset-x-netlist`) | release run | df75d78 |

Closed: function, latency, coverage and mutants, setup at SS, hold in
`func`, port budgets, crossings, IR drop, SLVT share, overflow, routing and
LVS. Open, each in `signoff/pending` with its figure: hold in `shift` from
`rst_n`, slew on one net, four scan-port buffers, clock-pin slew, 148 M6
width markers, and the rtl check. The hand-off views (`make views`) were
built from the routed database of this run.

## Using it

You need the tools installed on the build machine: the `signoff` command,
OpenROAD-flow-scripts (`$FLOW_HOME`, with OpenROAD and Yosys with `read_slang`),
Verilator, Icarus Verilog 13, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command: the flow through placement with the floorplan and scan check and the early sign-off run, side by side with the model checks, bench, mutants and coverage, each on pinned threads with its log in `build/ci/` |
| `make signoff` | rebuilds everything to GDS, writes the hand-off views, runs the whole `signoff run signoff/talsi_rcu.toml` and then the own checks on the final database (`RECORD=1` renews `runs/signoff.csv`) |
| `make views` | GDS, LEF abstract, Liberty at SS and at FF (each from its own session), final netlist, SPEF and SDC in `build/views/` |
| `make place`, `cts`, `grt`, `route`, `fill`, `finish` | the flow up to that stage; `fill` runs the post-route timing ECO ahead of the fill cells |
| `make model` | the reference model's own checks |
| `make cases` | regenerates the table image and the bench's case files from the model |
| `make bench`, `make mutants`, `make coverage` | `signoff run` of the bench, the mutants or the coverage, on the RTL |
| `make own-checks` | the project's own checks below, on the placed design (`CHECK_STAGE=6_final` for the routed one) |
| `make check-floorplan` | holds the design and the flow's settings to the floorplan and scan targets |
| `make slvt-share` | share of SLVT instances, against the specification's 32% |
| `make clock-report` | clock insertion delay, skew and the worst clock-pin slew per clock over every register, at SS, TT and FF (`CHECK_STAGE=6_final`) |
| `make multiplier-overflow` | global-routing overflow over the multiplier region (must be none) |
| `make scan-flush` | shifts a stream through every scan chain of the netlist in Icarus |
| `make reset-x`, `make reset-x-netlist` | four-state reset simulation in Icarus on the RTL, or on the netlist: no control output unknown after reset |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | redraws the layout picture (`PICTURE_STAGE=6_final` for the routed one) |

`build/` holds every result and can be a link to a cache folder. A flow stage
runs again only when the content of its inputs changes, so a fresh checkout
keeps the results in an existing `build/`. On eight threads the flow takes
about 2 h 45 min to GDS (detailed routing 1 h 53 min), and the whole
sign-off run about 25 minutes.

## Documents

- `doc/plan.rst`: the block specification as a user guide, with the floorplan, clocking and the RTL freeze.
- `doc/interface.rst`: ports, handshakes, registers, resets and colliding requests.
- `doc/design_review.rst`: faults found in the plan and the test or run that covers each.
- `doc/integration.rst`: integration notes for the core: views, pins, clocks and resets, table load, port budgets, supply, routing layers and scan.
- `runs/`: the runs table, a record of each run that decided something, `signoff.csv` and report excerpts.
