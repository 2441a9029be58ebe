# Kanawha-LDC

Kanawha-LDC is the local-dimming backlight solver of a Mini-LED TV SoC. It
takes per-zone luminance statistics of a 96 x 54 zone panel, runs eight Jacobi
iterations of a 15 x 15 light-spread model on twelve multiply-accumulate lanes,
and sends the LED drive codes and the predicted luminance out on two streams.
It is one flat block, `kanawha_ldc`, in ASAP7 on a seven-metal stack (M1 to M7)
at 891 MHz, with about 50,000 cells and 13 SRAM macros.

![Routed layout of run route_04, cells coloured by unit](runs/route_04.png)

The block is **not signed off**. `make signoff` in a clean clone of main, last
at commit 47e32b7 (run signoff_03, layout route_04), ends in SIGNOFF OPEN: 25 checks
pass, and the four that miss stand in `signoff/pending` with their figures. Hold
misses by 2.3 ps on two memory inputs at FF, one clock pin has a 66.6 ps edge
at TT, four pins exceed the 320 ps slew limit, and the mutant check catches 25
of 30 where 26 are needed. The project's own checks all pass.

## Targets and results

Every figure below comes from run signoff_03 (`runs/signoff_03.rst`), which
judged the route_04 layout at commit 47e32b7, unless the row names another
run.

| Target | Limit | Result | Run | State |
| --- | --- | --- | --- | --- |
| Solve time, last statistic to last drive code | 891,000 cycles | 777,660 cycles | signoff_03 (bench `test=workload`) | closed |
| Synthesized cells | about 50,000 (at most 150,000) | 51,585 (48,213 logic) at 12 lanes | signoff_03 | closed |
| Outline of the RTL freeze | 59,129 to 59,130 um2 | 59,129.9 um2 (307.584 x 192.240 um) | signoff_03 (`goals`) | closed |
| Utilization of the L at the floorplan | 52% | 52.2% | signoff_03 (own floorplan check) | closed |
| Setup, func, SS / TT / FF (extracted, 5% OCV) | 0 ps | +18.8 / +220.0 / +292.1 ps | signoff_03 | closed |
| Setup, shift, SS | 0 ps | +566.8 ps | signoff_03 | closed |
| Hold, worst corner | 0 ps | -2.3 ps at FF, 2 endpoints | signoff_03 | open |
| Clock-pin slew at TT | 60 ps | 66.6 ps on one pin | signoff_03 | open |
| Port registers, spread from the mean | 5% of the period (56.1 ps) | 35.7 ps | signoff_03, runs/port_skew_01.rst | closed |
| Slew | Liberty's 320 ps | 4 pins, worst 359.6 ps | signoff_03, runs/slew_01.rst | open |
| Capacitance | Liberty's limits | met | signoff_03 | closed |
| Buffer at every port | all | all 263 data, reset and scan ports | signoff_03, runs/port_buffers_01.rst | closed |
| Scan chains | at most 500 flip-flops, one clock each | 16 chains, 315 to 468; shift simulation 16 of 16 | signoff_03 (own checks) | closed |
| Hold buffers at the clock-tree stage | | 2,618 (5,725 in route_03) | runs/scan_hold_01.rst, route_04 | |
| Strap occupancy M6 / M7 | 15% / 25% | 12.27% / 4.13% | route_04, runs/handoff_01.rst | closed |
| SLVT share of cells | 32% | 5.65% | signoff_03 (own checks) | closed |
| Static IR drop | 3% | 1.89% VDD, 1.81% VSS | signoff_03, runs/ir_01.rst | closed |
| Layers of the GDS | none on M8, M9, V7, V8 | none | signoff_03 (own checks), runs/handoff_01.rst | closed |
| Router violations | 0 | 0 | signoff_03 | closed |
| DRC | no class beyond a stock block's | 3 of 3 | signoff_03 | closed |
| LVS | clean | 7 of 7 | signoff_03 | closed |
| Gate-level simulation | every run, four starts, both netlists | 24 of 24 | signoff_03 | closed |
| Clock-domain crossings | | 10 of 10 | signoff_03 | closed |
| Power on the workload | | 97.5 mW (estimate, typical macro views) | signoff_03 | |
| Line and branch coverage | 90% | 100% (one exclusion) | signoff_03 | closed |
| Mutants caught, all / control | 85% / 70% | 83.3% / 95% | signoff_03, runs/mutants_03.rst | open |
| Four-state reset simulation | no unknown control output | none | signoff_03 (own checks) | closed |

