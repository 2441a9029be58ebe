Release 1.3 run (signoff_08 and release_1.3)
============================================

Release 1.3 is a new layout of the design of Release 1.2 (revision 0x02 in
``ID``), with ECO 1 folded into the source and a clock gate in front of each
targets, gains and codes macro (``runs/power_02.rst``), for the chip's power
budget of at most 92.0 mW on the workload's solve window. The release commit
is 03351f5. The commits after it change tests, records and documents only
(no input of a flow stage, of the sign-off configuration or of the bench).

What was run
------------

In a clean clone of main at 03351f5, with an empty build folder, on eight
threads, on 2026-12-27:

1. ``make signoff SIGNOFF_FLAGS=--record``, one call, 08:02 to 10:33 UTC: the
   flow from synthesis to GDS, the scan shift simulation, the whole sign-off
   run (signoff_08) and the own checks.
2. Once the finish stage's stamp was written, beside step 1 on two threads:
   ``make handoff`` (its read-back included), ``make test-pin-table``,
   ``make test-handoff`` (which since 6d10984 reads the built views and
   rebuilds none), ``make layout-picture``, and ``make test-scan-gates`` with
   the gate of ``u_gains_bank1`` held closed.
3. After step 1, on the same build: ``signoff run signoff/kanawha_ldc.toml
   --release -j 8 --out build/signoff/release``.

Time taken
----------

- ``make signoff``: 2 h 30 min 44 s of wall time, 517% of a core on average,
  14.0 GB at most. The flow took 1 h 53 min (synthesis 3 min, placement 10,
  clock tree 3, global route 7, detailed route 24, post-route 45, ECO stage
  15, finish 4); the scan shift simulation, the sign-off run (its slowest
  check, ``mutants``, ended after 1,716 s) and the own checks the other
  38 minutes.
- Other work shared the machine's 15 cores during the flow: a CI dry run
  (08:02 to 08:20), a mutant proof on one core (08:04 to 08:35) and two ECO
  stage tests on four threads (08:20 to 09:11).
- ``make handoff`` and the three targets after it in step 2 took 8 minutes
  (09:55 to 10:03).
- ``--release``: 30 min 10 s on eight threads, with nothing else running
  beside it (its slowest check, ``mutants``, ended after 1,801 s).

Verdicts
--------

