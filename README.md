# Kanawha-LDC

Kanawha-LDC is the local-dimming backlight solver of a Mini-LED TV SoC. It
takes per-zone luminance statistics of a 96 x 54 zone panel, runs eight Jacobi
iterations of a 15 x 15 light-spread model on twelve multiply-accumulate lanes,
and sends the LED drive codes and the predicted luminance out on two streams.
It is one flat block, `kanawha_ldc`, in ASAP7 on a seven-metal stack (M1 to M7)
at 891 MHz, with about 50,000 cells and 13 SRAM macros.

![Placed layout](runs/place_01.png)

The block is **not signed off**. The design is placed; clock trees, routing,
the GDS and the full sign-off run are still to come.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Solve time, last statistic to last drive code | 891,000 cycles | 777,660 cycles | bench `test=workload`, commit 4147c8e |
| Synthesized cells | about 50,000 (at most 150,000) | 54,153 (50,599 logic) at 12 lanes | runs/synth-lanes.rst |
| Utilization of the L at the floorplan | 52% | 52.3% | runs/place_01.rst, run place_01e |
| clk_core setup at SS after placement | within 5% of the period (-56 ps) | +54 ps | runs/place_01.rst, run place_01c |
| Strap occupancy M6 / M7 | 15% / 25% | 7.0% / 3.9% | runs/place_01.rst |
| SLVT share of cells | 32% | 5.3% after placement | runs/place_01.rst |
| Mutants caught | 85% / 70% | 83% / passed | `make function` (open) |
| Setup and hold at SS and FF, routed | 0 ps | not run yet | |
| Static IR drop | 3% | not run yet | |
| DRC, LVS, GDS layer census | clean, no M8/M9/V7/V8 | not run yet | |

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
- `runs/`: the run table and a record of each run that decided something
