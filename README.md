# Talsi-RCU

Talsi-RCU is the binary128/decimal128 radix-conversion unit that sits beside the
floating-point unit of each core. It converts IEEE 754 binary128 to decimal128
(densely packed decimal) and back, correctly rounded in all five rounding
directions, with the four exception flags. One conversion runs at a time on a
128-bit iterative radix-4 Booth multiplier, and a table of 626 powers of ten with
SEC-DED check bits sits in five 256x128 SRAMs that the service processor loads
through a register port. The block `talsi_rcu` is hardened flat in ASAP7 with
OpenROAD-flow-scripts at 850 MHz.

![Routed talsi_rcu release 2.1: SRAMs in the north corners, the multiplier region in the middle, spare groups in green](doc/talsi_rcu_routed.png)

The picture is drawn by `make picture PICTURE_STAGE=6_final` from the routed database of the release 2.1 sign-off run: grey SRAMs, orange multiplier cells in their region, dark blue scan flops, yellow M9 supply straps, pins in green at the edges, and the 98 spare groups as green bars (66 on a 20 um grid, 32 in the clusters over the register port, the crossing, the table and the sequencer). `doc/talsi_rcu_placed.png` is the placed design.

## Releases

| release | commit | what it is | signed off | how to rebuild |
|---|---|---|---|---|
| 1.0 | 492e1e8 | first base | yes: SIGNOFF PASS, `--release` PASS (run record `runs/2026-12-22-release-1.0-run.rst`) | check out 492e1e8, `make signoff` |
| 1.1 | 233052e (candidate), records to 2cc7b97 | 1.0 with the ERRORS clear (ID 0x0000_1402), as an ECO on the routed 1.0 database | no: equiv open with a `tool:` reason, the same 276 registers and 40 SRAM inputs undecided when tried again with signoff 1.6d (run record `runs/2026-12-23-release-1.1-signoff-runs.rst`) | check out 2cc7b97, `make signoff` builds 1.0 and the ECO |
| 2.0 | 4e204ed (flow of 1d4be73) | respin with the 1.1 change in the RTL (ID 0x0000_1403), unit-stable synthesis and spare cells; same pins, outline, SRAM places, grid and constraints as 1.0 | yes: SIGNOFF PASS, `--release` PASS (run record `runs/2026-12-23-release-2.0-signoff-run.rst`) | check out 4e204ed, `make signoff` |
| 2.1 | 987db83 (RTL and flow of e42e671) | 2.0 with DATA0 to DATA3 kept when a CMD 3 or DATA write meets the first cycle of a service reset; same ID, flow and constraints as 2.0 | yes: SIGNOFF PASS, `--release` PASS (run record `runs/2026-12-24-release-2.1-signoff-run.rst`) | check out 987db83, `make signoff` |

## Release 2.1

Release 2.1 is the current release and a drop-in replacement for 2.0. In
the register port, the loads of DATA0 to DATA3 need the synchronised service
reset to be high, so a CMD 3 or DATA write whose completion falls on the
first edge of a service reset no longer changes DATA without `reg_ack`. The
bench's `svc_reset` run sweeps `svc_rst_n` over the edges of such accesses
and gives 15 errors on release 2.0's register port. Nothing else in the RTL,
the flow or the constraints changed. The block was built again from an empty
`build/` with the flow of release 2.0, which maps every unit and every
compressor tree, constant multiplier, adder and SEC-DED module as a module of
its own (`make trial-edits`) and fixes 98 spare groups (1,176 gates and 98
tie cells) before global placement for later metal-only fixes.

