Margins for the second route
============================

route_02 repaired the layout on extracted wires to +1.2 ps of setup and then
routed it again, which took about 10 ps back and left slews up to 67 ps over
the limit. The
repair in ``flow/kanawha_ldc/post_route.tcl`` now aims at 20 ps of setup
slack and 20 ps of slew margin. Only that stage and the finishing ran again,
on the same first route as route_02, with eight threads (25 minutes).

.. image:: route_03.png

Repair and second route
-----------------------

On the same extraction as route_02, the repair inserted 62 buffers in 50 nets
for slew, resized 39 cells for setup and inserted 484 hold buffers::

    [INFO RSZ-0038] Inserted 62 buffers in 50 nets.
        final |       0 |      39 |        0 |      0 |     0 |    +0.0% |   31.507 | ...
    [INFO RSZ-0032] Inserted 484 hold buffers.

The second route ended clean after eight passes (15,283, 2,070, 1,530, 85, 8,
7, 7 and 0 markers) in 15.5 minutes, with 509,707 um of wire and 570,943 vias.

Before this run, an incremental route was tried once more on the repaired
database, now with the routing layers and adjustments set ahead of
``global_route -start_incremental``. Track assignment again took all of the
design's wires, and the detailed route stood at 621,503 markers at 30% of its
first pass, so it was stopped. The stage keeps the full second route.

Final figures
-------------

Read one corner at a time on extracted wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Clock-pin slew max (ps)
     - clk_core arrival mean, min, max (ps)
   * - SS
     - +17.9
     - 0
     - +21.7
     - 58.4
     - 372.5, 335.5, 429.4
   * - TT
     - +177.8
     - 0
     - +12.7
     - 52.3
     - 277.0, 247.1, 327.4
   * - FF
     - +253.0
     - 0
     - +6.5
     - 49.4
     - 224.4, 197.9, 271.6

Setup and hold are met at SS, TT and FF, and no clock pin reaches 60 ps at
any corner. The layout holds 58,992 cells (8,365 um2 with the taps, 45% of the
core with the macros), with 70,789 decap and 34,959 filler cells. Detailed
routing ended with 0 violations, the floorplan and chain check passes on the
final database, and the layer census finds no shape on V7, M8, V8, M9 or V9.
``make scan-shift`` shifted 128 bits through each of the 16 chains of
``final.v`` and all 16 passed.

Misses
------

Eight input pins on one net exceed the 320 ps slew limit at SS, the worst
``_63010_/A1`` at 337.0 ps.

The clk_core registers arrive within 56.8 ps of the mean at SS, and 24 of
them lie beyond 56.1 ps (5% of the period). The script measures every
register, and sign-off holds only the registers on port paths to this limit,
so whether any of the 24 counts is left to sign-off.

Not checked
-----------

Sign-off was not run on this layout by the flow. The macro timing rests on the
typical-only fakeram view and is an estimate.
