# Kanawha-LDC

Kanawha-LDC is the local-dimming backlight solver of a Mini-LED TV SoC. It
takes per-zone luminance statistics of a 96 x 54 zone panel, runs eight Jacobi
iterations of a 15 x 15 light-spread model on twelve multiply-accumulate lanes,
and sends the LED drive codes and the predicted luminance out on two streams.
It is one flat block, `kanawha_ldc`, in ASAP7 on a seven-metal stack (M1 to M7)
at 990 MHz (891 MHz on the slower part), with about 50,000 cells and 13 SRAM
macros.

![Routed layout of the Release 2.1 run, cells coloured by unit](runs/release_2.1.png)

Release 2.1 is **signed off**. It mends three faults of Release 2.0 in one
new layout at 990 MHz (1.010 ns), which serves the 891 MHz part at 1.122 ns
from the same views: the clock-gate enables of the gated memories and the
output buffers' registers no longer take the asynchronous reset gate (review
case R21), the notch holds no rail, via or wire of the block (R22), and the
output buffers hold two groups' beats at 12, 16 and 24 lanes (R23). In a clean
clone of main at commit 4e63183, with an empty build folder, one `make
signoff SIGNOFF_FLAGS=--record` call (run signoff_10) ended in `SIGNOFF PASS
kanawha_ldc: 29 passed`, with +44.1 ps of setup at SS and `power_mw` 73.536,
and every own check passed, the new reset-reach and lane-spacing checks and
the 891 MHz part's bench and clock-gate runs among them. On the same build,
`signoff run --release` ended in `SIGNOFF PASS kanawha_ldc: 30 passed` (`record` 18 of 18), and `make handoff` built
and read back every view, with pins, pin order and outline equal to Release
1.2's and the abstract's obstructions ending at the notch edges.
`signoff/pending` is absent: nothing is open. See Release 2.1 below and
`runs/release_2.1.rst`. Release 2.0 (commit 06a3c8a) was the hand-off before
it; a sign-off run there now fails `lock` on the bench.

## Targets and results

Every figure below comes from the Release 2.1 run (sign-off run signoff_10
at commit 4e63183, `runs/release_2.1.rst`) unless the row names another run.

