Sign-off with the power-behaviour checks (signoff_05)
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of main at
commit d042637 on eight threads (cores 0 to 7), with an empty build folder.
It built the layout from synthesis, shifted a pattern through every chain,
ran the whole ``signoff`` command (version 1.6d, 26 minutes) and the own
checks, in 1 h 55 min in all. It wrote ``runs/signoff.csv``.

The RTL, constraints and flow are those of route_05 (``runs/route_05.rst``);
the layout came out the same, with the same figures. What changed since
signoff_04 is the bench: the macro models with their probe and the
memory-enable monitor (rules M1 to M5), the empty ``signoff/pending``, and the
clock-gate check among the own checks (``runs/power_rules_01.rst``).

Verdict
-------

::

    PASS  mutants      2 of 2 items passed, 1588 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kanawha_ldc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed: lock, rebuilt, placement, size, structure, grid, design,
equiv, electrical, parasitics, slack, corners, crossings, lvs, exceptions,
constrained, clocks, sdc, macros, coverage, bench, routing, power, gatesim,
rtl, ir, drc, mutants and goals. frozen, antenna, levels, faults and record
had nothing to judge, each with the reason that the command gives. The block
is signed off by this run.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - signoff_04
     - signoff_05
     - Bar
   * - All modules
     - 25 of 30 (survivors 7, 14, 17, 25, 28)
     - 26 of 30 (survivors 7, 17, 25, 28)
     - 26
   * - Control logic
     - 19 of 20 (survivor 109)
     - 19 of 20 (survivor 109)
     - 14

The draw is the same: seed unchanged, no ``[[mutants.keep]]``, 10 mutants set
aside and redrawn by the command's RAM and scan rules as in signoff_04.
Mutant 14 is caught in ``apb``: ``BENCH FAIL apb: memory enable M1:
u_weights is enabled at core cycle 5, 4 edges into a core reset``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_04
     - signoff_05
   * - Setup slack, func, SS / TT / FF
     - +36.7 / +188.0 / +267.2 ps
     - +36.7 / +188.0 / +267.2 ps
   * - Setup slack, shift, SS
     - +549.1 ps
     - +549.1 ps
   * - Hold slack, worst (FF)
     - +9.9 ps
     - +9.9 ps
   * - Clock-pin slew at TT, worst
     - 21.5 ps
     - 21.5 ps, ``u_sequencer.pred_credit[2]``
   * - Port register spread at SS
     - 38.6 ps
     - 38.6 ps (limit 56.1 ps)
   * - Slew, worst at SS
     - 295.9 ps
     - 295.9 ps, none over 320 ps
   * - Static IR drop, VDD
     - 1.89%
     - 1.89% (13.3 mV)
   * - Gate-level runs
     - 24 of 24
     - 24 of 24, with the macro models
   * - DRC, LVS
     - 3 of 3, 7 of 7
     - 3 of 3, 7 of 7
   * - Placed cells, cell area, wire length
     - 55,616, 7,884 um2, 512,381 um
     - 55,616, 7,884 um2, 512,381 um
   * - Power (workload, TT, estimate)
     - 97.5636 mW
     - 97.5632 mW
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - Bench runs together (``rtl_simulation_s``)
     - 30.8 s
     - 24.3 s

The power figure moved in its fourth decimal place. Its activity comes from
the same workload run, now with the project's macro models in place of the
kit's; the difference was not traced further.

Own checks
----------

All passed: the scan shift simulation of the 16 chains (7,095 scan
flip-flops), the four-state reset simulation (2,349 samples of 32 controls,
none unknown), the floorplan, pin, macro and chain check, the Vt mix (5.67%
SLVT), the strap occupancy (12.27% of M6, 4.13% of M7), the layer census (no
shape on V7, M8, V8, M9 or V9), the clock-gate check on the RTL (12 of 12
runs) and on the final netlist (``apb``, ``reset_alone``, ``commit``: 3 of 3).