**Release 2.1 is signed off.** A clean clone of e42e671 was built with
`make signoff` from an empty `build/` to GDS and the views; the clone was
pulled to 987db83, which changes only the bench and documents, before the
sign-off started. The run gave SIGNOFF PASS with 27 checks passed, the own
checks 7 of 7 and the views' checks 0 failed, and `signoff run
signoff/talsi_rcu.toml --release` passed on the same database (record
`runs/2026-12-24-release-2.1-signoff-run.rst`).

## Targets and results

Every figure below comes from the release 2.1 sign-off run (build from a
clean clone of e42e671, sign-off with the bench of 987db83 on that database,
record `runs/2026-12-24-release-2.1-signoff-run.rst`) unless another run is
named; timing is with extracted parasitics.

| target (Talsi-RCU block implementation specification) | measured | run | commit |
|---|---|---|---|
| every result bit exact against the reference model | bench 16 of 16 items on the RTL (12 runs, `svc_reset` with the reset-edge sweeps and `errors_clear` with ID 0x0000_1403 among them); gatesim 24 of 24 on the synthesized and final netlists | release 2.1 sign-off | 987db83 |
| latency at most 40 cycles, 80 with a recheck | 39 and 73 | release 2.1 sign-off | 987db83 |
| coverage, 90% of lines and branches | 99.4% of lines, 99.2% of branches | release 2.1 sign-off | 987db83 |
| mutants caught | 29 of 30 and 20 of 20 control mutants (survivor 31 changes only a clock gate's activity) | release 2.1 sign-off | 987db83 |
| about 48,000 cells (an estimate; locked limit 96,000) | 80,801 synthesized, 83,509 in the final database with 1,274 spares | release 2.1 sign-off | e42e671 build |
| outline at most 36,256 um2 (locked), 2:1 | die 269.28 x 134.64 um, as release 1.0; 51.2% utilisation | release 2.1 sign-off | e42e671 build |
| 850 MHz at SS, 0.63 V, 100 C | setup +24.2 ps at SS (func); paths through the SRAMs are estimates | release 2.1 sign-off | 987db83 |
| hold at SS and FF, both modes | +24.3 ps at SS, +8.7 ps at FF, in func and shift | release 2.1 sign-off | 987db83 |
| port budgets, uncertainty, derates, both modes | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3; port skew 23.2 ps (limit 58.8 ps) | release 2.1 sign-off | 987db83 |
| scan shift at 100 MHz through eight balanced chains | eight chains of 633 to 634 flops; all eight flush (`make scan-flush`) | release 2.1 sign-off | 987db83 |
| clock-pin slew at most 60 ps at TT | 49.6 ps, 0 of 5,069 pins over; clock skew 84.3 ps | release 2.1 sign-off | 987db83 |
| SLVT on at most 32% of instances | 0.58% (481 of 83,509) | `make slvt-share` in the release 2.1 sign-off run | 987db83 |
| static IR drop within 3% per rail, SRAMs at 2.5 mW | VDD 0.99% (6.92 mV) at 29.9 mW, an estimate on the SRAMs' views | release 2.1 sign-off | 987db83 |
| no global-routing overflow over the multiplier | none anywhere | `make multiplier-overflow` in the release 2.1 sign-off run | 987db83 |
| signals on M2 to M7, power on M8 and M9 | routing check passes, 0 router markers | release 2.1 sign-off | 987db83 |
| DRC and LVS | 0 DRC markers; LVS passes | release 2.1 sign-off | 987db83 |
| slew, capacitance and fanout | electrical 13 of 13 | release 2.1 sign-off | 987db83 |
| clock-domain crossings | crossings 7 of 7 | release 2.1 sign-off | 987db83 |
| netlist against RTL | equiv 6 of 6 and rtl 7 of 7 (389 of 16,145 compare points on random cycles, as the tool notes) | release 2.1 sign-off | 987db83 |
| no control output unknown after reset | 10 of 10 on the RTL, 8 of 8 on the final netlist | release 2.1 sign-off | 987db83 |
| power | 29.9 mW on the bench's workload at TT, 24.6 mW of it the SRAMs (an estimate) | release 2.1 sign-off | 987db83 |
| same pins as release 1.0 | release 2.0: 387 pins, 410 shapes, same names, directions, layers, shapes and places (`make compare-pins` against 1.0's LEF); release 2.1: not compared, no earlier LEF was on the machine, pin list and flow files unchanged from 2.0 | release 2.0 sign-off | 58fa0b5 build |

Closed: every check of the sign-off, `--release`, the own checks (7 of 7)
and the views' checks for release 2.1; `signoff/pending` is empty. Open: the
metal-only ECO stage that uses the spares (design review row S3), the pin
comparison of release 2.1 with an earlier LEF, and release 1.1, which stays
not signed off (equiv, with a `tool:` reason at its commit). The runs table is
`runs/runs.rst`; `runs/signoff.csv` holds release 2.1's figures under
`talsi_rcu` and release 1.1's under `talsi_rcu_eco1`.

## Using it

You need the tools installed on the build machine: the `signoff` command,
OpenROAD-flow-scripts (`$FLOW_HOME`, with OpenROAD and Yosys with `read_slang`),
Verilator, Icarus Verilog 13, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command: the flow through placement with the floorplan and scan check and the early sign-off run, side by side with the model checks, `make -n signoff` in a scratch copy (`make recipes`), the bench, mutants and coverage, each on pinned threads with its log in `build/ci/` |
| `make signoff` | rebuilds the block to GDS with its views, runs the whole `signoff run` of `signoff/talsi_rcu.toml` and the own checks on the final database (`RECORD=1` renews `runs/signoff.csv`) |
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
| `make trial-edits` | synthesizes the trial edits of `tests/cases/trial_edits/` in copies and compares every module with the base (`flow/scripts/compare_modules.py`) |
| `make compare-pins PINS_REFERENCE=LEF` | compares the abstract's pins with another release's LEF |
| `make picture` | redraws the layout picture (`PICTURE_STAGE=6_final` for the routed one) |

`build/` holds every result and can be a link to a cache folder. A flow stage
runs again only when the content of its inputs changes, so a fresh checkout
keeps the results in an existing `build/`. On eight threads the whole
`make signoff` took 91 and 119 minutes from an empty `build/` in the two
release 2.0 runs and 115 minutes in the release 2.1 sign-off run (detailed
routing 44, 55 and 57 minutes, 28 to 29 GB of memory).

## Documents

- `doc/plan.rst`: the block specification as a user guide, with the floorplan, clocking and the RTL freeze.
- `doc/interface.rst`: ports, handshakes, registers, resets and colliding requests.
- `doc/design_review.rst`: faults found in the plan and the test or run that covers each.
- `doc/integration.rst`: integration notes for the core: views, pins, clocks and resets, table load, port budgets, supply, routing layers and scan.
- `runs/`: the runs table, a record of each run that decided something, `signoff.csv` and report excerpts.