The sign-off command's own lines::

    SIGNOFF PASS kanawha_ldc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS kanawha_ldc: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` in step 1: "16 figures were written to runs/signoff.csv, not
compared"; they equal the figures that the file held. In step 3,
``record`` passed 18 of 18 items, comparing the run with that file. The ``goals`` check
passed 5 of 5: ``power_mw`` 70.944 (at most 92), ``setup_slack_ns`` 0.025448
(at least 0.02), ``bench_solve_cycles`` 777,660 (at most 891,000) and the die
area at both bounds. ``signoff/pending`` is absent: nothing is open.

Every own check passed (``own-checks: every check passed``):

- the four-state reset simulation (``reset_x: PASS 2349 samples of 32
  controls, none unknown``);
- the SLVT share, 5.08% of the standard cells (at most 32%);
- the layer census of the GDS, no shape on V7, M8, V8, M9 or V9;
- the clock-gate check, ``PASS 12 of 12 runs`` on the RTL, on the
  synthesized netlist and on the final netlist, rules G1 to G6 on all 17
  gates.

The scan shift simulation passed 16 of 16 chains (315, 316, 468, 469 x 12
and 380 flip-flops, 7,107 in all) with ``G5: pass, 17 of 17 clock gates ran
at every shift edge``. With the gate of ``u_gains_bank1`` held closed, it
failed as it must: ``MISS G5: u_gains_bank1.u_clock_gate.u_cell ran at 0 of
597 shift edges with scan_en high``.

Figures beside Release 1.2
--------------------------

Release 1.2's figures are those of its ECO 1 layout in signoff_06
(``runs/release_1.2.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff_06)
     - Release 1.3 (signoff_08)
   * - Power on the workload (estimate)
     - 97.564 mW
     - 70.944 mW (budget 92.0)
   * - Setup, func, SS / TT / FF
     - +36.7 / +188.1 / +265.9 ps
     - +25.4 / +223.9 / +285.5 ps
   * - Hold, func, SS / TT / FF
     - +32.6 / +20.9 / +9.9 ps
     - +26.1 / +21.1 / +10.2 ps
   * - Setup, shift, SS
     - +548.9 ps
     - +587.7 ps
   * - Synthesized cells (logic), registers
     - 51,826 (48,447)
     - 51,467 (48,096), 7,121
   * - Placed cells, cell area
     - 55,649, 7,887.2 um2
     - 55,847, 7,913.4 um2
   * - Hold buffers at the clock-tree stage
     - 2,636
     - 2,905
   * - Wire length
     - 512,560 um
     - 519,220 um
   * - Static IR drop, VDD / VSS
     - 1.89%
     - 1.86% / 1.50%
   * - Clock-pin slew at TT, port-register spread
     - 21.5 ps, 38.6 ps (signoff_05)
     - 21.6 ps, 38.8 ps
   * - Mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20 (survivors 7, 11, 25, 28; control 109)
   * - Line and branch coverage
     - 100% / 100%
     - 100% / 100%
   * - DRC, LVS, gate-level runs
     - 3 of 3, 7 of 7, 24 of 24
     - 3 of 3, 7 of 7, 24 of 24

Setup at SS spent 11.3 ps of Release 1.2's margin, and stays above the
project's goal of 20 ps. The synthesized design has 359 cells fewer despite
the twelve gates and their enable registers, since the flattened design is
mapped as one network.

Power by group, before and after
--------------------------------

Sign-off's groups in mW, on the workload's solve window at TT. route_06 is
the baseline: the folded design through Release 1.2's flow, unchanged
(``runs/power_01.rst``).

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2 (signoff_06)
     - route_06 (baseline)
     - Release 1.3 (signoff_08)
   * - Total (``power_mw``)
     - 97.564
     - 97.753
     - 70.944
   * - Macro (fixed 44.5 + Liberty)
     - 77.548
     - 77.548
     - 50.840
   * - Clock
     - 6.866
     - 7.039
     - 6.959
   * - Sequential
     - 8.180
     - 8.172
     - 8.155
   * - Combinational
     - 4.971
     - 4.993
     - 4.989
   * - Internal / switching / leakage
     - 44.852 / 6.430 / 1.781
     - 45.030 / 6.446 / 1.777
     - 18.303 / 6.363 / 1.778

By role (``scripts/power_breakdown.py`` on each run's ``power/instances.tsv``;
instances and mW):

.. list-table::
   :header-rows: 1

   * - Role
     - route_06
     - Release 1.3
   * - Memory macros, Liberty power (the fixed 44.5 mW comes on top)
     - 13, 33.048
     - 13, 6.340
   * - Flip-flops
     - 7,109, 8.172
     - 7,121, 8.155
   * - Clock-tree buffers
     - 738, 6.712
     - 732, 6.607
   * - Other logic
     - 41,364, 3.585
     - 40,987, 3.546
   * - Repair and placement buffers
     - 2,839, 1.305
     - 2,848, 1.323
   * - Dummy loads of the tree builder
     - 536, 0.259
     - 545, 0.265
   * - Hold buffers
     - 3,244, 0.164
     - 3,379, 0.181
   * - Clock gates
     - 5, 0.008
     - 17, 0.027
   * - Port buffers
     - 216, 0.000
     - 218, 0.000

The whole gain, 26.7 mW, is in the macros' clock pins, which the twelve
memory gates stop between accesses. It rests on the kit's abstract macro
Liberty, which charges 1.345 pJ at every clock edge whatever the enable; a
memory compiler's view may charge an idle edge less, so the gain on silicon
may be smaller. The fixed 44.5 mW does not move with anything the design
does.

Flow
----

- Synthesis: 51,467 cells, 7,121 registers.
- Clock tree: each of the twelve memory gates placed beside the register leaf
  nearest its macro's clock pin (4.6 to 12.5 um from its driver), sized to
  ICGx8DC; setup +21.9 ps at SS after repair; 2,905 hold buffers.
- Global route: +12.2 ps at SS after repair, no overflow.
- Detailed route: 0 markers.
- Post-route: +72.6 ps before repair, +5.3 ps after the full reroute, +5.2 ps
  after the repair round's route.
- ECO stage (``eco_detailed_route``): setup 5.2 ps under the 30 ps target, so
  the repair worked to a 40 ps margin: 6 cells changed, 19 nets rerouted, 0
  markers after 11 minutes, 28 of 28 ruled clock nets' wires restored, 0
  rerouted signal wires closer to a clock wire than the clock rule's spacing;
  setup +25.4 ps at SS, hold +10.2 ps at FF.
- Finish: 55,847 cells, 13 macros, 7,585 taps, 71,337 decaps, 33,256
  fillers. The flow's final reports: setup +25.4 ps and hold +26.1 ps at SS;
  clk_core register latency mean 359.4 ps at SS (334.6 to 398.1), 270.5 at
  TT, 220.8 at FF.
- Floorplan check: synthesized cells and macros fill 52.1% of the L.

Hand-off
--------

``make handoff`` exited 0 and read every view back:

* LEF: 288 of 288 ports with pins, the L outline (48,529.7 um2, six
  corners); ``handoff_check_lef: PASS``. Pin compare against Release 1.2's
  table: ``pin_table: compared 290 pins of the LEF with 290 of the table``,
  ``pin_table: PASS, the LEF has the pins and size of
  tests/cases/release_1.2_pins.tsv``. ``make test-pin-table`` on this LEF
  failed on every bad copy and on the empty table with the expected lines,
  and ``make test-handoff`` failed the abstract check on a LEF without
  ``drive_data[5]``.
* GDS: top cell ``kanawha_ldc``, 307.584 x 192.240 um, 36 layers, 153 cells,
  the notch empty on 35 of 36 layers and covered by the die boundary on the
  other; ``handoff_check_layout: PASS``.
* Netlists: simulation netlist without physical-only cells, LVS netlist with
  112,178 of them and every supply.
* Standalone SDC read back with the netlist and SPEF: func SS setup +25.4 ps
  and hold +26.1 ps; shift SS setup +587.7 ps and hold +38.7 ps.
* Liberty SS, TT and FF, each written in a session of its own, 296 pins
  each; the SS model within 0.00 ps of the flat layout without derates.
* Strap occupancy 12.27% of M6 and 4.13% of M7 (limits 15% and 25%).

The layout picture is ``runs/release_1.3.png``.

Views
-----

SHA-256 of the views of ``make handoff`` on this build:

.. code-block:: text

   ec321232eb2b607bf6900680ab2090982b6954ad25ddf6a7681072541790658f  kanawha_ldc.ff.lib
   594b1062a037026624f36aa5d24e75532ee400aa2937a097eb0f0af4bdb329b8  kanawha_ldc.func.sdc
   e8bc1280101cdda348b27a1e9ab0fdd5bdab8b9ea0195cfb5d228eaf5025b4e6  kanawha_ldc.gds
   dc25a44323dd01b25e0a6b62d3b4a2d2f568bed36098ce0dd5e1328979847f1b  kanawha_ldc.lef
   1ff02b904917d42d77a3c7dc1f3dafa1f79751f2e7b928b88b160c86086b52ca  kanawha_ldc.lvs.v
   6e9d0fb24b41ee226189012d22730af63f2f6b52092d94474b3d205773940ee5  kanawha_ldc.shift.sdc
   5095b7d2925d1e738f1fda64502e3d33e4871d16d72ce2765ecf2ef9fb2f3ecd  kanawha_ldc.spef
   15510f59164d15f10e11258f1e80f62b2de8e43ffe2a0a3b1cb052166ed8fee5  kanawha_ldc.ss.lib
   fb151ab6cbfe7df2fb0b3d6e09de7316fe89d152e797d95de0355373236c7e6d  kanawha_ldc.tt.lib
   1a43c039f9d044639e5c97cd3a9bcae346bc95a20e28f04360c6a3bffdf7fbd3  kanawha_ldc.v

Reproduced layout
-----------------

An earlier release run, release_1.3a, built the same commit's flow inputs
(its clone was made at e13d37e; every stage's input hash is equal) in three
make calls: the first failed in the finish stage on a SPEF written twice by a
``make handoff`` started beside it before the finish stage's stamp, and the
second stopped at a variable-name clash in ``power.mk`` (mended in ff150d1).
Its third call ended in the same verdict line. Its ``--release`` run was cut
off by the end of the session. The two runs' ``final.odb`` files are equal
byte for byte, and their GDS files equal shape for shape (the bytes differ in
the time stamps); every figure of sign-off's report is the same except the
bench's run time (39.2 s and 44.2 s). Of the views, the SPEF and GDS differ
in their date fields alone.
