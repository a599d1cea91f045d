# Talsi-RCU

Talsi-RCU is the binary128/decimal128 radix-conversion unit that sits beside the
floating-point unit of each core. It converts IEEE 754 binary128 to decimal128
(densely packed decimal) and back, correctly rounded in all five rounding
directions, with the four exception flags. One conversion runs at a time on a
128-bit iterative radix-4 Booth multiplier, and a table of 626 powers of ten with
SEC-DED check bits sits in five 256x128 SRAMs that the service processor loads
through a register port. The block `talsi_rcu` is hardened flat in ASAP7 with
OpenROAD-flow-scripts at 850 MHz.

![Routed talsi_rcu release 1.1: SRAMs in the north corners, the multiplier region in the middle, the ECO's 146 cells in magenta](doc/talsi_rcu_eco1_routed.png)

The picture is drawn by `make eco-picture` from the routed database of the release 1.1 ECO: grey SRAMs, orange multiplier cells in their region, dark blue scan flops, yellow M9 supply straps, pins in green, and the ECO's cells, enlarged, in magenta beside the register port and the table's error registers. `make picture PICTURE_STAGE=6_final` draws release 1.0 (`doc/talsi_rcu_routed.png`).

## Release 1.1

Release 1.1 adds one functional change to release 1.0: a write to ERRORS
clears both error counts and the word index and returns on `reg_rdata` the
value that it cleared, and ID reads 0x0000_1402 (revision 2). It is built as
an ECO on the routed release 1.0 database, which keeps its placement, clock
tree, pins and nearly all of its wires: `rtl/` and the flow stay as released,
the RTL and testbench changes are patches in `eco/eco1/` that `make` applies
to a copy in `build/eco1/src`, and `signoff/talsi_rcu_eco1.toml` signs the
result off with the same locked limits, a `[frozen]` table against the release
database and the ECO's own goals (no start cell moved, at most 150 cells
added). Record: `runs/2026-12-23-release-1.1-eco-run.rst`. The release 1.1
candidate is commit 233052e, which the clean `make signoff` below built and
ran; it is not a signed-off release.

**Release 1.1 is not signed off.** One check stays open, with a `tool:`
reason in `signoff/pending`: the sign-off's `equiv` leaves 276 register next
states and 40 SRAM data inputs undecided. Every register pairs by name and
none differs; clocks, resets, ports and outputs are proved; the undecided
points are all SEC-DED parity cones, whose XOR trees the synthesis of the
patched copy built in another order than the release's netlist, and its SAT
engine does not decide them (20 SRAM inputs still undecided with four times
the time). `make eco-equiv` (`eco/check_equiv.py`), the project's own check,
stands in: it proves all 5,979 register inputs, output ports and SRAM inputs
of the final netlist equal to `files.synth` with the BDD of each unit's miter
or ABC cec (run record `runs/2026-12-23-release-1.1-signoff-runs.rst`).
The first sign-off run's 18 unmatched or differing registers were the
patched registers' Yosys type suffixes; `make eco-names` gives them the
routed release's names in `files.synth` (instance names only).

On the routed release database the ECO added 146 cells (141 patch cells and
five buffers on routed nets that the patch reads far from their drivers) and
removed 59 gates, moved and resized no start cell, and rerouted the changed
nets in one detailed route of 28 to 31 minutes (the release flow took 72
minutes). One `make signoff NUM_CORES=8 RECORD=1` from a clean clone built
both releases and gave **SIGNOFF PASS** for release 1.0 (27 checks, own checks
7 of 7) and SIGNOFF OPEN for release 1.1 (27 checks passed, equiv open; own
checks 5 of 5, `eco-equiv` among them). That clone started at commit d7dd9a3,
whose `make views` stopped on a Makefile mistake after the release flow;
it pulled the fix, 233052e, and ran `make signoff` again, which kept the
release stages (inputs unchanged) and ran the rest. `signoff run
signoff/talsi_rcu_eco1.toml --release` on the same database, with those rows
recorded, passed 29 checks and failed equiv alone. Setup at SS is +10.5 ps (release 1.0: +10.7) and hold at
FF +7.3 ps (+7.2).

