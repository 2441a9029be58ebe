Clock leaves split by reach (clock_leaf_01)
===========================================

Sign-off of route_04 (``runs/signoff_03.rst``) found one clock pin over the
kit's 60 ps limit at TT: ``code_write_data[90]$_DFFE_PP_/CLK`` at 66.6 ps,
on the leaf ``clknet_leaf_232_clk_core_regs``.

Cause
-----

The reach of every clock leaf of the route_04 tree stage (``cts.odb``), read
from the database as the longest Manhattan distance from the leaf's driver to
one of its clock pins:

.. list-table::
   :header-rows: 1

   * - Net
     - Clock pins
     - Reach
     - Box of the pins (half perimeter)
   * - ``clknet_leaf_232_clk_core_regs``
     - 7
     - 88.3 um
     - 110.3 um
   * - ``clknet_1_0__leaf_clk_core`` (a level above the leaves)
     - 3
     - 51.6 um
     - 71.1 um
   * - ``clknet_leaf_132_clk_core_regs``, the next leaf
     - 4
     - 33.4 um
     - 76.3 um

All 645 clock nets but these reach 28 um or less. The tree builder clustered
registers that sit apart along the top of the macro row into one leaf, and
the far pin hangs on 88 um of leaf wire. The slew at that pin is the wire's,
not the driver's (BUFx12), so a bigger driver would not cure it.

Fix
---

``cts.tcl`` now splits every leaf (``clknet_leaf_*``) that reaches more than
50 um, right after ``clock_tree_synthesis``: the clock pins are cut at the
widest gap along the longer side of their box, the side nearer the driver
stays, and the other side moves to a copy of the driver that is fed from the
same net and placed among its pins, so that those registers keep the tree's
depth. The limit of 50 um lies well above every other leaf and well below the
failing one. The leaves that the split makes are checked again.

Trial on the route_04 placement (``place.odb`` of commit 47e32b7, the
committed ``cts.tcl`` of 0a2d029, three threads)::

    cts: clknet_leaf_232_clk_core_regs reached 88.5 um; 1 of its 7 clock pins moved to clknet_split_24081
    cts: 1 leaves split at a reach of 50.0 um
    cts: after repair at ss: setup 67.3 ps, hold 33.5 ps
    cts: after repair at ff: setup 258.2 ps, hold 14.0 ps

The trial's tree stage is otherwise that of route_04 (setup +67.3 ps at SS,
hold +14.3 ps at FF there) and took 2,636 hold buffers against 2,618.

Clock-pin slew at TT on placement estimates, from a session with the TT
Liberty alone, the clock wires on M5, and a 45 ps limit set to list the
worst pins:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Clock pins over 45 ps at TT
   * - route_04
     - 1, ``code_write_data[90]$_DFFE_PP_/CLK`` at 60.1 ps
   * - with the split
     - none

The copy's input pin now sees a 76.6 ps edge on the longer net above it;
that pin is a buffer's, which the clock-pin limit does not cover, and the
root buffer of clk_apb already has 125.5 ps there. Sign-off of the next full
run judges the routed result (``runs/route_05.rst``).
