ECO round in the post-route session (eco_03)
============================================

Run eco_03 repeated the post-route stage of route_04 on its routed database
(``route.odb`` of commit 47e32b7, eight threads) and then, in the same
OpenROAD session, repaired once more on the extracted wires of the full
reroute and routed only the nets that changed. The script was a trial copy of
``post_route.tcl``; what it showed went into ``post_route.tcl`` and
``eco_round.tcl`` at commit 0a2d029.

Why in the same session
-----------------------

Every ECO attempt of ``runs/eco_02.rst`` opened the post-route database in a
new session, and even the unchanged layout then gave the detailed router
markers of its own and a pin without access (DRT-1231). The session that has
just routed the design still holds the router's pin access, so eco_03 kept
the repair there. Extraction still runs in a process of its own
(``extract.tcl``), since ``extract_parasitics`` in the routing session
corrupts the wires for the detailed router (``runs/eco_01.rst``).

Steps and tool lines
--------------------

1. Extract ``route.odb``, repair with the post-route margins, clear every
   signal wire, route globally and in detail (as ``post_route.tcl`` did)::

       expB: before repair: setup 87.2 ps at ss, 0 endpoints; hold -7.1 ps at ff, 2 endpoints; slew 58, capacitance 0
       [INFO DRT-0267] cpu time = 02:11:25, elapsed time = 00:18:32
       expB: full reroute left 0 violations

2. Write the routed database, extract it in its own process and read the
   SPEF for SS and FF. The misses are those that sign-off found in
   ``runs/signoff_03.rst``::

       expB: after full reroute: setup 18.8 ps at ss, 0 endpoints; hold -2.3 ps at ff, 2 endpoints; slew 4, capacitance 0
       _62990_/C                             320.00  359.60  -39.60 (VIOLATED)
       _88531_/B2                            320.00  332.41  -12.41 (VIOLATED)
       _88885_/C                             320.00  328.95   -8.95 (VIOLATED)
       _88530_/Y                             320.00  320.71   -0.71 (VIOLATED)

3. ``global_route -start_incremental``, ``repair_design -slew_margin 5
   -max_wire_length 1000`` and ``repair_timing`` (setup margin 0, hold
   margin 5), then legalize only the changed cells with every other cell
   locked::

       [INFO RSZ-0034] Found 17 slew violations.
       [INFO RSZ-0038] Inserted 17 buffers in 17 nets.
       [INFO RSZ-0046] Found 5 endpoints with hold violations.
       [INFO RSZ-0032] Inserted 3 hold buffers.
       expB: 30 cells added, resized or rewired
       expB: 716 nets to route again

4. Clear the wires of those nets, ``global_route -end_incremental`` and
   ``detailed_route``::

       [INFO DRT-0199]   Number of violations = 1346.
       [INFO DRT-0199]   Number of violations = 73.
       [INFO DRT-0199]   Number of violations = 57.
       [INFO DRT-0199]   Number of violations = 0.
       [INFO DRT-0267] cpu time = 00:50:48, elapsed time = 00:07:35
       expB: after incremental: setup 21.3 ps at ss, 0 endpoints; hold 6.1 ps at ff, 0 endpoints; slew 0, capacitance 0

The trial cleared the wires of every net on a changed cell's pins (716).
The committed round clears, for a cell that kept its master and place, only
the nets of its rewired pins, as the ECO stage did, and repairs with 5 ps of
setup and 10 ps of hold margin.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (extracted, SS and FF loaded together)
     - After the full reroute
     - After the same-session round
   * - SS setup
     - +18.8 ps
     - +21.3 ps
   * - FF hold
     - -2.3 ps, 2 endpoints
     - +6.1 ps
   * - Slew misses
     - 4
     - 0
   * - Router violations
     - 0
     - 0
   * - Time of the round
     - 
     - 13 minutes (repair, extraction, 7.6 minutes of detailed route)

These are the flow's own figures on its extraction; sign-off judges the
layout of the next full run (``runs/route_05.rst``). The ECO stage stays: it
opens the post-route database, and passes it on unchanged when nothing is
left to repair.