| Target | Limit | Result | Run | State |
| --- | --- | --- | --- | --- |
| Core clock | 1.010 ns (990 MHz) | met, with the 891 MHz part at 1.122 ns | signoff_10, release_2.1 | closed |
| Power on the workload's solve window at 990 MHz (estimate, typical macro views) | 92.0 mW | 73.536 mW | signoff_10 (`goals`) | closed |
| Solve time, last statistic to last drive code | 891,000 cycles | 777,659 cycles | signoff_10 (bench `test=workload`) | closed |
| Synthesized cells | about 50,000 (at most 150,000) | 52,106 (48,732 logic) at 12 lanes | signoff_10 | closed |
| Outline of the RTL freeze | 59,129 to 59,130 um2 | 59,129.9 um2 (307.584 x 192.240 um) | signoff_10 (`goals`) | closed |
| Pins, pin order and outline | Release 1.2's | 290 of 290 pins equal to Release 1.2's table | release_2.1 (`make handoff`) | closed |
| Notch (40% x 45% at the northeast corner) | no row, cell, pin, rail, via or wire of the block; obstructed M1 to M7 from its edges | none; 0 of 92,910 rail, strap and via boxes and 0 routed shapes of 57,199 nets inside; obstructed from its edges; the abstract's obstructions end at its edges | signoff_10 (floorplan check of the final layout), release_2.1 (`make handoff`) | closed |
| Utilization of the L at the floorplan | 52% | 52.3% | signoff_10 (own floorplan check) | closed |
| Setup, func, SS / TT / FF (extracted, 5% OCV) at 1.010 ns | 0 ps; the project's goal at SS 20 ps | +44.1 / +138.8 / +192.0 ps | signoff_10 | closed |
| Setup, shift, SS | 0 ps | +430.1 ps | signoff_10 | closed |
| Hold, func, SS / TT / FF | 0 ps | +22.3 / +18.5 / +6.7 ps | signoff_10 | closed |
| The 891 MHz part: bench and clock-gate check at 1.122 ns, RTL and final netlist | every run | 12 of 12 runs on each | signoff_10 (own checks, `make part-891`) | closed |
| The 891 MHz part: setup / hold of the final layout at 1.122 ns, SS and FF | 0 ps | setup +156.7 / +305.2 ps, hold +22.3 / +6.7 ps | release_2.1 (`make part-891-timing`) | closed |
| Clock-pin slew at TT | 60 ps | 21.4 ps | signoff_10 | closed |
| Port registers, spread from the mean | 5% of the period (50.5 ps) | 34.0 ps | signoff_10 | closed |
| Slew | Liberty's 320 ps | 302.0 ps worst | signoff_10 | closed |
| Capacitance | Liberty's limits | 13.9 fF worst (at most 23.0) | signoff_10 | closed |
| Buffer at every port | all | all | signoff_10 (`electrical`) | closed |
| Scan chains | at most 500 flip-flops, one clock each | 16 chains, 315 to 469 (7,107 flip-flops); shift simulation 16 of 16 | signoff_10 (scan shift simulation) | closed |
| Hold buffers at the clock-tree stage | | 2,754 (Release 2.0: 2,870) | signoff_10 | |
| Strap occupancy M6 / M7 | 15% / 25% | 12.27% / 4.13% | release_2.1 (`make handoff`) | closed |
| SLVT share of cells | 32% | 5.92% | signoff_10 (own checks) | closed |
| Static IR drop | 3% | 2.01% VDD, 1.60% VSS | signoff_10 | closed |
| Layers of the GDS | none on M8, M9, V7, V8 | none | signoff_10 (own checks) | closed |
| Router violations | 0 | 0 | signoff_10 | closed |
| DRC | no class beyond a stock block's | 3 of 3 | signoff_10 | closed |
| LVS | clean | 7 of 7 | signoff_10 | closed |
| Gate-level simulation | every run, four starts, both netlists | 24 of 24, with the memory-enable monitor | signoff_10 | closed |
| Memory enables (rules M1 to M5) | no breach in any run | none, in every run on the RTL and both netlists | signoff_10 (bench and gatesim) | closed |
| Clock gates (rules G1 to G4, G6) | no breach in any run | none: 12 of 12 runs on the RTL and on each netlist, 17 gates | signoff_10 (own checks) | closed |
| Clock gates in scan shift (rule G5) | every gate at every shift edge | 17 of 17 gates | signoff_10 (scan shift simulation) | closed |
| Asynchronous resets reach only the synchronizers and the four handshake outputs (R21) | no other endpoint | 33 endpoints from 17 start points, none other | signoff_10 (own checks, `make reset-reach`) | closed |
| Groups 225 cycles apart with ready sinks at 24 and 16 lanes (R23) | every group | every group; passes of 900 and 1,350 cycles on a 48 x 2 panel with no gap | signoff_10 (own checks, `make lanes-spacing`) | closed |
| Clock-domain crossings | | 10 of 10 | signoff_10 | closed |
| Line and branch coverage | 90% | 100% (one exclusion) | signoff_10 | closed |
| Mutants caught, all / control | 85% / 70% | 90% (27 of 30) / 90% (18 of 20) | signoff_10 | closed |
| Four-state reset simulation | no unknown control output | none | signoff_10 (own checks) | closed |
| Reset runs at 82 core periods around both parts' (`make reset-phase`) | | 400 of 410 pass; 10 fail where the bench counts an edge in the time step of a reset's fall, a weakness of the locked bench (`runs/reset_phase_01.rst`) | reset-phase at 4e63183 | listed miss |

The macros are abstract views with typical-only Liberty, so their timing,
power and IR figures are estimates.

