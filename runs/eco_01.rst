First incremental ECO route
===========================

The routed layout of route_03 (``post_route.odb``) was repaired once more on
extracted wires by ``flow/kanawha_ldc/eco.tcl``, and only the nets that the
repair changed were routed again. The run used a copy of the database in a
side build folder, with four threads.

Cause
-----

An incremental detailed route of a repaired database had reported 1.6 million
markers in its first pass (route_02), and 621,503 at 30% of the first pass
(route_03). Four runs of the detailed router on the route_03 database
separated the causes. Each ran with the routing layers set before
``global_route -start_incremental``.

.. list-table::
   :header-rows: 1

   * - Run
     - Extraction in the session
     - Guides on unchanged nets
     - Nets routed again
     - Markers in the first pass
   * - no change
     - no
     - kept
     - 0
     - 18 at 30%, 45 at 60% (stopped)
   * - eco run 1
     - yes
     - cleared
     - 824
     - 1,543,864
   * - eco run 2
     - yes
     - kept
     - 47
     - 1,014,825 at 60% (stopped)
   * - eco run 3
     - no
     - kept
     - 47
     - 459

The cause is the extraction. ``extract_parasitics`` rewrites the routed
wires of the session's database, and the detailed router then reads them as
broken. A check of the unchanged route in the window from (215, 80) to
(245, 100) um found no violation, and after ``extract_parasitics`` in the same
session it found 35,197::

    10000 violation type: Short
    10000 violation type: Rect Only
     8786 violation type: Min Area
     2709 violation type: Metal Spacing
     1871 violation type: Lef58EolKeepOut

Track assignment covers every net that has guides, and the database keeps
the first route's guides on all 60,160 routed nets::

    [INFO DRT-0157] Number of guides:     559398
    [INFO DRT-0184] Done with 256251 vertical wires in 11 frboxes and 184136 horizontal wires in 7 frboxes.

That is harmless and takes 16 seconds. The router's first three passes skip
every net that still has wires, so the assigned tracks of those nets are
never drawn. Clearing the guides of the unchanged nets cut track assignment to
13,526 guides but broke the route (eco run 1). The first count of 824 nets
also came from comparing whole cells: a hold buffer on a memory input marked
all of the memory's nets. Only the rewired pins' nets are now taken.

Fix
---

``eco.tcl`` extracts the routed wires in a separate OpenROAD session
(``flow/kanawha_ldc/extract.tcl``) and reads the SPEF for each corner. It
repairs with ``repair_design -slew_margin 10`` and ``repair_timing -setup
-hold -setup_margin 5 -hold_margin 10``, locks every unchanged cell around
``detailed_placement``, clears the wires of the nets whose pins changed or
moved, and routes between ``global_route -start_incremental`` and
``-end_incremental`` and with ``detailed_route``. The fill is taken out before
the repair and put back after the route.

The repair changed 63 cells::

    [INFO RSZ-0034] Found 18 slew violations.
    [INFO RSZ-0038] Inserted 17 buffers in 18 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 7 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    eco: 63 cells added, resized or rewired
    eco: 47 nets to route again

Route
-----

Pin access took 4.8 minutes, track assignment 16 seconds and each pass of
the detailed router about 5 minutes on four threads. The first two passes
left 459 and 76 markers::

    [INFO DRT-0199]   Number of violations = 459.
    [INFO DRT-0199]   Number of violations = 76.
    Viol/Layer          M1     M2     V3     V6
    Corner Spacing       0      1      0      0
    CutSpcTbl            0      0      1      1
    Metal Spacing       29     42      0      0
    Short                0      2      0      0

The third pass stopped on a pin of a net that the ECO had not touched::

    [ERROR DRT-1231] Pin u_spread_array.quad_slice\[1\].lane_slice\[7\].u_lane.product\[9\]$_DFF_P_/SI does not have access point

``eco.tcl`` now catches DRT-1231, clears the wires of that pin's net and runs
the detailed router again, at most three times. In a second run of the stage
it caught the same error, cleared the wires of ``_05221_`` and started the
router again, which was still in its first pass when this record was
written.

Timing before the ECO, read one corner at a time on extracted wires with
``report.tcl``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (route_03)
     - After
   * - SS setup WNS
     - +17.9 ps
     - not measured
   * - FF hold WNS
     - +6.5 ps
     - not measured
   * - SS slew misses
     - 8 (worst 337.0 ps at ``_63010_/A1``)
     - not measured
   * - FF slew misses
     - 8 (worst 345.0 ps at ``_63010_/A1``)
     - not measured
   * - Capacitance misses
     - 0
     - not measured
   * - Nets routed again
     - none
     - 47
   * - Detailed-route markers
     - 0
     - 76 after the second pass, then DRT-1231


Misses
------

No run of the stage has reached its end, so the figures after the ECO, the
run time of a whole stage and the count of routing violations left are not
known. The 29 spacing markers on M1 stayed through the first two passes,
which skip routed nets, and it is not known whether later passes clear them.
The stage keeps no full reroute as a fallback. It fails on DRT-1231 after
three retries, on any marker left, and on an unrouted net.

Sign-off was not run on an ECO database.
