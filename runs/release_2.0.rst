Release 2.0 run (signoff_09 and release_2.0)
============================================

Release 2.0 is the 990 MHz speed grade of Release 1.3's design (revision
0x02 in ``ID``): the same RTL, built again with clk_core at 1.010 ns, and the
post-route stage repairing the first route instead of routing every wire
again (``runs/speed_02.rst``). The release commit is 06a3c8a. The commits
after it change the flow's structure (shared procedures, 9951ef2, and a
route again for markers alone, 8691503), tests, records and documents; the
rerun of the flow from global route at 8691503 is recorded below.

What was run
------------

In a clean clone of main at 06a3c8a, with an empty build folder, on eight
threads, on 2026-12-27:

1. ``make signoff SIGNOFF_FLAGS=--record``, one call, 12:54 to 15:04 UTC:
   the flow from synthesis to GDS, the scan shift simulation, the whole
   sign-off run (signoff_09) and the own checks.
2. After step 1, on the same build: ``signoff run signoff/kanawha_ldc.toml
   --release -j 8 --out build/signoff/release``.
3. Then ``make handoff`` with its read-back, ``make part-891-timing``, and
   ``make test-part-891-timing test-pin-table test-handoff``.

Time taken
----------

- ``make signoff``: 2 h 9 min 54 s of wall time, 493% of a core on average,
  13.9 GB at most. The flow took 1 h 33 min (synthesis 2 min, floorplan and
  grid 2, placement 10, clock tree 4, global route 8, detailed route 24,
  post-route 23, ECO stage 15, finish 4), against 1 h 53 min in Release 1.3,
  whose post-route stage took 45 minutes. The scan shift simulation, the
  sign-off run (its slowest check, ``mutants``, ended after 1,598 s) and the
  own checks took the other 37 minutes.
- Other work shared the machine's 15 cores: two CI dry runs (12:54 to 13:11
  and 13:15 to 13:31), a trial of the marker reroute on four threads (14:16
  to 14:39) and, from 14:44, the rerun of the flow at 8691503 on eight
  threads.
- ``--release``: 25 min 6 s on eight threads, 15:04 to 15:29 (its slowest
  check, ``mutants``, ended after 1,500 s), beside the flow's rerun.
- ``make handoff`` took 6 minutes (15:29 to 15:35). ``make part-891-timing``
  of 06a3c8a depended on the phony ``handoff`` target and so built every view
  again, identical, before its timing runs (to 15:41); since 2bf85fd it reads
  the built views.

Verdicts
--------

The sign-off command's own lines::

    SIGNOFF PASS kanawha_ldc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS kanawha_ldc: 30 passed; not applicable: frozen, antenna, levels, faults

``goals`` passed 5 of 5: ``power_mw`` 73.576 (at most 92), ``setup_slack_ns``
0.039233 (at least 0.02), ``bench_solve_cycles`` 777,659 (at most 891,000)
and the die area at both bounds. ``record`` in step 1 wrote 16 figures to ``runs/signoff.csv``; in step 2 it
passed 18 of 18 items, comparing the run with that file. ``signoff/pending`` is absent:
nothing is open.

Every own check passed (``own-checks: every check passed``):

- the four-state reset simulation (``reset_x: PASS 2349 samples of 32
  controls, none unknown``);
- the SLVT share, 5.14% of the standard cells (at most 32%);
- the layer census of the GDS, no shape on V7, M8, V8, M9 or V9;
- the clock-gate check, ``PASS 12 of 12 runs`` on the RTL, on the
  synthesized netlist and on the final netlist, rules G1 to G6 on all 17
  gates;
- the 891 MHz part: the same check with the bench at 1.122 ns, ``PASS 12 of
  12 runs`` on the RTL and on the final netlist.

The scan shift simulation passed 16 of 16 chains (315, 316, 468, 469 x 12
and 380 flip-flops, 7,107 in all) with ``G5: pass, 17 of 17 clock gates ran
at every shift edge``.

The 891 MHz part
----------------

The 891 MHz part runs the same views with clk_core at 1.122 ns:

- the bench's twelve runs with the clock-gate check at 1.122 ns, ``PASS 12
  of 12 runs`` on the RTL and on the final netlist (own checks of step 1);
- ``make part-891-timing`` on the hand-off's flat netlist and SPEF, with
  clk_core and its five one-period bounds at 1122 ps in a copy of the
  standalone function constraints, one corner a session:

  .. list-table::
     :header-rows: 1

     * - Corner
       - Setup at 1.122 ns
       - Hold
     * - SS
       - +152.4 ps
       - +20.4 ps
     * - FF
       - +290.5 ps
       - +10.0 ps

