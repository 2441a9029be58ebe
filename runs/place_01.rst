First placement on the seven-metal stack
========================================

The flow of ``flow.mk`` was run from synthesis to placement on the solver RTL,
first at 16 lanes and then at 12, on eight threads. This record covers the box
that the floorplan derived, the timing at SS after placement, the CI variant
of placement and one repair added after it.

Floorplan
---------

``floorplan.tcl`` reads the synthesized area and sizes the die for 52% of the
L. At 12 lanes it printed::

    standard cells            7928.0 um2
    macros                   17556.0 um2
    unrounded die height      196.66 um (width 314.65 um)
    die                      314.496 x 196.560 um (ratio 1.600)
    notch from               188.352, 108.000 um
    core L                   48916.0 um2
    utilization of the L        52.1 %
    macro row needs           296.96 um of 310.18 um core width
    pin channel                14.11 um

The die is 314.496 x 196.560 um, rounded to 1.728 um in x and 2.16 um in y so
that sites, rows and the M5 to M7 tracks line up. The macro row fits with
13 um to spare, which widens the six pin channels from 12 to 14.1 um. Every
macro pin lies on an M4 and an M5 track (``check_floorplan.tcl``:
0 of 3343 off track), so the mirrored macros of each pair stand 0.04 um apart
instead of abutting.

Timing and congestion
---------------------

Setup at SS with 5% derates, the 10% macro derate and ideal clocks, after
``repair_design``, ``repair_timing`` and legalization:

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Cells placed
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
   * - place_01a
     - 16
     - 60,859 synthesized
     - -20.6
     - -20.6
     - 14.0
     - 0
   * - place_01c
     - 12
     - 57,815
     - +54.5
     - 0
     - 20.2
     - 0

At 16 lanes the one failing path ran from ``u_window_loader.return_set``
through a fanout tree of 130 loads into the loader's code word. At 12 lanes
the worst core path has 54 ps of slack, so the placement target of -56 ps is
met with room for the scan swap, which costs about 18 ps a path on ASAP7.
Global routing used 14.9% of the M2 to M7 resources with no overflow (M2
24%, M3 22%, M6 20%, M7 2%). SLVT is 5.3% of the placed cells, LVT 94.1%.

CI placement
------------

The timing-driven global placement took 10 of the 14 minutes of the placement
stage. CI therefore places by routability alone and legalizes, which took
3 minutes, and ``flow-ci`` ran in 8.5 minutes in all. The floorplan check
first ran on the unlegalized placement and failed::

    MISS  notch_cells            373 instances reach into the notch

Those cells straddled the notch edge before legalization. With
``detailed_placement`` in the CI variant the check passes.

Slew after legalization
-----------------------

After place_01c, ``report_check_types`` found 20 pins over the 320 ps slew
limit, the worst at 392 ps, on six nets that legalization and mirroring had
stretched (displacement up to 19.2 um). A second ``repair_design`` and
legalization after mirroring inserted 10 buffers, left no pin over the limit
and cost 4 ps of setup slack (place_01d). It is now part of ``place.tcl``.

Not checked
-----------

Hold was read with ideal clocks and says little before the clock tree. The
macro timing rests on the typical-only fakeram view and is an estimate. No
scan flops were in the design yet, so the chain checks were skipped. The RTL
changed between the runs, so place_01a and place_01c are not a comparison of
lane counts alone.
