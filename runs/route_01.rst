First routed layout
===================

The database of cts_01 was routed globally with setup and hold repair on the
global routes (``flow/kanawha_ldc/global_route.tcl``), filled with decap and
filler cells, routed in detail on M2 to M7 (``flow/kanawha_ldc/route.tcl``),
and streamed to GDS with the platform's layer map
(``flow/kanawha_ldc/finish.tcl``, ``flow/common/stream_gds.py``). Each
stage ran on eight threads. The timing below was read one corner at a time on
parasitics that OpenRCX extracted from the routed wires.

.. image:: route_01.png

The picture shows M3 (blue), M4 (green), M5 (orange), M6 (violet) and M7
(red). The memory buses leave the macros' west edges on M4 and cross over the
macro row on M6 between the straps, and the long vertical M7 runs in the west
channel carry the statistics and prediction buses.

Global routing
--------------

Global routing with the adjustments of the routing script (0.45 on M2, 0.3 on
M3, 0.15 above) needed ten extra rip-up iterations and then ended without
overflow::

    M2              597080        160220           26.83%             0 /  0 /  0
    M3              985051        228830           23.23%             0 /  0 /  0
    M4              919467        174659           19.00%             0 /  0 /  0
    M5             1116762        111521            9.99%             0 /  0 /  0
    M6              965730        188904           19.56%             0 /  0 /  0
    M7              990996         21583            2.18%             0 /  0 /  0
    Total          5575086        885717           15.89%             0 /  0 /  0

Repair on the global routes inserted 11 buffers for slew and 315 hold buffers.
The stage took about 7 minutes.

Two faults stopped the first attempts. ``filler_placement`` failed with
``DPL-0002 Could not fill gap of 83 sites`` when it was offered only the LVT
decap cells, and once more with the decap and filler cells of every flavour.
The cause was not isolated: a later run of the same session, with the one-site
filler taken off the don't-use list, filled every gap, and so does the
detailed-routing session, which reads no Liberty and where the fill now runs
(105,083 cells). ``detailed_route`` then refused ``-bottom_routing_layer``
(``DRT-0509``, deprecated), so the layers are set by ``set_routing_layers``.
The global routes are now written as guides, so that detailed routing can be
repeated without routing globally again.

Detailed routing
----------------

Detailed routing converged in seven iterations and ended clean::

    [INFO DRT-0199]   Number of violations = 14991.
    [INFO DRT-0199]   Number of violations = 2151.
    [INFO DRT-0199]   Number of violations = 1704.
    [INFO DRT-0199]   Number of violations = 83.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 509573 um.
    Total number of vias = 565503.

It took 15 minutes, and the routing stage with the fill 21 minutes.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Clock-pin slew max (ps)
     - clk_core arrival mean, min, max (ps)
   * - SS
     - +13.8
     - -34.2
     - -52.4
     - 86.1
     - 365.9, 339.9, 395.6
   * - TT
     - +160.8
     - -22.2
     - -34.6
     - 65.0
     - 273.1, 251.1, 300.2
   * - FF
     - +242.8
     - -16.9
     - -33.7
     - 54.9
     - 221.6, 201.5, 247.4

Setup TNS is 0 at every corner. The layout holds 57,472 cells (8,247 um2 with
the taps, 45% of the core with the macros), 71,006 decap and 34,077 filler
cells. The floorplan and chain check passes on the final database, and the
layer census of ``final.gds`` finds no shape on V7, M8, V8, M9 or V9. The two
fakeram masters have no layout in the kit and stay empty cells in the GDS.

Misses
------

Hold fails on three paths at SS, all from a scan input port to the first
flop of its chain (``scan_in[13]`` by 34.2 ps, ``scan_in[12]`` by 16.3 ps,
``scan_in[8]`` by 2.0 ps). The port's hold budget counts from the early
arrival at the reference register, with the 5% derate, while the capture
flop's clock is late by its own offset from the mean and the 5% late derate.
On the global routes the long wire from the west edge hid this (+22.6 ps on
``scan_in[13]``), and the extracted wire is faster.

The clock-pin slew at TT reaches 65.0 ps on three pins of
``clknet_leaf_191_clk_core_regs``, over the 60 ps budget. That leaf drives 14
registers and the clock pins of ``u_codes_set0_bank2`` and
``u_codes_set1_bank0``, which load 25 fF each, as much as several leaves of
registers.

Six data pins exceed the 320 ps slew limit at SS on the extracted wires, the
worst ``_86133_/B2`` at 428.9 ps.

The next run gives each memory a clock buffer of its own, fed beside the
leaf buffer, and repairs slew, setup and hold once more on the extracted
wires after detailed routing.

Not checked
-----------

Sign-off was not run on this layout. The macro timing rests on the
typical-only fakeram view and is an estimate.