``make test-part-891-timing`` failed the same run at 0.800 ns, as it must.
The solve-time limit, 891,000 core cycles, is 1.0 ms on that part.

Setup at SS by stage
--------------------

Each stage's own report, in ps. Release 1.3 is release_1.3 at 1.122 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.3 (1.122 ns)
     - Release 2.0 (1.010 ns)
   * - Placement, ideal clocks
     - not recorded
     - +15.1
   * - Clock tree, before / after repair
     - +21.9 / +21.9
     - -65.5 / +6.0
   * - Global route, before / after repair
     - -23.3 / +12.2
     - -94.2 / +0.6
   * - Detailed route (the post-route stage's first figure)
     - +72.6
     - -13.5 (19 endpoints; hold -7.8 ps at FF, 47 slews)
   * - Post-route stage
     - +5.3 after routing every wire again, +5.2 after its repair
     - +26.8 after its repair (228 cells, 175 nets routed again, 262
       markers left)
   * - ECO stage
     - +25.4 (6 cells, 19 nets)
     - +40.4 (12 cells, 27 nets, 0 markers)
   * - Finish, and sign-off at SS
     - +25.4, +25.4
     - +39.2, +39.2

Worst paths at SS by class
--------------------------

``scripts/speed_paths.tcl`` on the final database with the finish stage's
SS extraction (``make speed-paths SPEED_STAGE=final SPEED_SLACK_MAX=100``):
443 endpoints within 100 ps, none failing. Depth counts cells after the
launch; the delay splits into cells (clock-to-output included), wires and
the macro; distance is between the ends and along the path.

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 67

   * - Class
     - Paths
     - Worst, ps
     - Worst path
   * - Ports
     - 76
     - +39.2
     - ``u_drive_update.u_buffer.store[11][29]`` to ``scan_out[6]``: 8
       cells, 315/75 ps, 340 um from the register that ends chain 6 to the
       pin
   * - Window loader
     - 311
     - +41.0
     - a multiplier's ``partial_carry[7]`` to ``shadow[245]``: 25 cells,
       866/34 ps, 23 of them SLVT, 114 um walked
   * - Table access (top)
     - 45
     - +47.5
     - ``u_sequencer.table_busy`` to ``table_access_data[43]``: 13 cells,
       755/140 ps, 27 um apart and 431 um walked
   * - Ingest product
     - 4
     - +52.8
     - ``difference[9]`` to ``product[14]``: 23 cells, 888/10 ps, 16 SLVT
   * - Lane arithmetic
     - 4
     - +55.2
     - a lane multiplier's ``partial_carry[11]`` to ``product[31]``: 24
       cells, 853/6 ps, 23 SLVT
   * - Clock-gate enables
     - 1
     - +78.3
     - ``table_access_bank[0]`` to ``u_gains_bank1``'s gate, 411 um walked
   * - Drive update
     - 2
     - +84.2
     - ``correction[0]`` to ``total[21]``: 19 cells, 811/19 ps
   * - Lane accumulator, macro reads and writes, crossings
     - 0
     - over 100
     -

What holds the period now: a port path whose register stands far from its
pin, and logic depth in the multipliers, which already run on SLVT; then the
select paths of the gains banks, which cross the macro row.

Figures beside Release 1.3
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff_08, 1.122 ns)
     - Release 2.0 (signoff_09, 1.010 ns)
   * - Power on the workload (estimate)
     - 70.944 mW
     - 73.576 mW (budget 92.0)
   * - Setup, func, SS / TT / FF
     - +25.4 / +223.9 / +285.5 ps
     - +39.2 / +127.5 / +178.8 ps
   * - Hold, func, SS / TT / FF
     - +26.1 / +21.1 / +10.2 ps
     - +20.6 / +14.2 / +10.1 ps
   * - Setup, shift, SS
     - +587.7 ps
     - +493.8 ps
   * - Synthesized cells (logic), registers
     - 51,467 (48,096), 7,121
     - the same netlist
   * - Placed cells, cell area
     - 55,847, 7,913.4 um2
     - 55,598, 7,897.6 um2
   * - Hold buffers at the clock-tree stage
     - 2,905
     - 2,870
   * - Wire length
     - 519,220 um
     - 519,720 um
   * - Static IR drop, VDD / VSS
     - 1.86% / 1.50%
     - 1.96% / 1.64%
   * - Clock-pin slew at TT, port-register spread (bar)
     - 21.6 ps, 38.8 ps (56.1)
     - 23.7 ps, 37.4 ps (50.5)
   * - clk_core register arrival at SS, min / mean / max
     - 334.6 / 359.4 / 398.1 ps
     - 362.5 / 379.9 / 417.3 ps
   * - Solve time on the workload
     - 777,660 cycles
     - 777,659 cycles
   * - Mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20 (survivors 7, 11, 25, 28; control 109)
   * - Line and branch coverage
     - 100% / 100%
     - 100% / 100%
   * - DRC, LVS, gate-level runs
     - 3 of 3, 7 of 7, 24 of 24
     - 3 of 3, 7 of 7, 24 of 24

