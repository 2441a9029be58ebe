First clock tree
================

``flow/kanawha_ldc/cts.tcl`` builds the trees of clk_core, clk_pix and
clk_apb from BUFx12_ASAP7_75t_L (LVT) with the clock wires estimated on M5,
hangs the 13 memories on the register tree, reads the constraints again with
``::clock_tree_built`` set, and repairs setup and hold with the SS and FF
Liberty loaded together. This record covers two runs on the placement of
place_02, eight threads each.

Memories on the register tree
-----------------------------

Each memory's clock pin is taken off its net before the tree is built and
then joined to the leaf net of its own clock's register tree whose driver
lies nearest the pin. The leaves that the script found lie 3.3 to 13.2 um
from the pins, because the pin channels hold registers of the loader and the
drive update::

    cts: u_codes_set0_bank2.u_macro                    on clknet_leaf_191_clk_core_regs   13.2 um from its driver
    cts: u_stats_ingest.u_targets_bank2.u_macro        on clknet_leaf_75_clk_core_regs    3.3 um from its driver

The clock gates in front of the lane groups, the window and the loader are
the sinks of the top of the clk_core tree, and the tree builder inserted five
delay buffers to balance the gated branches against the free one.

Scan enable and hold repair
---------------------------

The first run gave ``scan_en`` an input delay of 0 against clk_core, as the
placement stage does, so that the shift paths stay timed. With the tree
built, every SE pin then missed hold by the clock's insertion delay::

    [INFO RSZ-0046] Found 10254 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -389.563 | -599824.438 | u_pred_output.u_buffer.store[2][48]$_DFFE_PP_/SE

The enable is static in each mode, and sign-off holds it by case analysis, so
these paths do not exist in use. The second run only removes the case
analysis and gives the enable no input delay, which keeps the SI arcs timed
and leaves the enable untimed::

    cts: before repair at ss: setup 19.5 ps, hold -47.3 ps
    cts: before repair at ff: setup 246.2 ps, hold -32.8 ps
    [INFO RSZ-0046] Found 4510 endpoints with hold violations.
        final |       0 |    5280 |            0 |    +1.5% |  15.003 |   0.000 | table_access_data[59]$_DFFE_PP_/SI
    cts: after repair at ss: setup 19.4 ps, hold 16.5 ps
    cts: after repair at ff: setup 246.3 ps, hold 13.8 ps

The 5280 hold buffers sit mostly on flop-to-SI links and on the memories'
inputs, which need 50 ps of hold.

Figures after repair
--------------------

Each corner was then read alone, as sign-off reads it, with placement
parasitics and propagated clocks (``flow/kanawha_ldc/report.tcl``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Clock-pin slew max (ps)
     - clk_core arrival mean, min, max (ps)
   * - SS
     - +12.7
     - +25.4
     - 79.6
     - 390.8, 370.3, 419.2
   * - TT
     - +155.7
     - +19.9
     - 56.7
     - 292.0, 274.5, 315.9
   * - FF
     - +244.6
     - +13.8
     - 45.1
     - 236.5, 220.4, 258.4

TNS is 0 at every corner. The clock-pin slew at TT stays under the 60 ps
budget, with 3.3 ps to spare at ``code_write_data[126]``. Every register of
clk_core arrives within 28.4 ps of the mean at SS, and those of clk_pix and
clk_apb within 2.3 and 5.0 ps. The setup slack at SS fell from +56.7 ps with
ideal clocks to +12.7 ps, which the repair after global routing and the
extracted wires will move again.

Not checked
-----------

The figures rest on placement estimates of the wires. The macro timing rests
on the typical-only fakeram view and is an estimate.
