Release 2.1 run (signoff_10 and release_2.1)
============================================

Release 2.1 mends three faults of Release 2.0 in one new layout at 1.010 ns
(990 MHz), with the 891 MHz part served from the same views, as in Release
2.0:

- R21: an asynchronously asserted core reset reached the clock-gate enables
  of the twelve gated memories and 102 register D pins of the output
  buffers;
- R22: rails, vias and a few wires of the block lay in a 0.27 um band inside
  the notch;
- R23: at 24 lanes a ready sink still stopped the solver at every group of
  the last update and prediction passes.

The release commit is 4e63183. The commits after it change records,
documents, the hand-off scripts and the mutant proofs' patch offsets; at
5c66098, ``make -n final`` in the release clone printed ``Nothing to be done
for 'final'``, so the layout is the release commit's.

What was run
------------

In a clean clone of main at 4e63183, with an empty build folder, on eight
threads, on 2026-12-27 and 28:

1. ``make signoff SIGNOFF_FLAGS=--record``, one call, 23:05:38 to 00:39:32
   UTC: the flow from synthesis to GDS, the scan shift simulation, the whole
   sign-off run (signoff_10) and the own checks.
2. The clone moved to 5c66098 (same flow inputs, the recorded
   ``runs/signoff.csv`` committed), then on the same build: ``signoff run
   signoff/kanawha_ldc.toml --release -j 8 --out build/signoff/release``,
   ``make handoff`` beside it, then ``make part-891-timing``, ``make
   test-part-891-timing test-pin-table test-handoff`` and ``make
   test-floorplan-notch-wire``.

Time taken
----------

- ``make signoff``: 1 h 33 min 54 s of wall time. The flow took 58 minutes
  (synthesis 2, floorplan and grid 1, placement 8, clock tree 2, global route
  5, detailed route 21, post-route 14, ECO stage 2, finish and GDS 4); the
  scan shift simulation, the sign-off run (its slowest check, ``mutants``,
  ended after 1,507 s) and the own checks the other 36 minutes. Release 2.0's
  call took 2 h 10 min, of which the flow 1 h 33 min: its post-route route
  left 262 markers that the ECO stage routed again, and here the post-route
  stage met its target and left none.
- Other work shared the machine: Release 2.0's flow through detailed route on
  four threads at low priority (for the notch check below), the reset-phase
  probe, and a CI dry run at low priority.
- Step 2: ``--release`` took 25 min 50 s on eight threads, 00:40:57 to
  01:06:47 (its slowest check, ``mutants``, ended after 1,542 s), beside the
  hand-off and the CI dry run.

Verdicts
--------

The sign-off command's own lines::

    SIGNOFF PASS kanawha_ldc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS kanawha_ldc: 30 passed; not applicable: frozen, antenna, levels, faults

``goals`` passed 5 of 5: ``power_mw`` 73.536 (at most 92), ``setup_slack_ns``
0.044149 (at least 0.02), ``bench_solve_cycles`` 777,659 (at most 891,000)
and the die area at both bounds. ``record`` in step 1 wrote 16 figures to
``runs/signoff.csv``; in step 2 it passed 18 of 18 items, comparing the run
with that file. ``signoff/pending`` is absent: nothing is open.

Every own check passed (``own-checks: every check passed``):

- the four-state reset simulation (``reset_x: PASS 2349 samples of 32
  controls, none unknown``);
- the reset reach (``reset_reach: PASS 17 start points, 33 endpoints, all on
  the synchronizers or the handshake outputs``);
- the group spacing at 24 and 16 lanes (``lanes_spacing: PASS 2 of 2 lane
  counts``);
- the SLVT share, 5.92% of the standard cells (at most 32%);
- the layer census of the GDS, no shape on V7, M8, V8, M9 or V9;
- the clock-gate check, ``PASS 12 of 12 runs`` on the RTL, the synthesized
  netlist and the final netlist, rules G1 to G6 on all 17 gates;
- the 891 MHz part: the same check with the bench at 1.122 ns, ``PASS 12 of
  12 runs`` on the RTL and on the final netlist.

