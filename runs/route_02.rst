Second routed layout
====================

The RTL of commit 65584dc (the loader's arrays packed) was taken from synthesis
to GDS with two changes to the flow that route_01 asked for: each memory gets
a clock buffer of its own, and the routed layout is repaired once more on
extracted wires and routed again (``flow/kanawha_ldc/post_route.tcl``). Each
stage ran on eight threads. The die stayed at 307.584 x 192.240 um.

.. image:: route_02.png

Memory clock buffers
--------------------

``cts.tcl`` still finds for each memory the register leaf whose buffer lies
nearest its clock pin, and now adds a BUFx12 beside that leaf buffer, fed from
the same net, to drive the memory alone. In route_01 two memories hung on
``clknet_leaf_191_clk_core_regs`` and loaded it with 50 fF. The worst
clock-pin slew is now on a memory's own pin, and no register pin reaches
60 ps at any corner:

.. list-table::
   :header-rows: 1

   * - Run
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Worst pin
   * - route_01
     - 86.1
     - 65.0
     - 54.9
     - ``code_write_data[114]/CLK``
   * - route_02
     - 58.5
     - 52.4
     - 49.4
     - ``u_weight_table.u_weights.u_macro/clk``

Repair on the extracted wires
-----------------------------

The new RTL placed with +26.7 ps at SS (ideal clocks), and the tree and the
repair on the global routes left +5.5 ps. On the wires of the first detailed
route, extracted, the script read::

    post_route: before repair at ss: setup -13.5 ps, hold 22.8 ps
    post_route: before repair at ff: setup 235.9 ps, hold 3.6 ps

It inserted 5 buffers for slew, resized 5 cells for setup and inserted 484
hold buffers, which left +1.2 ps of setup and 15 ps of hold at both corners.

The first attempt then routed only the changed nets (``global_route
-start_incremental`` and ``-end_incremental`` around the repair, the wires of
950 changed nets cleared). Its detailed route reported 1,611,516 markers in
the first pass and was stopped. The stage now clears every signal wire and
routes again, globally without overflow and in detail in seven passes to
0 violations (15 minutes)::

    [INFO DRT-0199]   Number of violations = 15185.
    [INFO DRT-0199]   Number of violations = 2177.
    [INFO DRT-0199]   Number of violations = 1697.
    [INFO DRT-0199]   Number of violations = 73.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 505837 um.
    Total number of vias = 569852.

Final figures
-------------

Read one corner at a time on extracted wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - clk_core arrival mean, min, max (ps)
   * - SS
     - -9.4
     - -78.7
     - +28.9
     - 379.2, 342.9, 435.2
   * - TT
     - +152.1
     - 0
     - +19.0
     - 281.8, 251.8, 331.7
   * - FF
     - +240.7
     - 0
     - +8.0
     - 228.2, 201.4, 275.0

Hold is met at every corner, with no margin lost to the three scan inputs of
route_01. The layout holds 58,935 cells (8,359 um2 with the taps, 45% of the
core with the macros), of which 6,440 are hold buffers, with 70,780 decap and
34,945 filler cells. Detailed routing ended with 0 violations, the floorplan
and chain check passes on the final database, and the layer census finds no
shape on V7, M8, V8, M9 or V9. The GDS was streamed with the fix of commit
90e0381, which reads the technology LEF by absolute path: the GDS of
route_01 had lost every signal via.

Misses
------

Setup at SS misses by 9.4 ps on the paths from ``pred_ready`` into
``u_pred_output.u_buffer.store``. The port's input delay counts from a
reference register that the tree clocks at 403 ps, while the capturing flops
see the clock at 377 ps, and the path carries three hold buffers that the
port's zero minimum delay called for. The repair had met this path on the
first routing, and the second routing took the margin back.

At SS 33 data pins exceed the 320 ps slew limit on the new wires, the worst
``_88840_/C`` at 386.6 ps.

Every clk_core register arrives within 56.0 ps of the mean at SS, which is at
the edge of the 5% allowance (56.1 ps) and above 30 ps. The arrivals spread
more than in route_01 (28.4 ps at placement estimates).

A second repair round on the new extraction, or an incremental route that
keeps the repaired wires, is the next step.

Not checked
-----------

Sign-off was not run on this layout by the flow. The macro timing rests on the
typical-only fakeram view and is an estimate.