Power by group in mW, on the workload's solve window at TT:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.3 (891 MHz)
     - Release 2.0 (990 MHz)
   * - Total (``power_mw``)
     - 70.944
     - 73.576
   * - Macro (fixed 44.5 + Liberty)
     - 50.840
     - 51.359
   * - Clock
     - 6.959
     - 7.659
   * - Sequential
     - 8.155
     - 9.029
   * - Combinational
     - 4.989
     - 5.529
   * - Internal / switching / leakage
     - 18.303 / 6.363 / 1.778
     - 20.266 / 7.031 / 1.779

The rise, 2.63 mW, is the clock's 11%: the window holds the same work in
fewer, faster cycles, and every clock-driven group grows by about that
share. Leakage stays, since the SLVT share moved from 5.08% to 5.14%.

Hand-off
--------

``make handoff`` exited 0 and read every view back: the LEF has 288 of 288
ports on an outer edge of the L, and ``pin_table: PASS, the LEF has the pins
and size of tests/cases/release_1.2_pins.tsv`` (290 of 290 pins). Standalone
timing of the netlist, SPEF and constraints at SS: function +40.4 ps setup
and +20.4 ps hold; shift +493.8 ps and +28.2 ps. Each Liberty model has 296
pins, and the SS model matched the flat layout without derates to 0.00 ps on
the setup time of ``stats_data[41]`` (59.93 ps rise, 66.96 ps fall; 10.64 and
11.26 ps below the figure with 5% derates). The census found no shape on M8,
M9, V7, V8 or V9, and the straps take 12.27% of the M6 and 4.13% of the M7
tracks. ``make test-pin-table`` and ``make test-handoff`` failed their bad
cases as expected. The layout picture is ``runs/release_2.0.png``.

The function constraints' standalone setup, +40.4 ps, reads 1.2 ps above
sign-off's +39.2 ps, since the hand-off extracts the final database again.

SHA-256 of the views:

.. code-block:: text

   191e0102d480a94ca8a25ca189f5927ecd3303cec21de2b0998dfb4a899b2315  kanawha_ldc.gds
   c060c2c39b45015dafd81b07f714b15b70b6f951fe1ad45b7a8719ef937271b7  kanawha_ldc.v
   6d114f4dc75251dd8fc23c9156456abb58cce30b9f7ae89eb8cda47434fd794f  kanawha_ldc.lvs.v
   dc25a44323dd01b25e0a6b62d3b4a2d2f568bed36098ce0dd5e1328979847f1b  kanawha_ldc.lef
   3bf8f358d2e415e1e1868928532ee6b61a37551498825e79cacfc69ab6b11aab  kanawha_ldc.spef
   de25db34cc8efcebdbc42d80fedec095685e83079ce74b8203c8a7c848b4fd25  kanawha_ldc.func.sdc
   c3a9d29e70fce50867136da0c6dd3378dca4bcbb396d97f8489b5843f220cf68  kanawha_ldc.shift.sdc
   ffdc3b0f1f38d87e45684b030f8cf9e1d0a60a1fb280a770121206e4212a500b  kanawha_ldc.ss.lib
   885926ea4128a00dd085bb1b2a22d7ade0e09390dc709e92dc5372a902def504  kanawha_ldc.tt.lib
   2dd45e0cb5fa1a1ddef3540918ddc649e1073429c529275a386f9195b4c40c55  kanawha_ldc.ff.lib

Rerun at 8691503
----------------

The commits after the release change the flow's structure but not its
steps: the repair of a routed layout and the row fill are shared
procedures (9951ef2), and a stage routes again for markers alone (8691503).
From a copy of the release build's global-route database, ``make final`` at
8691503 on eight threads rebuilt the detailed route, the post-route and ECO
stages and the finish stage (run rerun_2.0). ``post_route.odb``, ``eco.odb``
and ``final.odb`` equal the release's byte for byte, and the GDS equals it
shape for shape (KLayout's ``LayoutDiff``; its bytes differ in the stream's
time stamps).