## Release 2.1

Release 2.1 is a new layout of the design with three faults of Release 2.0
mended, each at its cause, and a check for each that fails on Release 2.0
and passes on Release 2.1 (`runs/release_2.1.rst`). Clocks, modes, register
map, outline and pins are Release 2.0's, and `ID` stays 0x4C444302: at 12
lanes no function that software can see changed.

- **R21, the asynchronous reset at a memory's clock gate.** The gate of each
  targets, gains and codes macro took `!reset_gate_n`, the synchronizer's
  asynchronously asserted output, in its enable, so a `rst_core_n` fall
  within the gate's setup and hold window at the edge that launches a table
  write could give the macro a late or short edge and write another word of
  a retained memory. The constraints time the reset port as if it fell on a
  clock edge, so neither STA nor a zero-delay run could show it. The enable
  is now the macro's enable, its enable at the last edge, or the synchronous
  `reset_n`, and it changes only on clk_core edges. The same trace showed
  the gated valid of both output buffers reaching 102 register D pins
  through the buffer's transfer; the transfer now takes the ungated valid,
  so `reset_gate_n` gates only the four handshake outputs, as the
  specification and the reset exception's reason say. `make reset-reach`
  (in `make test` and the own checks) traces the reset ports and each
  synchronizer's asynchronous stages through the synthesized netlist: it
  fails on Release 2.0's netlist at the twelve gates' ENA pins and the 102
  D pins, and passes now. The locked bench's macro probe waits for edge 5 of
  the power-up reset, since a gate runs from edge 3 of a core reset (rule
  G2); the copy is taken in.
- **R22, the notch.** The routing obstruction now covers the notch from its
  own edges on M1 to M7, where it had started 0.27 um inside, and the row
  under the notch's south edge ends at its west edge, so that every rail and
  strap ends outside the notch. The floorplan check requires the obstruction
  from the notch edges and fails on any rail, strap, via or routed shape of
  the block inside the notch; on Release 2.0's layout it fails with 118
  special-wire boxes and 185 routed shapes there. The hand-off's abstract
  cuts every layer's obstruction at the notch edges, and the hand-off stops
  if the layout's obstruction starts elsewhere. The panel timing controller
  gets the whole notch (`doc/integration.rst`, "Notch and keep-outs").
- **R23, the output buffers at 24 lanes.** The drive and prediction buffers
  and the sequencer's credits hold `max(16, LANES)` and `max(8, LANES / 2)`
  beats, two groups' beats, so a ready sink no longer stops the solver
  between groups at 24 lanes (257 and 254 cycles apart before, 225 now). At
  12 lanes this alone changes nothing: it synthesizes to Release 2.0's
  netlist byte for byte. `make lanes-spacing` builds the RTL at 24 and 16
  lanes beside the locked bench, which takes 12 lanes only.

The changed enable and buffer logic gave a new netlist (52,106 cells against
51,467). The flow, unchanged but for the floorplan, met the post-route
stage's 30 ps target at once (+44.7 ps, 0 markers), so the ECO stage had
nothing to repair, and the flow took 58 minutes against 93 in Release 2.0.
Power fell by 0.04 mW, setup at SS rose by 4.9 ps, and hold at FF fell by
3.4 ps to +6.7 ps.

No ECO patch or metal change is carried: the layout is new. ECO 1's scripts
and patches, retired when Release 1.3 folded ECO 1 into the source, run at
commit e7af6ea (Release 1.2).

What is open (no check of the release fails; the probe below is a listed
miss):

- `make reset-phase` fails 10 of 410 runs, a weakness of the locked bench
  (listed in `doc/verification.rst`). It is not in `make test`.
- The mutant draw follows the RTL. Control survivor 109 is new: the loader's
  bank compare stuck at 1 in `read_lost`, which no run can show, since a
  write and a read of one code set never meet; it is not proved equivalent.
  Survivor 108 is Release 2.0's 109 under a new number. Mutant 11 of
  Release 2.0 stuck the removed term and is gone.
