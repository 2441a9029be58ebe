Slew on the bank-select net
===========================

The sign-off of the route_03 layout (runs/signoff_02.rst) found eight input
pins of one net over Liberty's 320 ps::

    fail slew/func/SS: 8 pins over; worst _63010_/A1 0.337 ns (at most 0.32), _63067_/A1 0.337 ns (at most 0.32)
    fail slew/func/FF: 8 pins over; worst _63010_/A1 0.345 ns (at most 0.32), _63067_/A1 0.345 ns (at most 0.32)

Cause
-----

The net is ``net6108``, driven by ``load_slew6110`` (BUFx16f_ASAP7_75t_R at
x = 5.2 um, y = 10.5 um), a repair buffer in the fan-out of the sequencer's
register ``table_access_bank[0]``. That register selects which gains bank the
table access reads (``table_access_data <= gain_read_data[table_access_bank]``
in ``ldc_sequencer``), so its inverted value drives the A1 pin of about a
hundred AO21 cells of the read-data select. The register sits at (117.8, 101.3)
um, and a chain of repair buffers carries the select to the southwest corner.
The last buffer drives 19 AO21 pins and one more buffer spread over 85 um of
the bottom rows, from x = 13 to 91 um. The post-route repair had met the limit
on the estimated wires with 20 ps of margin, and the full reroute that
followed it lengthened the net.

It is an ordinary logic net, so repair may touch it, and the structure needs
no change. What was missing was a repair on the wires of the final route.

Fix
---

The ECO stage (``flow/kanawha_ldc/eco.tcl``) extracts the final wires and runs
``repair_design -slew_margin 10`` before it routes the changed nets. On the
route_03 layout its repair found 18 slew violations and inserted 17 buffers in
18 nets (runs/eco_01.rst).

Result
------

The ECO stage on the route_04 layout found 4 slew misses and repaired 17 nets
at a 5 ps margin, but the repair could not be routed (runs/eco_02.rst), so the
post-route layout stands. Its misses are on other nets::

    fail slew/func/SS: 4 pins over; worst _62990_/C 0.3596 ns (at most 0.32), _88531_/B2 0.3324 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - route_03 (signoff_02)
     - route_04 (signoff_03)
   * - Pins over 320 ps at SS
     - 8, on ``net6108``
     - 4
   * - Worst
     - 337.0 ps at ``_63010_/A1``
     - 359.6 ps at ``_62990_/C``

The worst pin is the only load of ``net3246``, which a BUFx2 repair buffer
(``place3246``) drives over a long wire. The post-route repair met the limit
with 20 ps of margin on the estimated wires, and the full reroute after it
stretched this net. The row stays in ``signoff/pending`` with this figure.