The finish stage's floorplan check passed every item on the final database,
the notch items among them (below). The scan shift simulation passed 16 of
16 chains (315, 316, 468, 469 x 12 and 380 flip-flops, 7,107 in all) with
``G5: pass, 17 of 17 clock gates ran at every shift edge``.

The three mends, before and after
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Case
     - Release 2.0
     - Release 2.1
   * - R21, reset reach (``make reset-reach`` on the synthesized netlist)
     - ``FAIL 114 endpoints``: u_reset_core's gate stage reached the ENA pins
       of the twelve memory clock gates (ICGx1) and 102 register D pins of
       the two output buffers (``pred_data`` x 64, ``drive_data`` x 32, the
       head and skid valids and ``beat_sent`` of each). At f684dab, with the
       memory gates mended and the buffers not yet, the 102 D pins remained
     - ``PASS 17 start points, 33 endpoints``: the ports reach only the
       synchronizers' set and clear pins, and the gate stages only their delay
       stages and the four handshake outputs
   * - R22, notch (floorplan check)
     - On Release 2.0's ``pdn.odb`` and ``route.odb`` (rebuilt from f374ae2):
       ``notch_layers`` missed on M1 to M7 (obstruction 0.27 um inside),
       ``notch_rails`` 118 of 93,002 rail, strap and via boxes in the notch,
       ``notch_wires`` 185 routed shapes of signal nets in the notch (M2 to
       M6)
     - 0 of 92,910 boxes, 0 routed shapes of 57,199 nets; the obstruction
       starts at the notch edges on every layer
   * - R23, group spacing (``make lanes-spacing``, 48 x 2 panel, one
       iteration, always-ready sinks)
     - At 24 lanes: groups of the last update pass 257 cycles apart and of
       the prediction pass 254, passes of 996 and 987 cycles against 900;
       the run with the buffers set back (``make test-lanes-spacing``) fails
       the same way
     - 225 cycles apart at 24 and at 16 lanes; passes of 900 (24 lanes) and
       1,350 cycles (16 lanes) with no gap; last statistic to last drive beat
       972 and 1,414 cycles

- R21. The memory gate's enable is ``enable || enable_last || !reset_n``, and
  the output buffer's transfer is ``head_valid && out_ready``; only the
  port's valid is gated by ``reset_gate_n``. Lock, design and bench passed on
  each RTL step (3 of 3), the clock-gate check 12 of 12, and the sign-off
  run's 24 gate-level runs (four starts on each netlist, the random reset
  starts among them) passed. ``make test-reset-reach`` fails the check on a
  netlist with the gate stage moved onto a memory gate's ENA and a
  register's D.
- R22. The routing obstruction covers the notch from its edges on every
  layer, and the row under the notch's south edge ends at its west edge, so
  pdngen ends every rail and strap outside the notch (the last rail ends
  18 nm west of it). ``make test-floorplan-check`` fails the check on a
  power grid with the M3 obstruction inset by 0.27 um and a rail 0.27 um into
  the notch; ``make test-floorplan-notch-wire`` fails it on the final layout
  with an M3 wire 2 um into the notch.
- R23. The buffers and credits hold ``max(16, LANES)`` and
  ``max(8, LANES / 2)`` beats. At 12 lanes this changes nothing: the RTL of
  Release 2.0 with this change alone synthesized to Release 2.0's netlist
  byte for byte (51,467 cells).
- Release 2.0's commit now fails ``lock`` on ``tb/kanawha_ldc_tb.sv``
  (``signoff run --only lock`` in a clone of f374ae2), since the locked bench's
  macro probe waits for edge 5 of the power-up reset.

Setup at SS by stage
--------------------

