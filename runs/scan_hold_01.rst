Scan order and hold buffers
===========================

The 16 scan chains are stitched in placement order before the clock tree
exists, and the hold repair in ``flow/kanawha_ldc/cts.tcl`` then works with a
15 ps margin at SS and FF. This record looks at where the hold buffers of the
route_03 tree stage sit, and measures a reorder of the chains along the clock
leaves. Every run here started from the route_03 ``place.odb`` and ran
``flow/kanawha_ldc/cts.tcl`` with ``FLOW_BUILD_DIR`` set to a side folder and
four threads, about 2.5 minutes each.

Where the hold buffers sit
--------------------------

The route_03 ``cts.odb`` holds 5,725 instances named ``hold*``, all
BUFx2_ASAP7_75t_R. The repair's own line counts them differently::

    [INFO RSZ-0046] Found 4517 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3626 hold buffers.

The census below follows each hold buffer forward through buffers and
inverters to the pins it feeds, and counts the buffers in the database.

.. list-table::
   :header-rows: 1

   * - Pins behind the buffer
     - route_03
     - Reordered
   * - SI pins alone
     - 3,677
     - 1,417
   * - SI pins and functional loads of the same net
     - 846
     - 231
   * - Memory pins, no SI
     - 556
     - 592
   * - D pins alone
     - 182
     - 295
   * - Logic gate inputs alone (functional paths)
     - 464
     - 648
   * - SE pins or output ports
     - 0
     - 0
   * - All
     - 5,725
     - 3,183

In route_03, 3,292 SI pins sit behind a hold buffer. For 2,849 of them the
flop that launches the shift (the one before it on the chain) hangs on
another leaf net of the tree than the flop that captures. These pairs lie
only 2.1 um apart (median, 90% within 3.8 um), so the placement order is
already short, but it ignores the leaf clusters of 10 to 30 sinks that the
tree builder forms. Over the whole design 4,139 of the 7,079 links between
flops cross from one leaf to another. The other 438 SI pins with a buffer
share their launching flop's leaf and lie 1.2 um apart (median).

A link between leaves pays the skew between them. In ten sampled FF paths
across leaves, the capturing clock arrived 39 to 75 ps after the launching
one before reconvergence credit, the most where a gated lane group launches
into the loader or the drive update.
A link within one leaf gets the whole clock path back as reconvergence
credit, and still misses the margin where the flop's QN is lightly loaded::

   27.4  264.5 v fill_last_slots[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   10.0  278.6   clock uncertainty
  -31.5  247.0   clock reconvergence pessimism
    4.9  252.0   library hold time
         26.5   slack (MET)

Here one buffer of 13.9 ps lifts a slack of 12.6 ps over the 15 ps margin.

Reorder after the tree
----------------------

``flow/kanawha_ldc/scan_reorder.tcl`` now runs inside the tree stage, once the
clocks are propagated and before the repair. It walks every chain from its
``scan_in`` port in the database and keeps each chain's flops, its port and
its clock. The first and last flop stay, so that the ports keep their nets,
and each synchronizer first stage stays in front of the stage it feeds. The
flops in between are grouped by leaf net, each leaf is visited in one run, and
the leaves go latest clock first in steps of 5 ps, nearest first within a
step. The script rewires the SI pins, removes the buffers that the old links
left without a load, walks the chains again and writes ``scan_chains.txt``
anew for the shift simulation. ``flow.mk`` adds it to the tree stage's
inputs. The run's own lines::

    scan_reorder: 4139 leaf crossings before and 868 after, 801 and 74 of them to a later clock
    scan_reorder: 15192 um between neighbours before and 20644 um after, 5 buffers removed
    cts: before repair at ss: setup 5.0 ps, hold -38.3 ps
    cts: before repair at ff: setup 255.0 ps, hold -42.0 ps
    [INFO RSZ-0046] Found 2742 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1962 hold buffers.
    cts: after repair at ss: setup 1.8 ps, hold 19.4 ps
    cts: after repair at ff: setup 247.3 ps, hold 13.1 ps

Three orders of the leaves were tried. A plain nearest-leaf walk left 3,479
hold buffers. A nearest-leaf walk that charged each picosecond of later clock
as extra distance did worse, because the greedy walk runs down to the
earliest leaves and must then climb back. Measured on the tree of the
nearest-leaf run without a repair, a charge of 0.5 to 100 um per ps gave 436
to 613 steps to a later clock, against 429 with no charge, so it was not run
through the repair. Steps of 5 ps and
3 ps gave 3,183 and 3,124 buffers, with 20.6 mm and 22.7 mm of scan wire. The
flow keeps 5 ps.

Before and after
----------------

Each corner was read alone with ``flow/kanawha_ldc/report.tcl`` on placement
parasitics, as the tree stage of ``flow.mk`` reads it.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_03 ``cts.odb``
     - Reordered
   * - Hold buffers (instances)
     - 5,725
     - 3,183
   * - Endpoints missing hold before repair
     - 4,517
     - 2,742
   * - SI pins behind a hold buffer
     - 3,292
     - 1,553
   * - Setup WNS at SS (ps)
     - +0.2
     - +0.2
   * - Hold WNS at SS and FF (ps)
     - +20.6, +12.7
     - +20.6, +13.1
   * - Standard cells
     - 58,199
     - 55,652
   * - Standard-cell area (um2)
     - 8,081
     - 7,895
   * - Wire between chain neighbours (mm)
     - 15.2
     - 20.6

On the reordered ``cts.odb``, ``scripts/check_floorplan.tcl`` passes every
chain (315 to 469 flops each, one clock each, 7,095 of 7,095 flops on a
chain), and ``scripts/scan_shift_sim.py`` passes 16 of 16 chains on a netlist
written from it with the new chain list.

What is left and what was not run
---------------------------------

Of the 1,553 SI pins still behind a buffer, 1,098 share a leaf with their
launching flop and miss only the 15 ps margin, which the order cannot change.
The 450 others sit on the 868 links that still cross leaves. The functional D and logic classes grew by 297
buffers, because the repair no longer shares buffers with SI links on the same
nets.

The specification's scan section still gives the placement order alone. The
reordered tree stage was not routed. Routing, extracted timing, the
post-route repair, the shift-mode constraints and the sign-off run were not
run on it. The extra 5.4 mm of scan wire is about 1% of the 509,707 um that
route_03 routed.
