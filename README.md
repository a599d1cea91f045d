# Talsi-RCU

Talsi-RCU is the binary128/decimal128 radix-conversion unit that sits beside the
floating-point unit of each core. It converts IEEE 754 binary128 to decimal128
(densely packed decimal) and back, correctly rounded in all five rounding
directions, with the four exception flags. One conversion runs at a time on a
128-bit iterative radix-4 Booth multiplier, and a table of 626 powers of ten with
SEC-DED check bits sits in five 256x128 SRAMs that the service processor loads
through a register port. The block `talsi_rcu` is hardened flat in ASAP7 with
OpenROAD-flow-scripts at 850 MHz.

![Placed talsi_rcu: SRAMs in the north corners, the multiplier region in the middle, request and result pins on the south edge](doc/talsi_rcu_placed.png)

The picture is the placed design of the first placement (width 24, record
`runs/2026-12-21-first-placement.rst`): grey SRAMs, orange multiplier cells in
their region, dark blue scan flops, yellow M9 supply straps.

## Status

The design is **not signed off**. No whole `signoff run` has been made yet: the
design has not been taken through the clock tree, routing and GDS. Setup timing
at SS misses the 850 MHz target after placement, and the RTL is being
restructured on the paths that the placement showed.

| target (Talsi-RCU block implementation specification) | measured | run | commit |
|---|---|---|---|
| function bit exact against the reference model | 12 of 12 bench runs pass (signoff `bench` 16 of 16 items) | bench on RTL, width 20 | e7feefb |
| latency at most 40 cycles, 80 with a recheck | 38 and 72 (`bench_max_latency_cycles`, `bench_max_recheck_latency_cycles`) | bench on RTL, width 20 | e7feefb |
| about 48,000 cells (locked limit 96,000) | 61,880 at width 20 (60,178 at 16, 65,821 at 28) | `runs/2026-12-21-slice-width.rst` | d9553ec |
| 850 MHz at SS, 0.63 V, 100 C (setup) | WNS -224.3 ps, TNS -66.75 ns after placement, width 24 | `runs/2026-12-21-first-placement.rst` | 5d317a8 |
| hold at SS and FF | +3.2 ps at SS after placement (ideal clocks); FF not run | same | 5d317a8 |
| service clock 200 MHz | met after placement (minimum period 3.54 ns) | same | 5d317a8 |
| port budgets, uncertainty, derates, both modes | early sign-off run: sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | early run on the placed database | 5d317a8 |
| eight balanced scan chains | 4,595 flops in chains of 574 and 575 | floorplan and scan check | 5d317a8 |
| 46% starting utilization, outline 2:1 | 46.3%, die 265.04 x 132.52 um | same | 5d317a8 |
| SLVT on at most 32% of instances | 1.7% to 2.9% after placement | flow report | 5d317a8 |
| no global-routing overflow over the multiplier | no overflow anywhere (trial global route, no clock tree) | first placement | 5d317a8 |
| static IR drop within 3% per rail | not run | | |
| signals on M1 to M7, power on M8 and M9 | set in the flow; not routed yet | | |

The figures at width 24 predate the change to `SLICE_BITS` = 20.

Open items stand in `signoff/pending` with their figures.

## Using it

You need the tools installed on the build machine: the `signoff` command,
OpenROAD-flow-scripts (`$FLOW_HOME`, with OpenROAD and Yosys with `read_slang`),
Verilator, Icarus Verilog, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, bench, mutants, flow through placement, floorplan and scan check, early sign-off run |
| `make model` | the reference model's own checks |
| `make cases` | regenerates the table image and the bench's case files from the model |
| `make bench` | `signoff run signoff/talsi_rcu.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan with scan replacement, placement with chain stitching |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | redraws the layout picture |

`build/` holds every result and can be a link to a cache folder.

## Documents

- `doc/plan.rst`: the block specification as a user guide, with the floorplan and clocking.
- `doc/interface.rst`: ports, handshakes, registers, resets and colliding requests.
- `doc/design_review.rst`: faults found in the plan and the test or run that covers each.
- `runs/`: the runs table and a record of each run that decided something.
