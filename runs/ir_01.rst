Static IR drop on VSS
=====================

The sign-off of the route_03 layout (runs/signoff_02.rst) measured a VSS drop
of 3.76% (26.3 mV) against the 3% limit, while VDD passed at 2.36%::

    Net              : VSS
    Worstcase IR drop: 2.63e-02 V
    Percentage drop  : 3.76 %

Cause
-----

The drop map of that run (``ir/VSS.voltage.csv``, binned by 20 um) showed
the worst VSS points in the last 25 um of the macro row and of the strip above
it, at the east edge of the core (``u_codes_set1_bank2`` at x = 292.6 um and
cells at x = 304 um). VDD peaked at 16.5 mV in the same place. The M7 straps
stood at 6 um from the core edge on a 30 um pitch for each net, with VSS first,
so the last VSS strap was at x = 278.2 um and the last VDD strap at 293.2 um.
The core ends at 305.4 um. The east column of cells drew its ground current
27 um sideways through the M6 straps (0.288 um wide, 1.3 ohm/um) and the thin
M5 straps, while its supply current had a VDD strap 12 um away. The grid used
7.0% of the M6 tracks and 3.9% of the M7 tracks.

Trials
------

The grid of the route_03 layout was rebuilt with other strap settings in a
scratch copy and judged by the same analysis that the sign-off command runs,
with the same instance powers and a feed point every 30 um along each M7
strap. Signal wires were left out, since they carry no supply current. The
first round placed each feed box centred on its point. The sign-off command
starts the box at the point, and the second round did the same, which
reproduced the route_03 figures to 0.01 points.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - route_03 grid (M6 0.288 um, M7 from 6.0 um), second round
     - 2.37%
     - 3.75%
   * - M6 straps 0.576 um, first round
     - 2.92%
     - 2.92%
   * - M7 from 1.6 um (a VSS strap at each core edge), first round
     - 3.51%
     - 2.77%
   * - Both, first round
     - 2.96%
     - 2.49%
   * - Both and M7 straps 1.088 um, first round
     - 3.05%
     - 2.79%
   * - Both, M6 straps 0.720 um, first round
     - 2.77%
     - 2.35%
   * - **Both, second round (chosen)**
     - **1.92%**
     - **1.75%**
   * - Both, M6 straps 0.720 um, second round
     - 1.96%
     - 1.60%

Wider M7 straps did not help, because the current leaves the M7 straps within
a few microns of each feed point. The wider M6 straps spread it sideways, and
the shifted M7 pattern ends with a VSS strap 1.6 um inside each core edge
(11 VSS straps, 54 VSS feed points, 48 VDD feed points), so that no cell lies
more than about 17 um from a strap of either supply. The 0.720 um M6 straps
gained little for another 2.7 points of M6 tracks.

Fix
---

``flow/kanawha_ldc/pdn.tcl`` now draws the M6 straps 0.576 um wide and starts
the M7 pattern 1.6 um from the core edge. The feed points keep the 30 um pitch.
The strap-occupancy report of the new grid (pdn stage of run route_04)::

    layer    track_um   strap_um  percent    limit
    M6         731768      89778    12.27     15.0 PASS
    M7         731845      30219     4.13     25.0 PASS

Result
------

The sign-off run on the route_04 layout (runs/signoff_03.rst) passes the
drop on both supplies::

    VDD  Worstcase IR drop: 1.33e-02 V  Percentage drop : 1.89 %
    VSS  Worstcase IR drop: 1.27e-02 V  Percentage drop : 1.81 %

.. list-table::
   :header-rows: 1

   * - Figure
     - route_03 (signoff_02)
     - route_04 (signoff_03)
   * - VDD drop
     - 2.36%
     - 1.89% at ``u_weights``
   * - VSS drop
     - 3.76% at ``u_codes_set1_bank2``
     - 1.81% at the clock buffers above the codes macros
   * - M6 / M7 straps, share of tracks
     - 6.99% / 3.93%
     - 12.27% / 4.13%
   * - Feed points VDD / VSS
     - 48 / 48
     - 48 / 54

The margin of about 1.1 points below the limit covers part of the error of the
macro power, which rests on the abstract views. The ``ir`` row is dropped from
``signoff/pending``.
