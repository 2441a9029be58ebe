# Kanawha-LDC

Kanawha-LDC is the local-dimming backlight solver of a Mini-LED TV SoC. It
takes per-zone luminance statistics of a 96 x 54 zone panel, runs eight Jacobi
iterations of a 15 x 15 light-spread model on twelve multiply-accumulate lanes,
and sends the LED drive codes and the predicted luminance out on two streams.
It is one flat block, `kanawha_ldc`, in ASAP7 on a seven-metal stack (M1 to M7)
at 891 MHz, with about 50,000 cells and 13 SRAM macros.

![Routed layout](runs/route_01.png)

The block is **not signed off**. The first layout is routed on M2 to M7 with
no router violation and has a GDS with no shape above M7 (run route_01), but
it still misses hold on three scan inputs and the clock-pin slew on one leaf,
and the full sign-off run has not yet passed. `signoff/pending` lists every
known miss.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Solve time, last statistic to last drive code | 891,000 cycles | 777,660 cycles | bench `test=workload`, commit 65584dc |
| Synthesized cells | about 50,000 (at most 150,000) | 51,187 (47,873 logic) at 12 lanes | CI flow, commit 174b0ec |
| Utilization of the L at the floorplan | 52% | 52.1% | CI flow, commit 174b0ec |
| clk_core setup at SS after placement, with scan | within 5% of the period (-56 ps) | +57 ps | runs/place_02.rst |
| Setup at SS, routed and extracted | 0 ps | +13.8 ps | runs/route_01.rst |
| Hold at SS and FF, routed and extracted | 0 ps | -34.2 ps (SS), -16.9 ps (FF), three scan inputs | runs/route_01.rst |
| Clock-pin slew at TT | 60 ps | 65.0 ps on one leaf | runs/route_01.rst |
| Scan chains | at most 500 flip-flops, one clock each | 16 chains, 315 to 468 | runs/place_02.rst |
| Strap occupancy M6 / M7 | 15% / 25% | 7.0% / 3.9% | runs/place_01.rst |
| SLVT share of cells | 32% | 9.9% after placement | CI `test-vt-mix`, commit 174b0ec |
| Layers of the GDS | none on M8, M9, V7, V8 | none | runs/route_01.rst |
| Router violations | 0 | 0 | runs/route_01.rst |
| Line and branch coverage | 90% | 100% (one exclusion) | `make function`, commit 65584dc |
| Mutants caught | 85% / 70% | 83% / 95% | `make function` (open) |
| Static IR drop | 3% | not run yet | |
| DRC and LVS of the GDS | clean | not run yet | |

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