Each stage's own report, in ps. The synthesized netlist differs from Release
2.0's (52,106 cells against 51,467): ABC maps the changed enables and
buffer logic anew.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.0
     - Release 2.1
   * - Placement, ideal clocks
     - +15.1
     - -5.7
   * - Clock tree, before / after repair
     - -65.5 / +6.0
     - -51.3 / +0.1
   * - Global route, before / after repair
     - -94.2 / +0.6
     - -61.6 / +1.3 (no overflow)
   * - Detailed route (the post-route stage's first figure)
     - -13.5
     - +13.3 (hold -8.5 ps at FF, 7 slews)
   * - Post-route stage
     - +26.8 (228 cells, 175 nets routed again, 262 markers left)
     - +44.7 (165 cells, 171 nets routed again, 0 markers)
   * - ECO stage
     - +40.4 (12 cells, 27 nets, 0 markers)
     - nothing to repair, the layout passed on unchanged
   * - Finish, and sign-off at SS
     - +39.2, +39.2
     - +44.1, +44.1

The post-route stage counted 6 rerouted signal wires closer to a clock wire
than the clock rule's spacing (23 places); they are counted, not moved.

Figures beside Release 2.0
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (signoff_09)
     - Release 2.1 (signoff_10)
   * - Power on the workload (estimate)
     - 73.576 mW
     - 73.536 mW (budget 92.0)
   * - Setup, func, SS / TT / FF
     - +39.2 / +127.5 / +178.8 ps
     - +44.1 / +138.8 / +192.0 ps
   * - Hold, func, SS / TT / FF
     - +20.6 / +14.2 / +10.1 ps
     - +22.3 / +18.5 / +6.7 ps
   * - Setup, shift, SS
     - +493.8 ps
     - +430.1 ps
   * - Synthesized cells (logic), registers
     - 51,467 (48,096), 7,121
     - 52,106 (48,732), 7,121
   * - Placed cells, cell area
     - 55,598, 7,897.6 um2
     - 56,023, 7,951.8 um2
   * - Hold buffers at the clock-tree stage
     - 2,870
     - 2,754
   * - Wire length
     - 519,720 um
     - 516,466 um
   * - Static IR drop, VDD / VSS
     - 1.96% / 1.64%
     - 2.01% / 1.60%
   * - Clock-pin slew at TT, port-register spread (bar)
     - 23.7 ps, 37.4 ps (50.5)
     - 21.4 ps, 34.0 ps (50.5)
   * - clk_core register arrival at SS, min / mean / max
     - 362.5 / 379.9 / 417.3 ps
     - 359.4 / 379.0 / 417.0 ps
   * - Worst slew, capacitance
     - 300.9 ps, 17.2 fF
     - 302.0 ps, 13.9 fF
   * - Solve time on the workload
     - 777,659 cycles
     - 777,659 cycles
   * - Mutants, all / control
     - 26 of 30 / 19 of 20 (survivors 7, 11, 25, 28; control 109)
     - 27 of 30 / 18 of 20 (survivors 7, 25, 28; control 108, 109)
   * - Line and branch coverage
     - 100% / 100%
     - 100% / 100% (981 lines, 370 branches)
   * - SLVT share
     - 5.14%
     - 5.92%
   * - DRC, LVS, gate-level runs
     - 3 of 3, 7 of 7, 24 of 24
     - 3 of 3, 7 of 7, 24 of 24

The mutant draw follows the RTL, so it changed. Release 2.0's survivor 11
stuck the removed ``!reset_gate_n`` term and is gone. Control survivor 108 is
Release 2.0's 109 (the loader's code word shifts in cycles with no returned
word). Control survivor 109 is new: ``code_write_bank == read_bank`` stuck at
1 in the loader's ``read_lost``, so a code write to any bank of the set being
read would retry the read. A pass first reads the set that the previous pass
wrote 90 cycles after its start, and that pass's writes end within 8 + LANES
cycles of its end, so a write and a read of one set never meet; the coverage
exclusion of ``read_lost`` rests on the same fact. No test can show this
mutant, and it was not proved equivalent.

The hold slack at FF, +6.7 ps, is 3.4 ps under Release 2.0's; the flow
repairs hold to its margin at FF and sign-off reads the same figure as the
finish stage.

The hand-off
------------

