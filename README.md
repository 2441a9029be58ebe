# Kanawha-LDC

Kanawha-LDC is the local-dimming backlight solver of a Mini-LED TV SoC. It
takes per-zone luminance statistics of a 96 x 54 zone panel, runs eight Jacobi
iterations of a 15 x 15 light-spread model on twelve multiply-accumulate lanes,
and sends the LED drive codes and the predicted luminance out on two streams.
It is one flat block, `kanawha_ldc`, in ASAP7 on a seven-metal stack (M1 to M7)
at 891 MHz, with about 50,000 cells and 13 SRAM macros.

![Routed layout](runs/route_03.png)

The block is **not signed off**. The latest layout (run route_03) passes 24
checks of the sign-off command, among them setup and hold in both modes at SS,
TT and FF, gate-level simulation, DRC and LVS (runs/signoff_02.rst). It still
misses the port-register clock spread by 0.8 ps, the slew limit on eight pins,
input buffers on 29 ports and the 3% VSS drop, and the mutant bar.
`signoff/pending` lists each miss with its figure.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Solve time, last statistic to last drive code | 891,000 cycles | 777,660 cycles | runs/signoff_02.rst (bench `test=workload`) |
| Synthesized cells | about 50,000 (at most 150,000) | 51,623 (48,286 logic) at 12 lanes | runs/signoff_02.rst |
| Utilization of the L at the floorplan | 52% | 52.1% | CI flow, commit 174b0ec |
| clk_core setup at SS after placement, with scan | within 5% of the period (-56 ps) | +57 ps | runs/place_02.rst |
| Setup, func, SS / TT / FF (extracted) | 0 ps | +17.9 / +177.8 / +253.0 ps | runs/signoff_02.rst |
| Setup and hold in shift | 0 ps | met | runs/signoff_02.rst |
| Hold, worst corner | 0 ps | +6.5 ps | runs/signoff_02.rst |
| Clock-pin slew at TT | 60 ps | 29.6 ps | runs/signoff_02.rst |
| Port registers, spread from the mean | 5% of the period (56.1 ps) | 56.9 ps, 30 registers over | runs/signoff_02.rst (open) |
| Slew | Liberty's 320 ps | 8 pins at 337 ps | runs/signoff_02.rst (open) |
| Buffer at every input port | all | 29 ports without | runs/signoff_02.rst (open) |
| Scan chains | at most 500 flip-flops, one clock each | 16 chains, 315 to 469; shift simulation 16 of 16 | runs/place_02.rst, runs/route_03.rst |
| Strap occupancy M6 / M7 | 15% / 25% | 7.0% / 3.9% | runs/place_01.rst |
| SLVT share of cells | 32% | 5.52% in the routed layout | runs/signoff_01.rst |
| Static IR drop | 3% | 3.76% on VSS, VDD within | runs/signoff_02.rst (open) |
| Layers of the GDS | none on M8, M9, V7, V8 | none | runs/route_03.rst |
| Router violations | 0 | 0 | runs/signoff_02.rst |
| DRC | no class beyond a stock block's | 3 of 3 on 124 of 620 windows | runs/signoff_02.rst |
| LVS | clean | 7 of 7 | runs/signoff_02.rst |
| Gate-level simulation | every run, four starts, both netlists | 24 of 24 | runs/signoff_02.rst |
| Power on the workload | | 97.9 mW (estimate, typical macro views) | runs/signoff_02.rst |
| Line and branch coverage | 90% | 100% (one exclusion) | `make function` |
| Mutants caught | 85% / 70% | 83% / 95% | `make function` (open) |

## RTL freeze

The RTL is frozen at commit 65584dc. The freeze fixes the outline:

| Item | Value |
| --- | --- |
| Bounding box | 307.584 x 192.240 um (1.600:1) |
| Notch, northeast corner | 122.688 x 86.400 um (39.9% of the width, 44.9% of the height) |
| Core L | 46,836 um2 |
| Starting utilization of the L | 52.1% (cells and macros at synthesis) |

After the freeze every RTL change needs a reason from a report, a review or a
failing test, stated in its commit.

## Using the repository

You need the tools installed on this machine: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest, and the ASAP7 platform of the
OpenROAD flow scripts in `$FLOW_HOME`.

| Command | What it does |
| --- | --- |
| `make test` | The CI test: model tests, bench and mutants through `signoff`, the flow through global placement with its checks, and the early sign-off run |
| `make bench` | `signoff` lock, design and bench checks on the RTL |
| `make place` | Synthesis, floorplan, power grid and timing-driven placement |

CI runs `.ci/run`, which calls `make test`.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/verification.rst`: the reference model, the bench and its runs
- `doc/design_review.rst`: review cases and the runs that cover them
- `doc/signoff.rst`: the sign-off run, the open items and the own checks
- `doc/integration.rst`: pins, clocks, constraints, resets, scan, power grid and hand-off views for chip integration
- `runs/`: the run table and a record of each run that decided something
