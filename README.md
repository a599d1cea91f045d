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

The picture is the placed design of commit 0645b94 (record
`runs/2026-12-21-width-20-placement.rst`): grey SRAMs, orange multiplier cells
in their region, dark blue scan flops, yellow M9 supply straps, pins in green.

## Status

The design is **not signed off**. No whole `signoff run` has been made: the
design has been taken through placement only, not through the clock tree,
routing and GDS. The RTL is not frozen yet.

| target (Talsi-RCU block implementation specification) | measured | run | commit |
|---|---|---|---|
| function bit exact against the reference model | 12 of 12 bench runs pass (signoff `bench` 16 of 16 items) | CI run | 0645b94 |
| function on the synthesized netlist | 12 of 12 runs pass from three random starts and from all ones | `runs/2026-12-21-gate-level.rst` | 0645b94 |
| latency at most 40 cycles, 80 with a recheck | 39 and 73 | bench on RTL, `SLICE_BITS` 20 | 0645b94 |
| mutants caught (limits 85% and 70%) | 26 of 30 and 19 of 20 | CI run | 0645b94 |
| about 48,000 cells (an estimate; locked limit 96,000) | 73,547 synthesized | CI run | 0645b94 |
| 850 MHz at SS, 0.63 V, 100 C | setup WNS -44.3 ps, TNS -3.17 ns after placement (ideal clocks) | `runs/2026-12-21-width-20-placement.rst` | 0645b94 |
| hold at SS and FF | -0.3 ps at FF after placement, before any hold repair | same | 0645b94 |
| service clock 200 MHz | met after placement (minimum period 3.39 ns) | same | 0645b94 |
| port budgets, uncertainty, derates, both modes | early sign-off run: sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | CI run | 0645b94 |
| eight balanced scan chains | 5,104 flops in eight chains of 638; all eight flush (`make scan-flush`, 8 passed) | floorplan and scan check, scan flush | 0645b94 |
| outline 2:1 from 46% starting utilization | 46.3%, die 269.12 x 134.56 um (not frozen) | same | 0645b94 |
| SLVT on at most 32% of instances | 2 of 72,367 placed cells | `runs/2026-12-21-width-20-placement.rst` | 0645b94 |
| no global-routing overflow over the multiplier | no overflow anywhere (trial global route, no clock tree) | same | 0645b94 |
| static IR drop within 3% per rail | not run | | |
| signals on M1 to M7, power on M8 and M9 | set in the flow and checked on pins; not routed yet | | |
| RTL coverage 90% of lines and branches | not run | | |

What is closed: the function on RTL against the model in all twelve bench
runs, the latency bounds, the mutant bars, the floorplan and scan structure,
and the constraints' early checks. What is open: setup timing (135 endpoints
from the table's read register, up to 44 ps short), everything after
placement, the cell count (the BCD converter and the rounding unit hold
40,000 cells), The project's own checks for the SLVT share (`make slvt-share`), the
overflow over the multiplier (`make multiplier-overflow`), the scan flush
through all eight chains (`make scan-flush`) and the four-state reset
simulation (`make reset-x`) pass on the placed design and the RTL, and wait
for the routed design. A claim of the rounding unit also stays open: for products left
off a boundary after the recheck, correct rounding rests on a search that
covers the table's truncation error but not the datapath's full error bound
(see `doc/design_review.rst`, R6). Open items stand in `signoff/pending`
with their figures.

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
| `make slvt-share`, `make multiplier-overflow` | the project's own checks of the SLVT share and of global-routing overflow over the multiplier |
| `make scan-flush` | shifts a stream through every scan chain of the placed netlist in Icarus |
| `make reset-x` | four-state reset simulation in Icarus: no control output unknown after reset |
| `make picture` | redraws the layout picture |

`make ci` took 49 minutes on a clean clone with 15 cores, most of it in
synthesis and placement. `build/` holds every result and can be a link to a
cache folder. A flow stage runs again only when the content of its inputs
changes, so a fresh checkout keeps the results in an existing `build/`.

## Documents

- `doc/plan.rst`: the block specification as a user guide, with the floorplan and clocking.
- `doc/interface.rst`: ports, handshakes, registers, resets and colliding requests.
- `doc/design_review.rst`: faults found in the plan and the test or run that covers each.
- `runs/`: the runs table and a record of each run that decided something.