``make handoff`` at 5c66098 took 6 min 48 s on two threads (00:40:57 to
00:47:45) and exited 0, reading every view back:

- ``handoff: die 307584 x 192240, notch from 184896 105840 (database units),
  obstructed from its edges on M1 M2 M3 M4 M5 M6 M7``; the abstract's
  obstructions are cut at the notch edges on every layer;
- LEF: 288 of 288 ports with pins; ``pin_table: PASS``, 290 of 290 pins and
  the size equal Release 1.2's table;
- GDS: no shape in the notch on 35 of 36 layers, the die boundary over it on
  the last; no shape on V7, M8, V8, M9 or V9;
- standalone timing: func SS +44.7 ps setup, +22.3 ps hold; shift SS
  +430.1 ps, +31.8 ps; the SS model within 0.01 ps of the flat layout without
  derates on the setup time of ``stats_data[45]``;
- strap occupancy 12.27% on M6 and 4.13% on M7.

``make part-891-timing`` at 1.122 ns: setup +156.7 ps and hold +22.3 ps at
SS, setup +305.2 ps and hold +6.7 ps at FF. ``make test-part-891-timing``
failed the same run at 0.800 ns, ``make test-pin-table`` failed every bad
LEF, ``make test-handoff`` failed the LEF without ``drive_data[5]``, and
``make test-floorplan-notch-wire`` failed the final layout with an M3 wire
2 um into the notch (``MISS notch_wires 1 routed shapes reach into the
notch (57200 routed nets read)``), each as it must.

After the run, commit 3a7684f moved the hand-off's notch check ahead of the
first view it writes (the views are the same) and added two bad cases:
``make test-handoff`` with an abstract whose M3 obstruction reaches 0.27 um
into the notch (``MISS obstruction on M3 at 0 0 307584 106110 reaches into
the notch`` on these views), and ``make test-handoff-notch``, where the
hand-off stopped on the floorplan check's bad case (``the routing obstruction
on M3 starts at 185166 106110, not at the notch corner 184896 105840``)
before writing a view.

SHA-256 of the views:

.. code-block:: text

   f78fff17b6097104618065a35dd3ebc85001b2239b3d41142fec20db6c0ee0d3  kanawha_ldc.gds
   03b6a0d3c00258343e23a2ed945bf6b4c194906e7d826c163f7cab5add1efd54  kanawha_ldc.v
   f351d661122e31240c65f97931eb8a6f7380ef11bae5ac654b19691254df3cf7  kanawha_ldc.lvs.v
   051fa6b3af68d390b26e999f48dfbafb3c51b390b248999957b6668fd1e5e830  kanawha_ldc.lef
   60e4afc13a9600d0b18ba2de375a499fb0df8c7d15c5465be0c5ba82c9f0e1e0  kanawha_ldc.spef
   13d06d9e912bf0b86ce9697d3dceb06b134d9a4ba0d79e11c66b4dd2242aba2d  kanawha_ldc.func.sdc
   8b23cb725848842453262e3ca45626214e4027bca80f1c12f92ecc0662aa7f88  kanawha_ldc.shift.sdc
   117a15b0d8f1d7bd3384b4578ce39cf726eb12eae31cf1f7a88ca3b196f0de88  kanawha_ldc.ss.lib
   f76391b7833ec8cc5b3a9a9515976a21b7dadc0bbc2ac3a7c09190e42c0c3add  kanawha_ldc.tt.lib
   60324472eed014c936456debe9cc39a7cad4fd3339615d55548d718dd9eb2144  kanawha_ldc.ff.lib

The layout picture ``runs/release_2.1.png`` was drawn by ``make
layout-picture`` (``flow/common/unit_image.py``) from the release build's
``final.odb``.

Reset phases
------------

``make reset-phase`` on the RTL of 4e63183 gave Release 2.0's result: 10 of
410 runs fail, at 0.978, 0.992, 1.000, 1.002, 1.016, 1.026, 1.096, 1.110,
1.112 and 1.142 ns, each a reset falling in the bench's time step of the
checked clock edge (``runs/reset_phase_01.rst``).
