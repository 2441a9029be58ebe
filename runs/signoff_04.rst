Sign-off of the route_05 layout
===============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of main at
commit 90add6f on eight threads. It built the route_05 layout
(``runs/route_05.rst``) from synthesis, shifted a pattern through every chain,
ran the whole ``signoff`` command (version 1.6d, 25 minutes) and the own
checks, in 1 h 53 min in all. It wrote ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF OPEN kanawha_ldc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 1479 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Every check but ``mutants`` passed, among them ``slack``, ``clocks`` and
``electrical``, which failed on route_04. The only pending row is the mutant
bar, so the block is not signed off.

Checks
------

lock, rebuilt, size, placement, structure, design, grid, equiv, macros,
parasitics, electrical, slack, corners, bench, crossings, lvs, coverage,
constrained, clocks, exceptions, sdc, routing, rtl, power, gatesim, ir, drc
and goals passed; mutants is open on its pending row; frozen, antenna,
levels, faults and record had nothing to judge, each with the reason above.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_03 (route_04)
     - signoff_04 (route_05)
   * - Setup slack, func, SS / TT / FF
     - +18.8 / +220.0 / +292.1 ps
     - +36.7 / +188.0 / +267.2 ps
   * - Setup slack, shift, SS
     - +566.8 ps
     - +549.1 ps
   * - Hold slack, worst (func and shift, FF)
     - -2.3 ps, 2 endpoints
     - +9.9 ps
   * - Clock-pin slew at TT, worst
     - 66.6 ps, 1 pin over 60 ps
     - 21.5 ps, ``u_sequencer.pred_credit[2]``
   * - Port register spread at SS, clk_core
     - 35.7 ps
     - 38.6 ps (limit 56.1 ps)
   * - Slew, worst at SS
     - 359.6 ps, 4 pins over
     - 295.9 ps, none over 320 ps
   * - Static IR drop, VDD / VSS
     - 1.89% / 1.81%
     - 1.89% / 1.80%
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
   * - DRC, LVS
     - 3 of 3, 7 of 7
     - 3 of 3, 7 of 7
   * - Placed cells, cell area
     - 55,588, 7,884 um2
     - 55,616, 7,884 um2
   * - Wire length
     - 513,353 um
     - 512,381 um
   * - Power (workload, TT, estimate)
     - 97.5 mW
     - 97.6 mW
   * - Mutants caught, all / control
     - 25 of 30 / 19 of 20
     - 25 of 30 / 19 of 20

The drop figures are those of the check's worst points: VDD 13.3 mV at the
weight table's macro, VSS 12.6 mV at a clock buffer above the codes macros.

Own checks
----------

All passed: the scan shift simulation of the 16 chains on the routed netlist
(7,095 scan flip-flops), the four-state reset simulation (2,349 samples of 32
controls, none unknown), the floorplan, pin, macro and chain check (0 misses),
the Vt mix (5.67% SLVT against 32%), the strap occupancy (12.27% of M6,
4.13% of M7) and the layer census (no shape on V7, M8, V8, M9 or V9).

The open item
-------------

The mutant check draws 30 mutants over all modules and needs 26 caught. With
signoff 1.6d it set aside and redrew 10 mutants by its rules for RAM pins and
scan, and the same five survivors as in ``runs/mutants_03.rst`` remain: 7 and
17 (the clock gate of lanes 8 to 11), 14 (the weight table's memory enable),
25 (the drive update's word offset, proved equivalent by
``make mutant-proofs``) and 28 (the ingest's read priority, whose proof is
undecided). ``doc/verification.rst`` gives for each why no port shows it.
Three attempts have been made; the row stays in ``signoff/pending``.