| target (Talsi-RCU block implementation specification) | release 1.1 measured | run | commit |
|---|---|---|---|
| every result bit exact against the reference model | bench 16 of 16 on the patched copy (12 runs, `errors_clear` among them); gatesim 24 of 24 | clean `make signoff` | 233052e |
| ERRORS clear and ID 0x0000_1402 | `errors_clear` and `svc_reset` pass, and fail on the release RTL | ECO run, round 1 | f254bd1 |
| coverage and mutants at the release's figures | 99.4% of lines, 99.2% of branches; 29 of 30 and 20 of 20 | clean `make signoff` | 233052e |
| 850 MHz at SS | setup +10.5 ps (func) | clean `make signoff` | 233052e |
| hold at SS and FF, both modes | +30.6 ps at SS, +7.3 ps at FF | clean `make signoff` | 233052e |
| frozen placement, clock tree, pins and outline; no start cell moved; at most 150 cells added | frozen 7 of 7 (59 removed gates listed); 0 moved, 146 added, 611 nets rerouted | clean `make signoff` | 233052e |
| clock-pin slew at most 60 ps at TT | 53.8 ps; clock skew 64.9 ps; port skew 26.0 ps | clean `make signoff` | 233052e |
| static IR drop within 3% per rail | 0.99% (6.92 mV) at 29.9 mW, an estimate on the SRAMs' views | clean `make signoff` | 233052e |
| DRC, LVS, slew, capacitance, fanout | 0 DRC markers, LVS passes, electrical 13 of 13 | clean `make signoff` | 233052e |
| SLVT on at most 32% of instances | 0.58% (440 of 76,441) | own checks in the clean `make signoff` | 233052e |
| scan chains flush, no control output unknown after reset | 8 of 8 chains, 8 of 8 reset checks on the final netlist | own checks in the clean `make signoff` | 233052e |
| netlist against RTL | rtl passes; equiv open (`tool:`), 276 registers and 40 SRAM inputs undecided, none differs; `make eco-equiv` proves all 5,979 points | clean `make signoff` | 233052e |

The runs are those of `runs/2026-12-23-release-1.1-signoff-runs.rst`
("clean `make signoff`") and `runs/2026-12-23-release-1.1-eco-run.rst` (the
ECO run, whose rounds ran from the working tree that commit f254bd1 holds).

To rebuild release 1.0 alone, run `make finish` and `make views` (or check out
commit 492e1e8): the release's stages read only `rtl/`, `flow/` and
`constraints/`, which the ECO does not touch. `make eco-views` builds release
1.1 on top of that database, and `make signoff` signs off both.

## Release 1.0

Release 1.0 is commit 492e1e8. From a clean checkout of that commit with
`build/` empty, `make finish NUM_CORES=8` took the full-size block to GDS in
72 minutes, and `make signoff RECORD=1` built the hand-off views (0 view
checks failed), ran the whole `signoff run signoff/talsi_rcu.toml` and the
own checks on the final database: **SIGNOFF PASS**, 27 checks passed, none
open, and the own checks passed 7 of 7 (record
`runs/2026-12-22-release-1.0-run.rst`, figures in `runs/signoff.csv`).
`signoff/pending` is empty. The release bars (`signoff run
signoff/talsi_rcu.toml --release`) on the same database also gave
**SIGNOFF PASS**, 28 checks passed with the run record's figures.

What stays open is outside the sign-off: the SRAM has only a typical
timing and power view, so paths through the SRAMs, power and IR drop are
estimates; no top level has yet been built against the block's views. The
release flow's own post-route ECO swaps threshold voltage only; the release
1.1 ECO stage (`eco/eco.tcl`) can add, size and buffer cells on the routed
database.

## Targets and results

Every figure below comes from the release 1.0 run at commit 492e1e8 unless
another run is named; timing is with extracted parasitics.

| target (Talsi-RCU block implementation specification) | measured | run | commit |
|---|---|---|---|
| every result bit exact against the reference model | bench 16 of 16 items on the RTL; gatesim 24 of 24 on the synthesized and final netlists from three random starts and all ones | release 1.0 | 492e1e8 |
| latency at most 40 cycles, 80 with a recheck | 39 and 73 | release 1.0 | 492e1e8 |
| coverage, 90% of lines and branches | 99.4% of lines, 99.2% of branches | release 1.0 | 492e1e8 |
| mutants caught | 29 of 30 and 20 of 20 control mutants | release 1.0 | 492e1e8 |
| about 48,000 cells (an estimate; locked limit 96,000) | 73,112 synthesized, 76,354 placed (the plan gives the per-unit counts) | release 1.0 | 492e1e8 |
| outline at most 36,256 um2 (locked), 2:1 | die 269.28 x 134.64 um (36,255.9 um2), 48.7% utilisation | release 1.0 | 492e1e8 |
| 850 MHz at SS, 0.63 V, 100 C | setup +10.7 ps at SS (func); paths through the SRAMs are estimates | release 1.0 | 492e1e8 |
| hold at SS and FF, both modes | +30.8 ps at SS, +7.2 ps at FF, in func and shift | release 1.0 | 492e1e8 |
| service clock 200 MHz | met (period 5 ns in func) | release 1.0 | 492e1e8 |
| port budgets, uncertainty, derates, both modes | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3; port skew 25.7 ps | release 1.0 | 492e1e8 |
| scan shift at 100 MHz through eight balanced chains | eight chains of 634 to 635 flops; setup in shift +4.61 ns; all eight flush (`make scan-flush`) | release 1.0 | 492e1e8 |
| clock-pin slew at most 60 ps at TT | 53.7 ps; clock skew 64.9 ps | release 1.0 | 492e1e8 |
| SLVT on at most 32% of instances | 0.58% (440 of 76,354) | `make slvt-share` in the release 1.0 run | 492e1e8 |
| static IR drop within 3% per rail, SRAMs at 2.5 mW | VDD 0.99% (6.92 mV), VSS 0.86% (5.98 mV) at 29.9 mW, an estimate on the SRAMs' views | release 1.0 | 492e1e8 |
| no global-routing overflow over the multiplier | none anywhere | `make multiplier-overflow` in the release 1.0 run | 492e1e8 |
| signals on M2 to M7, power on M8 and M9 | routing check passes (no signal above M7, 0 router markers) | release 1.0 | 492e1e8 |
| DRC and LVS | 0 DRC markers; LVS passes | release 1.0 | 492e1e8 |
| slew, capacitance and fanout | electrical 13 of 13, no pin over a limit | release 1.0 | 492e1e8 |
| clock-domain crossings | crossings 7 of 7 | release 1.0 | 492e1e8 |
| netlist against RTL | equiv and rtl pass | release 1.0 | 492e1e8 |
| no control output unknown after reset | 10 of 10 on the RTL, 8 of 8 on the final netlist (`make reset-x`, `make reset-x-netlist`) | release 1.0 | 492e1e8 |
| power | 29.9 mW on the bench's workload at TT, 24.6 mW of it the SRAMs (an estimate) | release 1.0 | 492e1e8 |

