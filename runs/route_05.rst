Run route_05
============

Run route_05 is the layout of ``make signoff`` in a clean clone of main at
commit 90add6f, on eight threads, from synthesis to the sign-off run in one
go (1 h 53 min). It differs from route_04 in two flow changes of commit
0a2d029: clock leaves that reach over 50 um are split after the tree is built
(``runs/clock_leaf_01.rst``), and the post-route stage repairs once more on
the extracted wires of its full reroute and routes only the changed nets in
the same session (``runs/eco_03.rst``). RTL, constraints, floorplan and grid
are those of route_04.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 51,585 cells (48,213 logic, 7,109 flops)
   * - Power grid
     - 48 VDD and 54 VSS feed points; straps on 12.27% of the M6 tracks and
       4.13% of the M7 tracks
   * - Clock trees
     - one leaf split (``clknet_leaf_232_clk_core_regs``, 88.5 um, one clock
       pin moved); chains reordered along the leaves (4,066 leaf crossings
       before, 830 after); 2,636 hold buffers; SS setup +67.3 ps, FF hold
       +14.0 ps on placement estimates
   * - Global route
     - no overflow (M2 27.4%, M6 20.9%); SS setup +8.2 ps and FF hold
       +15.0 ps after repair
   * - Detailed route
     - 0 violations, 511,032 um of wire
   * - Post-route repair and full reroute
     - extracted SS setup +9.0 ps, FF hold -6.1 ps and 51 slew misses before;
       84 buffers and 327 hold buffers; full reroute to 0 violations
   * - Same-session ECO round
     - after the full reroute SS setup +37.8 ps, FF hold -0.8 ps (1 endpoint),
       2 slew misses; 8 buffers and 10 hold buffers (33 cells changed, 38 nets
       routed again: 400, 42, 14, 0 markers); then SS setup +37.7 ps, FF hold
       +9.9 ps, no slew miss; 512,381 um of wire
   * - ECO stage
     - nothing left to repair (SS setup +35.1 ps, FF hold +9.9 ps on its own
       extraction), so the post-route layout passes on unchanged
   * - Finish
     - 55,616 cells, 13 macros, 7,585 taps, 71,402 decaps, 33,519 fillers

Stage times: synthesis to placement 14 minutes, clock trees 3, global route 7,
detailed route 21, post-route with the ECO round 36, ECO stage 2, finish and
GDS 1, scan shift simulation 5, sign-off command 25 (``runs/signoff_04.rst``).

The post-route stage's tool lines::

    post_route: before repair: setup 9.0 ps at ss, 0 endpoints; hold -6.1 ps at ff, 1 endpoints; slew 51, capacitance 0
    [INFO RSZ-0038] Inserted 84 buffers in 60 nets.
    [INFO RSZ-0032] Inserted 327 hold buffers.
    post_route: full reroute left 0 violations
    post_route: after full reroute: setup 37.8 ps at ss, 0 endpoints; hold -0.8 ps at ff, 1 endpoints; slew 2, capacitance 0
    [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    post_route: 33 cells added, resized or rewired
    post_route: 38 nets to route again
    [INFO DRT-0199]   Number of violations = 400.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.
    post_route: incremental route left 0 violations
    post_route: after the repair's route: setup 37.7 ps at ss, 0 endpoints; hold 9.9 ps at ff, 0 endpoints; slew 0, capacitance 0

.. image:: route_05.png

The picture (``make layout-picture``, ``flow/common/unit_image.py``) shows the
L with the notch at the northeast, the row of twelve 256x128 macros along the
south edge, the weight table's macro in the upper half, and the cells coloured
by unit.

Hand-off views
--------------

``make handoff`` ran in the same clone on the route_05 layout (two threads)
and passed::

    handoff_check_lef: 288 of 288 ports have pins
    handoff_check_lef: PASS
    handoff_check_layout: GDS notch: 35 of 36 layers empty, the others cover it whole (die boundary)
    handoff_check_layout: PASS
    handoff_check_sta: func SS setup worst slack 35.1 ps
    handoff_check_sta: func SS hold worst slack 32.6 ps
    handoff_check_sta: shift SS setup worst slack 549.1 ps
    handoff_check_sta: shift SS hold worst slack 33.0 ps
    handoff_check_sta: model within 0.00 ps of the flat layout without derates

Setup time of ``stats_data[45]`` to clk_pix at SS, from
``reports/liberty_comparison.rpt``::

    edge       model   flat_plain     flat_ocv model-flat_ocv
    rise       83.94        83.94        96.38       -12.44
    fall       64.87        64.87        76.61       -11.74

Strap occupancy of the grid (``reports/strap_occupancy.rpt``)::

    layer    track_um   strap_um  percent    limit
    M6         731768      89778    12.27     15.0 PASS
    M7         731845      30219     4.13     25.0 PASS

The layer census of the GDS found no shape on V7, M8, V8, M9 or V9.