- `make lanes-spacing` judges timing and beat counts only, on one panel and
  one iteration; `make reset-reach` reads the synthesized netlist, not the
  final one (`doc/verification.rst`, "Tolerances and limits").
- The post-route stage's rerouted signal wires that come closer to a clock
  wire than the clock rule (6 wires, 23 places) are counted, not moved.
- From earlier releases, unchanged: `make mutant-proof-28` stays undecided;
  the own power estimate's logic group reads 7.7 mW high; the whole
  memory-gating gain rests on the kit's abstract macro views; the
  approximations of memory rule M3; the APB bank does not read
  `apb_penable`; one clock leaf's copy sees a 76.6 ps edge
  (`runs/clock_leaf_01.rst`); the markers-alone rule of the post-route and
  ECO stages has run only on a test layout (run eco_carried_01).

## Release 2.0 (history)

Release 2.0 is buildable at commit 06a3c8a, where a sign-off run now fails
`lock` on the bench, since the locked bench's macro probe has moved on.
Its faults R21 to R23 are mended in Release 2.1 (`doc/integration.rst`,
"Errata").

The chip's next part runs the core clock from the pixel clock's PLL at 5/3 of
594 MHz, 990 MHz (1.010 ns), where the present part runs it at 3/2 (891 MHz,
1.122 ns). The pixel and APB clocks, scan shift, function, register map,
modes, outline, pins and every other target stayed as they were. Release 2.0
was a new implementation of Release 1.3's design, signed off at 1.010 ns, and
the 891 MHz part rested on runs of the same views at 1.122 ns.

What changed:

- The period has one source, `design.json`'s first clock. The SDCs bound
  the crossings and the resets by one variable each, synthesis reads the
  period from `design.json`, and `make check-period` (in `make test`) holds
  the SDCs and the locked limits to it. The RTL is unchanged, and synthesis
  gives Release 1.3's netlist byte for byte (the ABC script maps for delay).
- The baseline through Release 1.3's flow at 1.010 ns met setup after the
  tree (+6.0 ps) and global route (+0.6 ps) at SS, with select paths across
  the macro row and port paths nearest to failing (`runs/speed_01.rst`).
- Step 1, the only one taken (`runs/speed_02.rst`): the post-route stage
  repairs the first route and routes only the nets that changed, with the
  ECO stage's procedure. Release 1.3's stage routed every wire again and
  lost 67 ps at SS on its release build (140 ps on route_07): the new
  global route took detours on the long select nets that cross the gains
  banks, one of them from 8.1 to 24.3 fF. On Release 1.3's own route at
  1.010 ns the new stage went from -39.4 to +30.4 ps. No RTL, floorplan, Vt
  or tree step was needed, so none was taken.
- In the release run the post-route stage's route left 262 markers, most of
  them shorts of repair buffers' nets with memory read nets in the pin
  channels; the ECO stage, which repaired for its setup target, routed again
  and cleared them all. Since commit 8691503 a stage also routes again when
  the route before it left markers and there is nothing to repair; its test
  (run eco_carried_01) routed a clean layout with a report of two markers
  again and left 0 markers.
- `make part-891` runs the bench and the clock-gate check at 1.122 ns on the
  RTL and the final netlist (in the own checks of `make signoff`) and times
  the hand-off at 1.122 ns at SS and FF.
- `make reset-phase` runs the bench's reset runs at 82 core periods around
  both parts' (`runs/reset_phase_01.rst`). It fails at 10 periods, each where
  a reset falls in the bench's time step of the checked clock edge; the
  bench counts that edge and the design, like silicon, does not. No design
  fault was found, so there is no erratum and `ID` stays 0x4C444302.

