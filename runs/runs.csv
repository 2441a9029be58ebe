run,date,commit,stage,WNS_ns,TNS_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
place_01a,2026-12-25,b8c56c4,place,-0.021,-0.021,0.014,0,,7948,60859,LANES 16; RTL from the working tree before the top level was committed (not rebuildable); hold with ideal clocks
place_01b,2026-12-25,9bbcbdc,global_place,,,,,,7925,59470,flow-ci on RTL 05cd14f with a working-tree ldc_window_loader.sv; routability-driven and legalized; 8.5 min on 8 threads; all checks pass
place_01c,2026-12-25,9bbcbdc,place,0.054,0.000,0.020,0,,7865,57815,RTL 4ed8f7f with a working-tree ldc_sequencer.sv; LANES 12; 20 slew misses up to 72 ps left after legalization
place_01d,2026-12-25,9bbcbdc,place,0.050,0.000,0.020,,,,57825,place_01c plus a repair_design and legalization after mirroring (now in place.tcl); no slew miss; not routed globally
place_01e,2026-12-25,1b63e20,global_place,,,,,,6936,52231,flow-ci on RTL ba064a4; die 307.584 x 192.240 um; pin channels 12.96 um; all checks pass; 8.9 min on 8 threads
place_02,2026-12-25,4147c8e,place,0.057,0.000,0.012,0,,7626,50600,scan swap and stitch in the flow (16 chains); hold with ideal clocks; flow-ci about 8 min on 8 threads
cts_01a,2026-12-25,4147c8e,cts,,,-0.390,,,,,scan_en given an input delay against the built tree: 10254 hold misses on SE pins before repair; rerun with the enable left untimed
cts_01b,2026-12-25,4147c8e,cts,0.013,0.000,0.014,,,8222,,SS setup and FF hold read per corner with placement parasitics; 5280 hold buffers; TT clock-pin slew 56.7 ps; clk_core arrivals within 28.4 ps of the mean
route_01,2026-12-25,4147c8e,final,0.014,0.000,-0.034,0,0,8247,57472,extracted SS setup and SS hold; FF hold -0.017; 3 scan_in hold misses; TT clock-pin slew 65.0 ps on one leaf with two memories; 6 slew misses at SS; layer census pass
route_02,2026-12-25,65584dc,final,-0.009,-0.079,0.008,0,0,8359,58935,extracted SS setup and FF hold; memory clock buffers and a repair and full reroute on extracted wires; TT clock-pin slew 52.4 ps; 33 slew misses at SS; clk_core arrivals within 56.0 ps of the mean
signoff_01,2026-12-25,65584dc,signoff,-0.019,-0.603,0.001,0,,8102,58483,make final from a clean clone then the whole sign-off run: 20 checks pass; DRC and LVS pass after 90e0381 and shift timing after 692a54d
route_03,2026-12-25,65584dc,final,0.018,0.000,0.007,0,0,8365,58992,extracted SS setup and FF hold; post-route repair with 20 ps setup and slew margins before the second route; TT clock-pin slew 52.3 ps; 8 slew misses at SS up to 337 ps; 24 clk_core registers beyond 56.1 ps of the mean at SS; scan shift 16 of 16 chains pass
signoff_02,2026-12-25,0886adf,signoff,0.018,0.000,0.007,0,0,8143,58992,route_03 layout through the whole sign-off run: 24 checks pass; port register spread 56.9 ps; 8 slews; 29 unbuffered inputs; VSS drop 3.76%
scan_hold_01,2026-12-26,3487155,cts,0.000,0.000,0.013,,,7895,55652,route_03 placement with the chains reordered along the clock leaves after the tree (latest clock first in 5 ps steps); 3183 hold buffers against 5725 in the route_03 tree stage; SS setup +0.2 ps and FF hold +13.1 ps on placement parasitics; 16 of 16 chains shift on the tree-stage netlist; not routed
eco_01,2026-12-26,4f426ef,eco,,,,,,,,route_03 post_route.odb repaired with 17 slew buffers and 6 hold buffers (63 cells; 47 nets routed again on 4 threads); detailed route stopped with DRT-1231 in its third pass after 459 and 76 markers; extraction in the same session had left 1.5 million markers; no figures after the ECO
mutants_03,2026-12-26,026d1e6,function,,,,,,,,third attempt at the mutant bar: no port stimulus for survivors 7 14 17 25 28; 25 proved equivalent by make mutant-proofs (not counted by the command); 28 undecided after 25 minutes; still 25 of 30 against 26
route_04,2026-12-26,d996c2c,post_route,0.0188,0.000,-0.0023,0,0,7884,55588,first layout with the skid output buffers and buffered ports and the new grid and the scan reorder; 2618 CTS hold buffers; extracted SS setup +87.2 ps before the post-route repair and +18.8 ps after its full reroute; FF hold -2.3 ps on 2 endpoints; 4 slew misses; TT clock-pin slew 66.6 ps on one leaf; 59 minutes to post_route on 8 threads
eco_02,2026-12-26,5fa98d3,eco,0.0188,0.000,-0.0023,,0,7884,55588,four ECO attempts on route_04: the repair (17 to 23 buffers and 5 hold buffers) cleared hold and slew in its session but no route of it finished (312 or 290 markers with incremental and full reroutes); the unchanged post-route layout read back in a new session also gave markers and DRT-1231; the stage keeps the post-route layout
ir_01,2026-12-26,a58b6b9,pdn,,,,,,,,grid trials on the route_03 layout with the sign-off IR analysis: M6 straps 0.576 um and M7 from 1.6 um (a VSS strap at each core edge) took VSS from 3.75% to 1.75% and VDD from 2.37% to 1.92%; signoff_03 measures 1.89% and 1.81%
signoff_03,2026-12-26,47e32b7,signoff,0.0188,0.000,-0.0023,0,0,7884,55588,make signoff on route_04: 24 checks pass; port-register spread 35.7 ps; IR 1.89%; every port buffered; open: hold -2.3 ps at FF; TT clock-pin slew 66.6 ps; 4 slews; mutants 25 of 30; recorded in runs/signoff.csv
post_route_margins,2026-12-26,a3f18a8,post_route,,,,,,,,post-route repair with 30 ps hold and 60 ps slew margins on route_04 inserted 9293 hold buffers and 3802 slew buffers; stopped before the reroute and reverted in 2364d69
clock_leaf_01,2026-12-26,0a2d029,cts,0.0673,0.000,0.0140,,,,,route_04 placement with clock leaves split at a reach of 50 um: one leaf (88.5 um) split; no clock pin over 45 ps at TT on placement estimates (60.1 ps before); 2636 hold buffers against 2618
eco_03,2026-12-26,0a2d029,post_route,0.0213,0.000,0.0061,0,0,,,route_04 route.odb through the post-route repair and full reroute and then a repair on the extracted reroute with an incremental route in the same session: 17 slew buffers and 3 hold buffers (30 cells changed); 1346 73 57 0 markers in 7.6 minutes; SS setup +18.8 to +21.3 ps; FF hold -2.3 to +6.1 ps; slews 4 to 0
route_05,2026-12-26,90add6f,post_route,0.0367,0.000,0.0099,0,0,7884,55616,make signoff in a clean clone: clock leaves split at 50 um (one leaf) and a same-session ECO round after the post-route full reroute (8 buffers and 10 hold buffers; 38 nets rerouted to 0 markers); extracted SS setup +37.7 ps and FF hold +9.9 ps with no slew miss; 81 minutes to post_route on 8 threads
signoff_04,2026-12-26,90add6f,signoff,0.0367,0.000,0.0099,0,0,7884,55616,make signoff on route_05: SIGNOFF OPEN with 28 checks passed and only mutants open (25 of 30); slack clocks and electrical pass (TT clock-pin slew 21.5 ps; worst slew 295.9 ps); IR 1.89%/1.80%; own checks pass; recorded in runs/signoff.csv; 1 h 53 min in all
release_1.0,2026-12-26,5d2ea05,release,0.0367,0.000,0.0099,0,0,7884,55616,clean clone of the release commit: make signoff SIGNOFF OPEN with 29 checks passed (record within bounds of signoff_04) and mutants open; make handoff built and read back every view; signoff run --release SIGNOFF FAIL on mutants alone (25 of 30); 1 h 55 min in all
power_rules_01,2026-12-26,d042637,function,,,,,,,,power-behaviour checks: memory monitor in the main bench (mutants 26 of 30 with mutant 14 caught by M1; gatesim 24 of 24 on route_05); clock-gate check on the RTL (12 of 12 runs) and on the synthesized (2) and final (3) netlists of route_05; nine patched designs each fail with their rule
signoff_05,2026-12-26,d042637,signoff,0.0367,0.000,0.0099,0,0,7884,55616,make signoff SIGNOFF_FLAGS=--record in a clean clone: route_05 rebuilt with the same figures; SIGNOFF PASS with 29 checks passed; mutants 26 of 30 (mutant 14 caught by memory-enable rule M1) and 19 of 20; gatesim 24 of 24 with the macro models; own checks pass including the clock-gate check (RTL 12 of 12; final netlist 3 of 3); recorded in runs/signoff.csv; 1 h 55 min
release_1.1,2026-12-26,d042637,release,0.0367,0.000,0.0099,0,0,7884,55616,same build as signoff_05: signoff run --release SIGNOFF PASS with 30 checks passed (record 18 of 18); make handoff built and read back every view (LEF 288 of 288; func SS +35.1/+32.6 ps; shift +549.1/+33.0 ps; model 0.00 ps); 2 h 23 min in all
clock_gate_02,2026-12-26,586201e,function,,,,,,,,clock-gate check on every bench run of the synthesized and final netlists of the signoff_05 build: 12 of 12 each; the netlist mode fails (G1) on a netlist with the gate of lanes 8 to 11 held open
eco1_probe,2026-12-26,d042637,detailed_route,,,,,72,,,detailed route of the unchanged route_05 final database in a new session (fill out; one pass): 72 M1/M2 spacing markers all at the 28 clock nets with a non-default rule; with the rules taken off: 0 markers
eco1_01,2026-12-26,78f90d1,eco1,0.0367,0.000,0.0099,0,0,7887,55649,ECO 1 run 4 on route_05's final database in a new session (six threads; 16 min): 33 cells added; 0 moved or removed; 77 nets rerouted; routed clean (193/28/7/0 markers); clock nets keep their first-route wires; no wire changed on V6 or M7; preview sign-off passed all but rebuilt (stale built file) and record (first run)
signoff_06,2026-12-26,e7af6ea,signoff,0.0367,0.000,0.0099,0,0,7884,55616,kanawha_ldc in a clean clone (route_05 built by make final at 1300adc with the same inputs; DEF and netlist equal to signoff_05's) then make signoff SIGNOFF_FLAGS=--record at e7af6ea: SIGNOFF PASS with 29 checks passed; mutants 26 of 30 and 19 of 20; own checks pass; 1 h 42 min for both configurations
signoff_06_eco1,2026-12-26,e7af6ea,signoff,0.0367,0.000,0.0099,0,0,7887,55649,kanawha_ldc_eco1 in the same make signoff: ECO 1 rebuilt byte for byte as eco1_01 run 4; SIGNOFF PASS with 30 checks passed (frozen 8 of 8; goals cells_moved 0 and nets_rerouted 77; equiv 6 of 6); mutants 26 of 30 and 19 of 20; own checks on the ECO layout and patched design pass; recorded in runs/signoff.csv
release_1.2,2026-12-26,e7af6ea,release,0.0367,0.000,0.0099,0,0,7887,55649,same build as signoff_06: signoff run signoff/kanawha_ldc_eco1.toml --release SIGNOFF PASS with 31 checks passed (record 18 of 18); make eco1-handoff built and read back every view of the ECO 1 layout (LEF 288 of 288; func SS +35.1/+32.6 ps; shift +548.9/+33.0 ps; model 0.00 ps)
route_06,2026-12-27,2e6f41d,signoff,0.0416,0.000,0.0102,0,0,7939,56051,"ECO 1 folded into the source, Release 1.2's flow unchanged; clean clone, make signoff on 8 threads: SIGNOFF FAIL on goals alone (power_mw 97.753 against 92.0), 29 checks passed; mutants 26 of 30 and 19 of 20; own checks pass; the power baseline (runs/power_01.rst)"
power_01,2026-12-27,dc4eb3a,power,,,,,,,,"breakdown of route_06's sign-off power by group, role and unit (scripts/power_breakdown.py): macros' clock pins 31.2 mW, flip-flops 8.2, clock tree 6.7, logic 3.6, repair buffers 1.3, dummy loads 0.26, hold buffers 0.16, fixed macro figure 44.5; own estimate on route_05 and route_06 final within 0.1 mW of sign-off on clock, flip-flops and macros, logic 7.6 mW high"
route_07,2026-12-27,564b3df,signoff,0.0112,0.000,0.0104,0,0,7948,56332,"trial of the memory clock gates (runs/power_02.rst), Release 1.2's ECO stage: power_mw 70.849 (route_06 97.753); own estimate at placement 69.67 and after the tree 78.78 mW (route_06 96.82 and 105.63); SIGNOFF FAIL on gatesim (0 of 24: a gated macro saw no edge by core cycle 2 from a random start) and record; own clock-gate check failed (targets gates' SE undriven); setup +11.2 ps at SS after -10.0 ps post-route"
eco_04,2026-12-27,f8dd1bf,eco,0.0477,0.000,0.0104,0,0,,,"the ECO stage with the flow library's route procedure and a 30 ps setup target (40 ps margin) on route_07's post-route database, four threads, 36 min: setup -10.0 to +47.7 ps at SS; 15 cells changed, 28 nets rerouted, 0 markers; 28 of 28 clock wires restored; 2 rerouted signal wires closer to a clock wire than the clock rule (8 places)"
release_1.3a,2026-12-27,ff150d1,signoff,0.0254,0.000,0.0102,0,0,,55847,"release clone of e13d37e (pulled to ff150d1, power.mk only): flow in the first make signoff call (1 h 59 min) through the ECO stage (setup +5.2 to +25.4 ps at SS, 0 markers, 28 of 28 clock wires restored, 0 wires too close to clock wires); finish failed on a SPEF written twice by a parallel make handoff; the second call stopped at power-sources (name clash in power.mk); the third call (ff150d1, flow up to date) ended SIGNOFF PASS kanawha_ldc: 29 passed, power_mw 70.944, setup +25.4 ps at SS, gatesim 24 of 24, mutants 26 of 30 and 19 of 20, recorded in runs/signoff.csv; its own checks then passed; its --release run was cut off by the end of the session; superseded by release_1.3, which rebuilt the same final.odb byte for byte; hand-off built and read back (pins equal to Release 1.2's table; func SS +25.4/+26.1 ps; shift +587.7/+38.7 ps)"
eco_markers_01,2026-12-27,4dc88e7,eco,0.0900,0.000,0.0102,0,1,,,"make test-eco-route-markers on release_1.3a's post-route database (a path slowed past setup, detailed route held to two iterations), four threads, 26 min: the ECO stage left 1 marker, warned, wrote its own filled eco.odb with it and timed it; 2 rerouted signal wires closer to a clock wire than the clock rule (8 places, 39 nets); finish and sign-off not run on it"
release_1.3,2026-12-27,03351f5,signoff,0.0254,0.000,0.0102,0,0,7913,55847,"Release 1.3: clean clone, empty build folder, one make signoff SIGNOFF_FLAGS=--record call (2 h 31 min, flow 1 h 53 min): SIGNOFF PASS kanawha_ldc: 29 passed (signoff_08), power_mw 70.944 (budget 92.0; Release 1.2 97.564), setup +25.4/+223.9/+285.5 ps, hold +10.2 ps at FF, IR 1.86%, gatesim 24 of 24, mutants 26 of 30 and 19 of 20; own checks passed; --release SIGNOFF PASS kanawha_ldc: 30 passed (record 18 of 18), 30 min; hand-off built and read back (pins equal to Release 1.2's table); final.odb equal to release_1.3a's byte for byte"
speed_01,2026-12-27,8d2ac11,global_route,0.0006,0.000,0.0150,0,,,,"baseline at 1.010 ns through Release 1.3's flow (make global_route FLOW_BUILD=build/speed/base, 27 min): synthesis equal to Release 1.3's netlist; setup at SS +15.1 ps at placement, -65.5/+6.0 ps before/after the tree's repair, -94.2/+0.6 ps before/after global route's; 2,870 hold buffers, none on a path within 50 ps of setup; nearest classes the gains-bank select paths across the macro row and port paths (runs/speed_01.rst)"
reset_phase_01,2026-12-27,d8193e5,bench,,,,,,,,"make reset-phase: the bench's five reset runs at 82 core periods (0.970 to 1.050 and 1.082 to 1.162 ns, 2 ps steps), 410 runs in 4 min 46 s: 10 fail, each a reset falling in the bench's time step of the checked clock edge (7 memory enable M1, 3 stats_ready); no design fault (runs/reset_phase_01.rst)"
speed_02,2026-12-27,06a3c8a,post_route,0.0304,0.000,0.0079,0,0,,,"the new post-route stage (repair on the first route, only changed nets routed again) on release_1.3's route.odb at 1.010 ns, three threads, 29 min: setup -39.4 to +30.4 ps at SS, hold -10.7 to +7.9 ps at FF, 203 cells changed, 191 nets routed again, 0 markers; the full reroute of Release 1.3 had lost 67 ps on the same route at 1.122 ns (runs/speed_02.rst)"
release_2.0,2026-12-27,06a3c8a,signoff,0.0392,0.000,0.0101,0,0,7898,55598,"Release 2.0 at 1.010 ns: clean clone, empty build folder, one make signoff SIGNOFF_FLAGS=--record call (2 h 10 min, flow 1 h 33 min): SIGNOFF PASS kanawha_ldc: 29 passed (signoff_09), power_mw 73.576, setup +39.2/+127.5/+178.8 ps, hold +10.1 ps at FF, IR 1.96%, mutants 26 of 30 and 19 of 20; own checks passed, 891 MHz bench and clock-gate runs 12 of 12 on the RTL and the final netlist; --release SIGNOFF PASS kanawha_ldc: 30 passed (record 18 of 18), 25 min; hand-off read back (pins equal to Release 1.2's table); 891 MHz part at 1.122 ns: setup +152.4/+290.5 ps and hold +20.4/+10.0 ps at SS/FF"
rerun_2.0,2026-12-27,8691503,final,0.0392,0.000,0.0101,0,0,,55598,"the flow of commit 8691503 (shared repair and fill procedures, markers rule) from release_2.0's global route on eight threads: post_route.odb, eco.odb and final.odb equal to release_2.0's byte for byte, final.gds equal shape for shape (KLayout LayoutDiff)"
eco_carried_01,2026-12-27,2bf85fd,eco,0.0404,0.000,0.0100,0,0,,,"make test-eco-route-clean and make test-eco-route-carried-markers on release_2.0's eco.odb, four threads: with nothing to repair the ECO stage passed the layout on unchanged; with a post-route report of two markers it routed the layout again (0 cells, 0 nets changed, 28 of 28 clock wires restored) and left 0 markers in 12 minutes"
reset_reach_01,2026-12-27,4e63183,synth,,,,,,,52106,"make reset-reach (scripts/reset_reach.tcl, OpenSTA, scan_mode and scan_en at 0) on three synthesized netlists: Release 2.0 (f374ae2) FAIL 114 endpoints (twelve memory gate ENA pins, 102 output-buffer D pins), f684dab FAIL 102 (the buffer D pins), 4e63183 PASS 17 start points and 33 endpoints; make test-reset-reach fails the check on a netlist with the core gate stage on a memory gate's ENA and a register's D"
lanes_01,2026-12-27,4e63183,rtl,,,,,,,,"make lanes-spacing (own Verilator bench, 48 x 2 panel, one iteration, always-ready sinks): Release 2.0's RTL at 24 lanes FAIL, groups 257 (last update pass) and 254 (prediction pass) cycles apart, passes 996 and 987 cycles against 900; 4e63183 PASS at 24 and 16 lanes, groups 225 apart, passes 900 and 1,350 cycles with no gap; make test-lanes-spacing fails the run with buffers of 16 and 8 beats; the LANES change alone on Release 2.0's RTL synthesized to Release 2.0's netlist byte for byte"
notch_01,2026-12-27,f374ae2,route,,,,,,,,"the floorplan check of 4e63183 on Release 2.0's pdn.odb and route.odb, rebuilt from f374ae2 on four threads: notch_layers MISS on M1 to M7 (obstruction 0.27 um inside the notch), notch_rails 118 of 93,002 rail, strap and via boxes in the notch, notch_wires 185 routed shapes (M2 to M6) in the notch; the same check on Release 2.1's pdn.odb and route.odb passes (0 of 92,910 boxes, 0 shapes of 57,133 nets)"
reset_phase_02,2026-12-27,4e63183,bench,,,,,,,,"make reset-phase on the RTL of Release 2.1: 10 of 410 runs fail, at the same 10 periods as reset_phase_01 (0.978 to 1.142 ns), each a reset falling in the bench's time step of the checked clock edge"
release_2.1,2026-12-28,4e63183,signoff,0.0441,0.000,0.0067,0,0,7952,56023,"Release 2.1 at 1.010 ns (R21 reset gate off the memory gate enables and buffer registers, R22 notch kept whole, R23 buffers follow LANES): clean clone, empty build folder, one make signoff SIGNOFF_FLAGS=--record call (1 h 34 min, flow 58 min): SIGNOFF PASS kanawha_ldc: 29 passed (signoff_10), power_mw 73.536, setup +44.1/+138.8/+192.0 ps, hold +6.7 ps at FF, IR 2.01%, mutants 27 of 30 and 18 of 20; own checks passed (reset reach, lane spacing, 891 MHz runs among them); at 5c66098 (same flow inputs): --release SIGNOFF PASS kanawha_ldc: 30 passed (record 18 of 18), 26 min; hand-off read back (pins equal to Release 1.2's table, obstructions ending at the notch edges); 891 MHz part at 1.122 ns: setup +156.7/+305.2 ps and hold +22.3/+6.7 ps at SS/FF"
