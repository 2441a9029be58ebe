Sign-off of the route_04 layout
===============================

``make signoff`` ran in a clean clone of main on eight threads. It built the
route_04 layout (runs/route_04.rst) from synthesis, ran the ECO stage, which
kept the post-route layout (runs/eco_02.rst), shifted a pattern through every
chain, ran the whole ``signoff`` command and the own checks. The first run, at
commit 5fa98d3, took 52 minutes from the ECO stage on. The pending list was
then brought up to date, and ``make signoff SIGNOFF_FLAGS=--record`` ran again
at commit 47e32b7 on the same layout, whose stages make reused because their
inputs' content had not changed. That run wrote ``runs/signoff.csv``.

Verdict
-------

First run (5fa98d3)::

    SIGNOFF FAIL kanawha_ldc (not signed off): 24 passed; failed: ir, slack, clocks, electrical; open: mutants, record; not applicable: frozen, antenna, levels, faults

Its ``ir``, ``clocks`` and ``electrical`` failures included three pending rows
that nothing failed under any more, since the layout closed them::

    fail pending/drop/VSS: nothing fails under the pending row kanawha_ldc:ir:drop/VSS: remove the row
    fail pending/port_skew/*: nothing fails under the pending row kanawha_ldc:clocks:port_skew/*: remove the row
    fail pending/port_buffers: nothing fails under the pending row kanawha_ldc:electrical:port_buffers: remove the row

Recorded run (47e32b7)::

    SIGNOFF OPEN kanawha_ldc (not signed off): 25 passed; open: mutants, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared

It took 30 minutes, and the own checks passed again. The run also renewed
``signoff/kanawha_ldc.power.toml`` from the new grid's feed points (48 VDD,
54 VSS), which the ``ir`` check reads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_02 (route_03)
     - signoff_03 (route_04)
   * - Setup slack, func, SS / TT / FF
     - +17.9 / +177.8 / +253.0 ps
     - +18.8 / +220.0 / +292.1 ps
   * - Setup slack, shift, SS
     - met
     - +566.8 ps
   * - Hold slack, worst
     - +6.5 ps
     - -2.3 ps at FF, 2 endpoints
   * - Clock-pin slew at TT
     - 29.6 ps
     - 66.6 ps, 1 pin
   * - Port register spread at SS
     - 56.9 ps, 30 registers
     - 35.7 ps
   * - Slew misses at SS
     - 8
     - 4 (worst 359.6 ps)
   * - Ports without a buffer
     - 29
     - 0
   * - Static IR drop, VDD / VSS
     - 2.36% / 3.76%
     - 1.89% / 1.81%
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
   * - DRC, LVS
     - 3 of 3, 7 of 7
     - 3 of 3, 7 of 7
   * - Placed cells, cell area
     - 58,992, 8,143 um2
     - 55,588, 7,884 um2
   * - Wire length
     - 509,707 um
     - 513,353 um
   * - Power (workload, TT, estimate)
     - 97.9 mW
     - 97.5 mW
   * - Mutants caught
     - 25 of 30
     - 25 of 30

The own checks all passed: the scan shift simulation of the 16 chains, the
four-state reset simulation, the floorplan, pin, macro and chain check, the
Vt mix (5.65% SLVT), the strap occupancy and the layer census.

Misses
------

The hold miss is at two write-data inputs of ``u_gains_bank2``
(``table_access_data[101]`` into ``wd_in[101]``), the fakeram inputs that need
about 50 ps of hold. The post-route repair met hold with 15 ps of margin on the
estimated wires, and the full reroute that followed took the rest. The slew
misses come from the same reroute (runs/slew_01.rst), and the clock-pin slew
from one leaf that spans 88 um (runs/route_04.rst). The ECO repair cleared
all three in its session (SS setup +16.5 ps, FF hold +9.4 ps, no slew miss) but
could not be routed. Each miss stands in ``signoff/pending`` with its figure.

A post-route repair with 30 ps of hold margin and 60 ps of slew margin was
tried on the same routed database (commit a3f18a8). It inserted 9,293 hold
buffers and 3,802 slew buffers, so it was stopped before its reroute and
reverted (2364d69)::

    [INFO RSZ-0038] Inserted 3802 buffers in 1825 nets.
    [INFO RSZ-0032] Inserted 9293 hold buffers.
