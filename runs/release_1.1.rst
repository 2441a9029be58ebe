Release 1.1 run (release_1.1)
=============================

Release 1.1 signs the block off. Its sign-off commit is d042637: the RTL,
constraints, flow and mutant draw of Release 1.0 (commit 5d2ea05), with the
power-behaviour checks added (``runs/power_rules_01.rst``) and the last
pending row removed. The commits after d042637 add records and documents
only.

What was run
------------

In a clean clone of main at d042637, with an empty build folder, on
2026-12-26:

1. ``make signoff SIGNOFF_FLAGS=--record`` on eight threads (cores 0 to 7):
   the layout from synthesis, the scan shift simulation, the whole sign-off
   run and the own checks. 1 h 55 min. This is run signoff_05
   (``runs/signoff_05.rst``), which wrote ``runs/signoff.csv``.
2. Then, on the same build, side by side: ``signoff run
   signoff/kanawha_ldc.toml --release -j 8 --out build/signoff/release`` (28
   min) and ``make handoff`` (two threads).

Verdicts
--------

The sign-off command's own lines:

::

    make signoff:           SIGNOFF PASS kanawha_ldc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff run --release:  SIGNOFF PASS kanawha_ldc: 30 passed; not applicable: frozen, antenna, levels, faults

In the release run ``record`` passed 18 of 18 items against the
``runs/signoff.csv`` that signoff_05 had written, and ``mutants`` passed 2 of
2. Both runs exited 0. The own checks of ``make signoff`` all passed
(``own-checks: every check passed``).

``make handoff`` exited 0 and read every view back:

* LEF: 288 of 288 ports with pins, the L outline (48,529.7 um2, six
  corners), obstructions cut out of the notch; ``handoff_check_lef: PASS``.
* GDS: top cell ``kanawha_ldc``, 307.584 x 192.240 um, 36 layers; 35 layers
  empty in the notch and the die boundary covering it;
  ``handoff_check_layout: PASS``; no shape on V7, M8, V8, M9 or V9.
* Netlists: simulation netlist without physical-only cells, LVS netlist with
  112,506 of them and every supply.
* Standalone SDC read back with the netlist and SPEF: func SS setup +35.1 ps
  and hold +32.6 ps; shift SS setup +549.1 ps and hold +33.0 ps.
* Liberty SS, TT and FF, 296 pins each; the SS model within 0.00 ps of the
  flat layout without derates on ``stats_data[45]`` (83.94 ps rise, 64.87 ps
  fall), 12.44 and 11.74 ps under the flat figure with 5% derates.
* Strap occupancy 12.27% of M6 and 4.13% of M7.

These are the figures of the Release 1.0 hand-off, as the layout is the same.

Mutants before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Release 1.0 (signoff_04)
     - Release 1.1 (signoff_05)
   * - 7
     - Clock gate of lanes 8 to 11 enabled by ``reset_n`` instead of
       ``!reset_n``
     - Survived
     - Survived in the sign-off run; the clock-gate check fails on the same
       change (G2, G1)
   * - 14
     - Weight table's ``memory_enable`` stuck at 1
     - Survived
     - Caught in ``apb`` by M1
   * - 17
     - SE pin of the same clock gate stuck at 1
     - Survived
     - Survived in the sign-off run; the clock-gate check fails on the same
       change (G1)
   * - 25
     - Drive update's ``group_offset`` loaded when ``group_finish`` is low
     - Survived (proved equivalent by ``make mutant-proofs``)
     - Survived, as before
   * - 28
     - Ingest's write-back without its ``!target_read_enable`` term
     - Survived (proof undecided)
     - Survived, as before
   * - All modules
     -
     - 25 of 30
     - 26 of 30 (bar 26)
   * - Control logic
     -
     - 19 of 20 (survivor 109)
     - 19 of 20 (survivor 109; bar 14)

Main figures against signoff_04
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_04
     - signoff_05
   * - Setup, func, SS / TT / FF
     - +36.7 / +188.0 / +267.2 ps
     - +36.7 / +188.0 / +267.2 ps
   * - Setup, shift, SS
     - +549.1 ps
     - +549.1 ps
   * - Hold, worst (FF)
     - +9.9 ps
     - +9.9 ps
   * - Clock-pin slew at TT
     - 21.5 ps
     - 21.5 ps
   * - Port register spread
     - 38.6 ps
     - 38.6 ps
   * - Slew, worst
     - 295.9 ps
     - 295.9 ps
   * - IR drop, VDD / VSS
     - 1.89% / 1.80%
     - 1.89% / 1.80%
   * - Power, workload at TT (estimate)
     - 97.6 mW
     - 97.6 mW
   * - DRC, LVS, gate-level runs
     - 3 of 3, 7 of 7, 24 of 24
     - 3 of 3, 7 of 7, 24 of 24
   * - Mutants, all / control
     - 25 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - Verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF PASS

What this release does not cover
--------------------------------

* The clock-gate rules are judged by the project's own check, which the
  sign-off command does not count. In this run it ran on the RTL (12 runs)
  and on the final netlist (three runs). Later, on the same build, it ran
  all 12 runs on both netlists (``runs/clock_gate_02.rst``). Rule G5 (scan)
  is judged by no run.
* The macros are abstract views with typical-only Liberty, so the timing of
  paths through them, their power and the IR drop are estimates.
