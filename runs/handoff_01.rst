Hand-off views of route_04
==========================

``make handoff`` built every view from the final database of run route_04
into ``build/handoff/`` in 7 min 24 s on two threads, and read each back
(``doc/integration.rst`` describes the views).

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Read back
   * - ``kanawha_ldc.gds``
     - 78.1 MB
     - KLayout: top cell kanawha_ldc, 307.584 x 192.240 um, 162 cells, notch
       empty on 35 of 36 layers (the die boundary covers it whole)
   * - ``kanawha_ldc.lef``
     - 5.2 MB
     - OpenROAD: 288 of 288 ports with pins, obstructions on M1 to M7;
       KLayout: the L of 48,529.7 um2 with 6 corners
   * - ``kanawha_ldc.v``, ``kanawha_ldc.lvs.v``
     - 6.7 MB, 15.6 MB
     - OpenSTA with the SPEF and each SDC
   * - ``kanawha_ldc.spef``
     - 84.4 MB
     - every driver with a load annotated
   * - ``kanawha_ldc.func.sdc``, ``kanawha_ldc.shift.sdc``
     - 124 kB, 129 kB
     - no warning; func SS setup +18.8 ps, hold +32.1 ps; shift SS setup
       +566.8 ps, hold +32.1 ps
   * - ``kanawha_ldc.ss.lib``, ``.tt.lib``, ``.ff.lib``
     - 235 kB each
     - 296 pins each; the SS model against the flat layout below

::

    Setup time of stats_data[45] to clk_pix at SS, ps
    edge       model   flat_plain     flat_ocv model-flat_ocv
    rise       78.99        78.99        91.21       -12.22
    fall       60.98        60.98        72.56       -11.58

The model equals the flat timing without derates. The 12 ps below the
derated flat figure is the 5% OCV that the model leaves to the chip's
constraints. ``make test-handoff`` feeds the read-back a LEF without the pin
``drive_data[5]`` and fails as it must.

Reports
-------

Strap occupancy of the final grid::

    layer    track_um   strap_um  percent    limit
    M6         731768      89778    12.27     15.0 PASS
    M7         731845      30219     4.13     25.0 PASS

Layer census of the final GDS, from M4 up::

    40/0    M4        161906   5
    45/0    V4        65893    2
    50/0    M5        61890    5
    55/0    V5        34623    2
    60/0    M6        16461    5
    65/0    V6        15879    2
    70/0    M7        1802     3

    No shape lies on V7, M8, V8, M9 or V9.
