# Kanawha-LDC

Kanawha-LDC is the local-dimming backlight solver of a Mini-LED TV SoC. It
takes per-zone luminance statistics of a 96 x 54 zone panel, runs eight Jacobi
iterations of a 15 x 15 light-spread model on twelve multiply-accumulate lanes,
and sends the LED drive codes and the predicted luminance out on two streams.
It is one flat block, `kanawha_ldc`, in ASAP7 on a seven-metal stack (M1 to M7)
at 891 MHz, with about 50,000 cells and 13 SRAM macros.

![Routed layout](runs/route_01.png)

The block is **not signed off**. The first full sign-off run, on a layout
built from a clean checkout, passed 20 checks and failed gate-level
simulation, setup at SS by 19 ps, clock-pin slew, slews and port buffers, the
VSS drop, DRC and LVS (runs/signoff_01.rst). DRC, LVS and the shift-mode timing
pass after the fixes that followed; `signoff/pending` lists every miss that is still
open, with its figure.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Solve time, last statistic to last drive code | 891,000 cycles | 777,660 cycles | runs/signoff_01.rst (bench `test=workload`) |
| Synthesized cells | about 50,000 (at most 150,000) | 51,623 (48,286 logic) at 12 lanes | runs/signoff_01.rst |
| Utilization of the L at the floorplan | 52% | 52.1% | CI flow, commit 174b0ec |
| clk_core setup at SS after placement, with scan | within 5% of the period (-56 ps) | +57 ps | runs/place_02.rst |
| Setup at SS, TT, FF (func, extracted) | 0 ps | -19.0, +140.0, +225.9 ps | runs/signoff_01.rst (open) |
| Setup in shift | 0 ps | met after commit 692a54d | runs/signoff_01.rst |
| Hold, worst corner | 0 ps | +0.8 ps (FF) | runs/signoff_01.rst |
| Clock-pin slew at TT | 60 ps | 64.5 ps on three pins | runs/signoff_01.rst (open) |
| Port register skew | 5% of the period or 30 ps | 55.3 ps spread, within 5% | runs/signoff_01.rst |
| Scan chains | at most 500 flip-flops, one clock each | 16 chains, 315 to 469; shift simulation 16 of 16 | runs/place_02.rst, runs/signoff_01.rst |
| Strap occupancy M6 / M7 | 15% / 25% | 7.0% / 3.9% | runs/place_01.rst |
| SLVT share of cells | 32% | 5.52% in the routed layout | runs/signoff_01.rst |
| Static IR drop | 3% | 3.76% on VSS, VDD within | runs/signoff_01.rst (open) |
| Layers of the GDS | none on M8, M9, V7, V8 | none | runs/signoff_01.rst |
| Router violations | 0 | 0 | runs/signoff_01.rst |
| LVS | clean | 7 of 7 after commit 90e0381 | runs/signoff_01.rst |
| DRC | no class beyond a stock block's | 3 of 3 on 124 of 620 windows, after commit 90e0381 | runs/signoff_01.rst |
| Power on the workload | | 97.8 mW (estimate, typical macro views) | runs/signoff_01.rst |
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
- `runs/`: the run table and a record of each run that decided something
