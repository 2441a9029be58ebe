# Kanawha-LDC

Kanawha-LDC is the local-dimming backlight solver of a Mini-LED TV SoC. It
takes per-zone luminance statistics of a 96 x 54 zone panel, runs eight Jacobi
iterations of a 15 x 15 light-spread model on twelve multiply-accumulate lanes,
and sends the LED drive codes and the predicted luminance out on two streams.
It is one flat block, `kanawha_ldc`, in ASAP7 on a seven-metal stack (M1 to M7)
at 891 MHz, with about 50,000 cells and 13 SRAM macros.

![Routed layout of run route_05, cells coloured by unit](runs/route_05.png)

The block is **not signed off**, by one check. `make signoff` in a clean clone
of main at commit 90add6f (run signoff_04, layout route_05) ends in SIGNOFF
OPEN: 28 checks pass, among them setup and hold at every corner in both modes,
clock-pin slew, slew, IR drop, DRC and LVS. The one check that misses is the
mutant bar: the benches catch 25 of 30 mutants where 26 are needed, and the
five survivors change nothing that a port can show (`doc/verification.rst`).
It stands in `signoff/pending`. The project's own checks all pass.

## Targets and results

Every figure below comes from run signoff_04 (`runs/signoff_04.rst`), which
judged the route_05 layout at commit 90add6f, unless the row names another
run.

| Target | Limit | Result | Run | State |
| --- | --- | --- | --- | --- |
| Solve time, last statistic to last drive code | 891,000 cycles | 777,660 cycles | signoff_04 (bench `test=workload`) | closed |
| Synthesized cells | about 50,000 (at most 150,000) | 51,585 (48,213 logic) at 12 lanes | signoff_04 | closed |
| Outline of the RTL freeze | 59,129 to 59,130 um2 | 59,129.9 um2 (307.584 x 192.240 um) | signoff_04 (`goals`) | closed |
| Utilization of the L at the floorplan | 52% | 52.2% | signoff_04 (own floorplan check) | closed |
| Setup, func, SS / TT / FF (extracted, 5% OCV) | 0 ps | +36.7 / +188.0 / +267.2 ps | signoff_04 | closed |
| Setup, shift, SS | 0 ps | +549.1 ps | signoff_04 | closed |
| Hold, worst corner | 0 ps | +9.9 ps at FF | signoff_04, runs/eco_03.rst | closed |
| Clock-pin slew at TT | 60 ps | 21.5 ps | signoff_04, runs/clock_leaf_01.rst | closed |
| Port registers, spread from the mean | 5% of the period (56.1 ps) | 38.6 ps | signoff_04, runs/port_skew_01.rst | closed |
| Slew | Liberty's 320 ps | 295.9 ps worst | signoff_04, runs/eco_03.rst | closed |
| Capacitance | Liberty's limits | met | signoff_04 | closed |
| Buffer at every port | all | all 263 data, reset and scan ports | signoff_04, runs/port_buffers_01.rst | closed |
| Scan chains | at most 500 flip-flops, one clock each | 16 chains, 315 to 468; shift simulation 16 of 16 | signoff_04 (own checks) | closed |
| Hold buffers at the clock-tree stage | | 2,636 (5,725 in route_03) | runs/scan_hold_01.rst, route_05 | |
| Strap occupancy M6 / M7 | 15% / 25% | 12.27% / 4.13% | signoff_04 (own checks), runs/route_05.rst | closed |
| SLVT share of cells | 32% | 5.67% | signoff_04 (own checks) | closed |
| Static IR drop | 3% | 1.89% VDD, 1.80% VSS | signoff_04, runs/ir_01.rst | closed |
| Layers of the GDS | none on M8, M9, V7, V8 | none | signoff_04 (own checks), runs/route_05.rst | closed |
| Router violations | 0 | 0 | signoff_04 | closed |
| DRC | no class beyond a stock block's | 3 of 3 | signoff_04 | closed |
| LVS | clean | 7 of 7 | signoff_04 | closed |
| Gate-level simulation | every run, four starts, both netlists | 24 of 24 | signoff_04 | closed |
| Clock-domain crossings | | 10 of 10 | signoff_04 | closed |
| Power on the workload | | 97.6 mW (estimate, typical macro views) | signoff_04 | |
| Line and branch coverage | 90% | 100% (one exclusion) | signoff_04 | closed |
| Mutants caught, all / control | 85% / 70% | 83.3% / 95% | signoff_04, runs/mutants_03.rst | open |
| Four-state reset simulation | no unknown control output | none | signoff_04 (own checks) | closed |

The macros are abstract views with typical-only Liberty, so their timing,
power and IR figures are estimates.

## Release 1.0

Release 1.0 is the commit that brings this section to this text. Its RTL,
constraints, flow and sign-off configuration are those of commit 90add6f, and
the commits after it add only records and documents, so its layout is
route_05. The release run, `make signoff` and `make handoff` from a clean
checkout of the release commit and then `signoff run --release` on the same
configuration, is recorded in `runs/release_1.0.rst`, which names the commit.
What is signed off: nothing, since the verdict is SIGNOFF OPEN and not SIGNOFF
PASS. What passes: function, equivalence, crossings, setup and hold in both
modes at every corner, clocks, slew, placement, routing, DRC, LVS, the power
grid and IR drop, power, and every own check. What is open: the mutant bar, 25
of 30 caught against 26 (`signoff/pending`). The release bars of `--release`
admit no open item, so that run fails on it.

The release commit is 5d2ea05. Its release run (`runs/release_1.0.rst`)
rebuilt route_05 from a clean clone, with every main figure of signoff_04
again: `make signoff` ended in SIGNOFF OPEN with 29 checks passed (the
`record` check among them) and the mutant bar open, `make handoff` built and
read back every view, and `signoff run --release` ended in SIGNOFF FAIL on the
mutant bar alone.

The post-route stage repairs twice: once before a full reroute, and once on
the extracted wires of that reroute, whose changed nets it routes again in the
same session (`runs/eco_03.rst`). The ECO stage (`make eco`) then opens the
routed database, and passes it on unchanged when nothing is left to repair.
An ECO routed in a new session does not finish in this OpenROAD, because the
detailed router reading back a database it routed clean finds markers of its
own and a pin without access (`runs/eco_02.rst`); the stage then keeps the
post-route layout.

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
