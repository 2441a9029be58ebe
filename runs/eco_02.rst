ECO stage on the route_04 layout
================================

Run route_04 (commit d996c2c and later flow commits, eight threads) built the
layout from synthesis through the post-route repair in 59 minutes. Its
post-route database had no routing violation, and on extracted wires it
read::

    eco: before: setup 18.8 ps at ss, 0 endpoints; hold -2.3 ps at ff, 2 endpoints; slew 4, capacitance 0

The four slew misses were on ``_62990_/C`` (359.6 ps), ``_88531_/B2``,
``_88885_/C`` and ``_88530_/Y``. The ECO stage then ran four times.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Attempt
     - Stage as run
     - Outcome
   * - 1 (caeaf33)
     - Repair with ``repair_design -slew_margin 10`` and hold repair at
       10 ps: 23 buffers in 22 nets and 5 hold buffers. Incremental route of
       55 nets, one retry after DRT-1231
     - 312 markers after the retry, the same in every later pass; the stage
       failed after 17 minutes
   * - 2 (5020cef)
     - As 1, then every signal wire cleared and routed again on the kept
       guides
     - 15,003 markers in the first pass, then 2,414, 1,932, 379, 325, 315 and
       312 to the end; failed after 36 minutes
   * - 3 (fa198b6)
     - As 1, then every wire cleared and a new global route before the
       detailed route
     - 15,343, 2,489, 1,837, 385, 318, then 312 in every pass; stopped
   * - 4 (08000fe)
     - ``repair_design -max_wire_length 1000`` so that no net is split in the
       macro pin channels (17 buffers, 5 hold buffers), and the new cells
       tied to the supplies before routing
     - 667 markers, then 290 in every pass; stopped
   * - 5 (5fa98d3)
     - As 4, keeping the post-route layout unchanged when the incremental
       route can't finish
     - 667 markers, then 290 in every pass; the stage kept the post-route layout
       and ended after about 19 minutes

The markers of attempts 1 to 3 were mostly between the nets of the new
buffers and the memory read nets, or the memory obstructions, in the pin
channels::

     55 srcs: a memory read net and a net of a new buffer
     14 srcs: inst:u_stats_ingest.u_targets_bank1.u_macro and a net of a new buffer
     31 srcs: a clock net and VDD or VSS (M1)

Keeping long nets whole removed the splits, but 290 markers stayed, 16 of
them M1 spacings at clock pins that no change was near.

Cause
-----

A detailed route of the unchanged post-route database, in a new session with
the same layer settings, found markers of its own and stopped on the same pin
as attempts 1 and 4::

    Completing 50% with 34 violations.
    Completing 60% with 43 violations.
    Completing 70% with 43 violations.
    [ERROR DRT-1231] Pin u_window_loader.code_word\[103\]$_SDFFCE_PN0P_/SE does not have access point

So the detailed router of this OpenROAD, reading back a database that it
routed clean, does not reach the same pin access, and its later passes can't
clear what follows. The post-route stage avoids that because it repairs and
routes every net in one session. An ECO that routes only the changed nets
cannot finish here. The stage therefore keeps its incremental route, and when
that fails it passes the post-route layout on unchanged, so that the last
misses stand in sign-off with their figures.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (extracted, one corner at a time)
     - Post-route layout
     - Attempt 2, routed but not kept
   * - SS setup
     - +18.8 ps
     - +16.5 ps
   * - FF hold
     - -2.3 ps, 2 endpoints
     - +9.4 ps
   * - Slew misses
     - 4
     - 0
   * - Routing markers
     - 0
     - 312

The repair itself works: had its wires been legal, hold and slew would pass.
The route_04 layout goes to sign-off with the post-route misses, which stand
in ``signoff/pending``. A repair inside the post-route stage, before its full
reroute and in the same session, is the next step for these misses.