Setup at SS by stage, in ps (each stage's own report):

| Stage | Release 1.3 at 1.122 ns | Release 2.0 at 1.010 ns |
| --- | --- | --- |
| Clock tree, before / after repair | +21.9 / +21.9 | -65.5 / +6.0 |
| Global route, before / after repair | -23.3 / +12.2 | -94.2 / +0.6 |
| Detailed route, before the post-route repair | +72.6 | -13.5 |
| Post-route stage | +5.3 after the full reroute, +5.2 after its repair | +26.8, routing only what the repair changed |
| ECO stage | +25.4 | +40.4 |
| Sign-off (extracted, SS) | +25.4 (signoff_08) | +39.2 (signoff_09) |

What held the period (`runs/release_2.0.rst`, paths within 100 ps at
SS on the final layout): a port path from the register that ends scan chain
6 to its pin, 340 um away (+39.2 ps); the multipliers of the window loader,
25 cells deep and nearly all SLVT (+41.0 ps); the table access's select of
the gains banks' read words, 431 um walked (+47.5 ps); the ingest's and the
lanes' multipliers (+52.8 and +55.2 ps). Logic depth and distance shared it;
the macros' timing and the tree did not bind. Power rose 2.6 mW with the
clock, to 73.576 mW, still 18.4 mW under the budget.

## Release 1.3 (history)

Release 1.3 is buildable at commit 03351f5, where a sign-off run now fails
`lock` on the period, since the locked limits hold 1.010 ns.

The chip's budget asks for at most 92.0 mW on the workload's solve window,
where Release 1.2 drew 97.56 mW (signoff_06). Release 1.3 is a new
implementation of the same function, register map, clocks, modes, outline
and pins.

What changed:

- ECO 1 is folded into the source, with its bench now locked. route_06 built
  the folded design through Release 1.2's flow, unchanged, as the baseline
  (`runs/power_01.rst`, with the breakdown by group, role and unit).
- A clock gate in front of each targets, gains and codes macro, open at each
  access, at the edge after it and in reset (rule G6 of the specification's
  "Power behaviour"). The kit's abstract Liberty charges each macro 1.345 pJ
  at every clock edge, 2.40 mW on a free-running clock, and twelve of the
  thirteen macros idle through most of the solve window
  (`runs/power_02.rst`). The tree step places each gate where the memory's
  own clock buffer stood. This was the one recovery step: it alone took the
  trial layout route_07 about 21 mW under the budget, so the other
  candidates of the breakdown were not taken (their figures on route_06 are
  in `runs/power_02.rst`).
- The ECO stage routes through a procedure of the flow library
  (`flow/common/eco_route.tcl`), carries a route with markers on to
  sign-off (`make test-eco-route-markers`), counts rerouted wires that come
  closer to a clock wire than the clock rule, and repairs setup to a 40 ps
  margin when the slack is under 30 ps at SS.
- New own checks: implicit nets in the RTL, G5 in the scan shift
  simulation, the hand-off LEF's pins against Release 1.2's, and an own
  power estimate at placement and after the clock tree.
- The project keeps its open items in `signoff/pending` alone, and has no
  `tb/pending`.

Power on the workload by group, in mW (sign-off's figures):

| Group | Release 1.2 (signoff_06) | route_06 (baseline) | Release 1.3 (signoff_08) |
| --- | --- | --- | --- |
| Total (`power_mw`) | 97.564 | 97.753 | 70.944 |
| Macro group (fixed 44.5 + Liberty) | 77.548 | 77.548 | 50.840 |
| Clock | 6.866 | 7.039 | 6.959 |
| Sequential | 8.180 | 8.172 | 8.155 |
| Combinational | 4.971 | 4.993 | 4.989 |
| Internal / switching / leakage | 44.852 / 6.430 / 1.781 | 45.030 / 6.446 / 1.777 | 18.303 / 6.363 / 1.778 |

The whole gain is in the macros' clock pins (33.05 to 6.34 mW of Liberty
power). It rests on the kit's abstract macro views, which charge every clock
edge the same; a memory compiler's view may charge an idle edge less, so the
gain on silicon may be smaller. Setup at SS spent 11.3 ps of Release 1.2's
margin (+36.7 to +25.4 ps).

What is open (none of it fails a check):

- Mutant 11 holds one memory gate open and survives in the sign-off run; only
  the own clock-gate check sees it (G6). The bar of 26 of 30 is met exactly.
- `make mutant-proof-28` stays undecided (30 minutes), so survivor 28 rests on
  the reasoning in `doc/verification.rst`.
- The own power estimate's logic group reads 7.7 mW above sign-off's; only
  its clock, flip-flop and macro groups are used to judge ideas.
- From earlier releases, unchanged: the approximations of memory rule M3
  (`doc/verification.rst`, "Power behaviour"); the APB bank does not read
  `apb_penable` (`doc/interface.rst`, "Ports"); one clock leaf's copy sees a
  76.6 ps edge (`runs/clock_leaf_01.rst`).

An earlier attempt at the release run (release_1.3a) needed three make
calls: a hand-off started beside the flow before its finish stage was done,
and a clash of make variables in `power.mk`, stopped the first two. Its
final database equals Release 1.3's byte for byte (`runs/release_1.3.rst`).

## Release 1.2 (history)

Release 1.2 mends review case R20. After a core reset, a statistics beat that
the ingest drops in the first clk_apb cycles after the release was counted in
`DROP_COUNT` but set neither `DROPPED` nor `irq`, because the APB bank masked
the count events until it saw the release and copied the changed count while
masked. The fix holds the bank's copies of both counts at zero while it sees
the core in reset, and `ID[7:0]` now gives the layout's revision: 0x01 for
route_05, 0x02 for ECO 1. `doc/integration.rst` lists the erratum of revision
0x01 and its workaround.

The change is ECO 1, made the way a signed-off block is changed. `rtl/`, the
bench, the flow and `signoff/kanawha_ldc.toml` are those of Release 1.1, so
`make final` still rebuilds route_05 to the last digit. The RTL and bench
changes are patches in `eco/patches/`, which `make eco1-sources` applies to a
copy. The bench's new case in `reset_sweep` fails on revision 1 and passes on
the patched copy (`doc/verification.rst`, "Revision 2"). `eco/eco1.tcl` edits
route_05's final database by name, places the new cells in the fill's room
with every start cell locked, routes the rewired nets in a new session, fills
again and writes the layout (`runs/eco1_01.rst`). `signoff/kanawha_ldc_eco1.toml`
judges it with the block's limits, the patched design and a `[frozen]` table.

| ECO 1 figure | Result |
| --- | --- |
| Cells added, removed, resized, moved | 33, 0, 0, 0 |
| Nets rerouted | 77 (goal: at most 1,000) |
| Kept as in route_05 | ports, pins, pin order, outline, placement, clock tree, every wire on V6 and M7 |
| Setup, func, SS / TT / FF | +36.7 / +188.1 / +265.9 ps (route_05: +36.7 / +188.0 / +267.2 ps) |
| Hold, func, SS / TT / FF | +32.6 / +20.9 / +9.9 ps (route_05: the same) |
| Setup, shift, SS | +548.9 ps (route_05: +549.1 ps) |
| Power on the workload | 97.5636 mW (route_05: 97.5632 mW, estimates) |
| Mutants, all / control | 26 of 30 / 19 of 20, the same survivors |
| Router violations, DRC, LVS | 0, 3 of 3, 7 of 7 |

An ECO routed in a new session had not finished before (`runs/eco_02.rst`).
The cause was the clock tree's non-default rules: read back from the
database, the ruled clock nets gave the detailed router 72 spacing markers at
their pins on the unchanged route_05 layout. ECO 1 routes with those rules
taken off and puts them, and the clock nets' first-route wires, back
afterwards (`runs/eco1_01.rst`).

What was signed off: the ECO 1 layout of commit e7af6ea, by signoff_06 and the
release run (`runs/release_1.2.rst`). On signoff_06's build, `signoff run
signoff/kanawha_ldc_eco1.toml --release` ended in SIGNOFF PASS with 31 checks
passed (`record` 18 of 18), and `make eco1-handoff` built the views and read
each back. Release 1.1's layout, route_05, passed again in signoff_06. The
clean clone built route_05 with `make final` at commit 1300adc, whose route_05
inputs are those of e7af6ea, before `make signoff` ran at e7af6ea, so the run
took two make calls. The commits after e7af6ea change the CI script, records
and documents only.

Release 1.2 stays buildable at its sign-off commit e7af6ea: there `make
final`, `make eco1-final` and `make eco1-handoff` rebuild its layout and views,
and `runs/release_1.2.rst` holds its sign-off evidence and the SHA-256 of its
views. A sign-off run at that commit now fails `lock`, because the locked
bench and limits have moved on: `signoff lock` in a clone of e7af6ea reads
LOCK FAIL on `signoff/kanawha_ldc.limits.toml` (the power budget) and
`tb/kanawha_ldc_tb.sv` (Release 1.2's bench, now locked with ECO 1's case).

## Release 1.1 (history)

Release 1.1 added checks of the power behaviour and signed the block off. The
specification states when each clock gate must stop and each memory may
be enabled (rules G1 to G5 and M1 to M5). The main bench judges the memory
rules in every run, through macro models that report each macro's pins, and
an own check judges the clock-gate rules, which the sign-off bench may not
observe (`doc/verification.rst`, "Power behaviour"). The RTL, constraints,
flow and mutant draw were those of Release 1.0, so the layout was route_05.

The sign-off run is signoff_05 (`runs/signoff_05.rst`): `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of main at commit d042637 ended in
SIGNOFF PASS, with 29 checks passed. The mutant bar went from 25 to 26 of 30:
the bench now catches mutant 14 (the weight table's memory enable stuck at 1).
Mutants 7 and 17 (the clock gate of lanes 8 to 11 left running) still survive
in the sign-off run, since only the own clock-gate check sees them, and 25 and
28 change nothing that a port can show (25 is proved equivalent).

The release run (`runs/release_1.1.rst`) went on from the same build:
`signoff run --release` ended in SIGNOFF PASS with 30 checks passed (the
`record` check among them), and `make handoff` built and read back every view.
What was signed off: the route_05 layout of commit d042637, by signoff_05 and
the release run. The clock-gate rules rest on the project's own check, which
the sign-off command does not count.

## Release 1.0 (history)

Release 1.0 is commit 5d2ea05, whose README held this section. Its RTL,
constraints, flow and sign-off configuration are those of commit 90add6f, and
the commits after it add only records and documents, so its layout is
route_05. The release run, `make signoff` and `make handoff` from a clean
checkout of the release commit and then `signoff run --release` on the same
configuration, is recorded in `runs/release_1.0.rst`, which names the commit.
What was signed off: nothing, since the verdict was SIGNOFF OPEN and not
SIGNOFF PASS. What passed: function, equivalence, crossings, setup and hold in both
modes at every corner, clocks, slew, placement, routing, DRC, LVS, the power
grid and IR drop, power, and every own check. What was open: the mutant bar,
25 of 30 caught against 26, then a row of `signoff/pending`. The release bars
of `--release` admit no open item, so that run failed on it.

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

## RTL freeze

The RTL was frozen at commit 65584dc. The freeze fixes the outline:

| Item | Value |
| --- | --- |
| Bounding box | 307.584 x 192.240 um (1.600:1) |
| Notch, northeast corner | 122.688 x 86.400 um (39.9% of the width, 44.9% of the height) |
| Core L | 46,836 um2 |
| Starting utilization of the L | 52.1% at the freeze, 52.2% now |

After the freeze every RTL change needs a reason from a report, a review or a
failing test, stated in its commit. These have landed:

- 7459482: a skid register in the output buffers, because the sinks' ready
  reached 1,064 store registers and their clock spread failed the
  port-register check (review case R19, `runs/port_skew_01.rst`);
- 2e6f41d: ECO 1 folded into the source (R20);
- 564b3df, d4d1d8d and e13d37e: the memory clock gates of Release 1.3, for
  the power budget (`runs/power_02.rst`);
- f684dab and 4e63183: Release 2.1's mends of R21 and R23.

## Using the repository

You need the tools installed on this machine: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and its OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout and Python 3 with pytest, and the ASAP7 platform of the
OpenROAD flow scripts in `$FLOW_HOME`.

| Command | What it does |
| --- | --- |
| `make test` | The CI test: model tests, the period check and the reset-phase probe's own test, the implicit-net check, the scan shift cases with a gate held closed, bench, coverage and mutants through `signoff`, the clock-gate check on the RTL and its patched designs, the flow through global placement with its checks, the early sign-off run, the reset reach and the lane spacing, and the bad-input tests of the own checks |
| `make bench` | `signoff` lock, design and bench checks on the RTL |
| `make function` | Bench, coverage and mutants |
| `make place` | Synthesis, floorplan, power grid and timing-driven placement |
| `make final` | The layout to GDS: clock trees, routing, post-route repair, ECO stage, fill |
| `make signoff` | `make final`, the scan shift simulation, the whole `signoff` run and the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | The views for chip integration, built from the final layout and read back |
| `make clock-gate` | The clock-gate rules of the specification's power behaviour, in every bench run on the RTL (`make clock-gate-netlist`: on the synthesized and final netlists) |
| `make test-power-rules` | Each power-behaviour rule, clock gates and memory enables, must fail on a design patched to break it |
| `make layout-picture` | The layout picture with cells coloured by unit |
| `make mutant-proofs` | The formal proofs of the surviving mutants (about an hour) |
| `make power-estimate STAGE=place` | The own power estimate of a stage's database (`place`, `cts` or `final`) from the RTL workload's activity (`make power-activity`) |
| `make test-eco-route` | The tests of the ECO route procedure on the post-route database, a route left with markers among them (about 70 minutes on four threads) |
| `make test-pin-table` | The pin compare of the hand-off LEF against Release 1.2's table, failing on bad copies of a LEF |
| `make test-scan-gates` | The scan shift simulation on the routed netlist with one clock gate held closed, which must fail G5 |
| `make check-period` | The SDCs' and the locked limits' core period against `design.json`'s (`make test-check-period` fails it on a bound left at 1122 ps) |
| `make reset-phase` | The bench's five reset runs at 82 core periods around 1.010 and 1.122 ns (about 5 minutes on four jobs); fails today as a listed miss of the locked bench |
| `make part-891` | The 891 MHz part: the bench and the clock-gate check at 1.122 ns on the RTL and the final netlist, and the hand-off's timing at 1.122 ns at SS and FF |
| `make reset-reach` | The reset ports and each synchronizer's asynchronous stages traced through the synthesized netlist: nothing but the synchronizers and the four handshake outputs (`make test-reset-reach` fails it on a netlist with the core gate stage on a memory gate's enable) |
| `make lanes-spacing` | The RTL at 24 and 16 lanes under Verilator with always-ready sinks: groups 225 cycles apart and passes with no gap (`make test-lanes-spacing` fails it with the buffers of 16 and 8 beats) |
| `make test-floorplan-notch-wire` | The floorplan check on the final layout with a wire added in the notch, which must fail (`make test-handoff-notch`: the hand-off must stop on an obstruction inside the notch) |
| `make speed-paths SPEED_STAGE=cts` | Setup paths at SS within `SPEED_SLACK_MAX` ps (60) by class, with the worst of each, on a stage's database (`make hold-buffers`: the tree stage's hold buffers by the endpoints they reach) |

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