The macros are abstract views with typical-only Liberty, so their timing,
power and IR figures are estimates.

## Release 1.0

Release 1.0 is the commit that adds this section. Its RTL, constraints, flow
and sign-off configuration are those of commit 47e32b7, and the later commits
of the release add only records and documents. The hand-off views are the ones
that `make handoff` builds from the route_04 layout (`runs/handoff_01.rst`). It rests on the `make signoff` run signoff_03 above.
What is signed off: nothing, since the verdict is not SIGNOFF PASS. What
passes: function, equivalence, crossings, setup in both modes at every corner,
placement, routing, DRC, LVS, the power grid and IR drop, power, and every own
check. What is open: the four rows of `signoff/pending` (hold at FF by 2.3 ps,
one clock-pin slew, four slews, the mutant bar).

The ECO stage (`make eco`) repairs the extracted layout and routes only the
changed nets. In this OpenROAD that route can't finish, because the detailed
router reading back a database it routed clean finds markers of its own and a
pin without access (`runs/eco_02.rst`). The stage then keeps the post-route
layout, and the full reroute of the flow stays in the post-route stage.

## RTL freeze

The RTL was frozen at commit 65584dc. The freeze fixes the outline:

| Item | Value |
| --- | --- |
| Bounding box | 307.584 x 192.240 um (1.600:1) |
| Notch, northeast corner | 122.688 x 86.400 um (39.9% of the width, 44.9% of the height) |
| Core L | 46,836 um2 |
| Starting utilization of the L | 52.1% at the freeze, 52.2% now |

After the freeze every RTL change needs a reason from a report, a review or a
failing test, stated in its commit. One has landed: commit 7459482 put a skid
register in the output buffers, because the sinks' ready reached 1,064 store
registers and their clock spread failed the port-register check (review case
R19, `runs/port_skew_01.rst`).

## Using the repository

You need the tools installed on this machine: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest, and the ASAP7 platform of the
OpenROAD flow scripts in `$FLOW_HOME`.

| Command | What it does |
| --- | --- |
| `make test` | The CI test: model tests, bench, coverage and mutants through `signoff`, the flow through global placement with its checks, the early sign-off run and the bad-input tests of the own checks |
| `make bench` | `signoff` lock, design and bench checks on the RTL |
| `make function` | Bench, coverage and mutants |
| `make place` | Synthesis, floorplan, power grid and timing-driven placement |
| `make final` | The layout to GDS: clock trees, routing, post-route repair, ECO stage, fill |
| `make signoff` | `make final`, the scan shift simulation, the whole `signoff` run and the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | The views for chip integration, built from the final layout and read back |
| `make layout-picture` | The layout picture with cells coloured by unit |
| `make mutant-proofs` | The formal proofs of the surviving mutants (about an hour) |

The `signoff` command is the project's sign-off tool, and only its verdict
SIGNOFF PASS signs the block off. The project's own scripts measure only what
it does not (`doc/signoff.rst`).

CI runs `.ci/run`, which calls `make test`.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/verification.rst`: the reference model, the bench and its runs
- `doc/design_review.rst`: review cases and the runs that cover them
- `doc/signoff.rst`: the sign-off run, the open items and the own checks
- `doc/integration.rst`: pins, clocks, constraints, resets, scan, power grid and hand-off views for chip integration
- `runs/`: the run table and a record of each run that decided something