Closed for release 1.0: every check of the sign-off, again from a clean
clone in this session's `make signoff`. The runs that closed the last misses
are in `runs/` (third and fourth release runs, then release 1.0); the runs
table is `runs/runs.rst`. Open for release 1.1: equiv, listed in
`signoff/pending` with a `tool:` reason, with `make eco-equiv` standing in;
release 1.1 is therefore not signed off, and `--release` on its configuration
fails on equiv.

## Using it

You need the tools installed on the build machine: the `signoff` command,
OpenROAD-flow-scripts (`$FLOW_HOME`, with OpenROAD and Yosys with `read_slang`),
Verilator, Icarus Verilog 13, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command: the flow through placement with the floorplan and scan check and the early sign-off run, side by side with the model checks, `make -n signoff` in a scratch copy (`make recipes`), the bench and the ECO copy's bench, mutants and coverage, each on pinned threads with its log in `build/ci/` |
| `make signoff` | rebuilds release 1.0 and release 1.1 to GDS with their views, runs the whole `signoff run` of `signoff/talsi_rcu.toml` and of `signoff/talsi_rcu_eco1.toml`, and the own checks on each final database (`RECORD=1` renews `runs/signoff.csv`) |
| `make views` | GDS, LEF abstract, Liberty at SS and at FF (each from its own session), final netlist, SPEF and SDC in `build/views/` |
| `make eco-src`, `make eco-synth` | the release 1.1 copy with the patches of `eco/eco1/` applied, and its synthesis with the release's settings |
| `make eco-patch` | builds the ECO patch from the new netlist's cones, cut at routed nets proved equal (`build/eco1/patch.txt` lists it) |
| `make eco-names` | `files.synth` of the ECO configuration: the new netlist with the flip-flops whose inferred type changed given their routed names (`build/eco1/synth.v`, `build/eco1/names.txt`) |
| `make eco-equiv` | own equivalence of the ECO's final netlist with `files.synth`: every register input, output port and SRAM input, by BDD or ABC cec (`build/eco1/equiv/report.txt`); `EQUIV_FINAL` and `EQUIV_POINTS` run it on another netlist or a subset |
| `make eco-route`, `make eco-timing` | the ECO session on the routed release database, then extraction and timing of both modes at SS, TT and FF |
| `make eco-views`, `make eco-picture` | fill, final report, GDS and hand-off views of release 1.1 in `build/eco1/views/`; its routed picture with the ECO's cells marked |
| `make eco-bench` | `signoff run` of the lock, design and bench checks on the release 1.1 copy |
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
keeps the results in an existing `build/`. On eight threads the flow took
72 minutes to GDS in the release 1.0 run (detailed routing 49 minutes, 27 GB
of memory), the views 13 minutes on four threads and the whole sign-off run
13 minutes on eight; an earlier machine of the same kind took about 2.4
times as long.

## Documents

- `doc/plan.rst`: the block specification as a user guide, with the floorplan, clocking and the RTL freeze.
- `doc/interface.rst`: ports, handshakes, registers, resets and colliding requests.
- `doc/design_review.rst`: faults found in the plan and the test or run that covers each.
- `doc/integration.rst`: integration notes for the core: views, pins, clocks and resets, table load, port budgets, supply, routing layers and scan.
- `runs/`: the runs table, a record of each run that decided something, `signoff.csv` and report excerpts.
