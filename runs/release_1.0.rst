Release 1.0 (release_1.0)
=========================

The release commit is 5d2ea05 on main. Its RTL, constraints, flow and
sign-off configuration are those of commit 90add6f; the commits between added
records and documents only. From a clean clone of 5d2ea05, on eight threads
and an empty ``build/``, the release run was:

1. ``make signoff``: synthesis to GDS, the scan shift simulation, the whole
   ``signoff`` command and the own checks (08:07 to 09:40, 1 h 33 min);
2. then, side by side, ``make handoff`` (two threads, 6 minutes) and
   ``signoff run signoff/kanawha_ldc.toml --release -j 8 --out
   build/signoff/release`` (22 minutes), on the same layout and
   configuration.

In all 1 h 55 min. The layout is route_05 again: every stage gave the figures
of ``runs/route_05.rst``, for example::

    post_route: after the repair's route: setup 37.7 ps at ss, 0 endpoints; hold 9.9 ps at ff, 0 endpoints; slew 0, capacitance 0

Verdicts
--------

``make signoff`` (no ``--record``, so the ``record`` check compared the run
with ``runs/signoff.csv`` of signoff_04 and found every figure within its
bound)::

    PASS  record       18 of 18 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 1322 s
    SIGNOFF OPEN kanawha_ldc (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults

``signoff run --release``, whose bars admit no open item::

    FAIL  mutants      1 of 2 items passed, 1351 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL kanawha_ldc (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The block is not signed off. The one open item is the mutant bar (25 of 30
caught against 26), which stands in ``signoff/pending`` with its cause
(``doc/verification.rst``, ``runs/mutants_03.rst``).

Check list
----------

Passed in both runs: lock, rebuilt, placement, size, structure, design, grid,
equiv, bench, parasitics, crossings, electrical, slack, corners, lvs,
coverage, constrained, clocks, exceptions, sdc, routing, macros, power,
gatesim, rtl, ir, drc, goals and record. Open (``make signoff``) or failed
(``--release``): mutants. Nothing to judge: frozen (the configuration freezes
nothing), antenna (the kit has no antenna rules), levels (no macro is a
hardened block) and faults (none listed).

Main figures, equal to signoff_04's::

    figures: bench_solve_cycles=7.7766e+05 synth_cells=51585 die_area_um2=59130 cell_area_um2=7884.1 wire_length_um=5.1238e+05 power_mw=97.564 period_ns=1.122 setup_slack_ns=0.036714 hold_slack_ns=0.009916 timed_endpoints=32184 exceptions=21 excepted_endpoints=2190 max_delays_ns=1.122

Own checks
----------

All passed: scan shift simulation of the 16 chains on the routed netlist,
four-state reset simulation (``reset_x: PASS 2349 samples of 32 controls,
none unknown``), floorplan, pin, macro and chain check (0 misses), Vt mix
(5.67% SLVT, at most 32%), strap occupancy and layer census.

Views built
-----------

``make handoff`` wrote every view into ``build/handoff/`` and read each back::

    handoff_check_lef: 288 of 288 ports have pins
    handoff_check_lef: PASS
    handoff_check_layout: GDS notch: 35 of 36 layers empty, the others cover it whole (die boundary)
    handoff_check_layout: PASS
    handoff_check_sta: func SS setup worst slack 35.1 ps
    handoff_check_sta: func SS hold worst slack 32.6 ps
    handoff_check_sta: shift SS setup worst slack 549.1 ps
    handoff_check_sta: shift SS hold worst slack 33.0 ps
    handoff_check_sta: model within 0.00 ps of the flat layout without derates
    handoff_check_sta: the ss, tt and ff models each have 296 pins
    handoff: every view is in build/handoff, made from build/flow/kanawha_ldc

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
   * - GDS, seven metals, macros as abstracts
     - ``kanawha_ldc.gds``
     - 78.3 MB
   * - Netlist for simulation and timing (no fill, decap or tap cells)
     - ``kanawha_ldc.v``
     - 6.7 MB
   * - Netlist with every physical cell and the supplies, for LVS
     - ``kanawha_ldc.lvs.v``
     - 15.6 MB
   * - LEF abstract, L outline, notch free
     - ``kanawha_ldc.lef``
     - 5.2 MB
   * - SPEF of the extraction corner
     - ``kanawha_ldc.spef``
     - 84.7 MB
   * - Standalone constraints, func and shift
     - ``kanawha_ldc.func.sdc``, ``kanawha_ldc.shift.sdc``
     - 128 kB, 127 kB
   * - Timing models, functional mode, SS / TT / FF
     - ``kanawha_ldc.ss.lib``, ``.tt.lib``, ``.ff.lib``
     - 235 kB each

Setup time of ``stats_data[45]`` to clk_pix at SS
(``reports/liberty_comparison.rpt``)::

    edge       model   flat_plain     flat_ocv model-flat_ocv
    rise       83.94        83.94        96.38       -12.44
    fall       64.87        64.87        76.61       -11.74

Strap occupancy (``reports/strap_occupancy.rpt``)::

    layer    track_um   strap_um  percent    limit
    M6         731768      89778    12.27     15.0 PASS
    M7         731845      30219     4.13     25.0 PASS

Layer census of the GDS (``reports/layer_census.rst``), the metal and via
rows::

    19/0    M1        1063899  149
    20/0    M2        802866   18
    30/0    M3        628926   5
    40/0    M4        162008   5
    50/0    M5        62766    5
    60/0    M6        17411    5
    65/0    V6        15997    2
    70/0    M7        1977     3

    No shape lies on V7, M8, V8, M9 or V9.
