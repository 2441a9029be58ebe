Step 1: repair the first route instead of routing again (speed_02)
===================================================================

Cause
-----

Release 1.3's post-route stage repaired the first route on its extracted
wires, then cleared every signal wire and routed the block again, globally
and in detail, and repaired once more. On the release build (release_1.3,
commit 03351f5, 1.122 ns) the first route had +72.6 ps of setup at SS before
the repair (4 hold misses at FF, 5 slews), and the full reroute left +5.3 ps.
The ECO stage then repaired to +25.4 ps. On route_07 the same stage went from
+63.3 to -77.0 ps.

Timing both databases with Release 1.3's constraints, each with its own
extraction, shows where the time went. The worst endpoint after the
reroute, ``u_window_loader.gain_half[44]``, had more than 150 ps of slack on
the first route and 5.3 ps after the reroute, through the same cells (the
repair had not touched that path):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - On the path from ``return_gain_select[2]``
     - First route
     - After the reroute
   * - Load of the AO222 output (net ``_45350_``)
     - 10.3 fF (wire 8.1 fF)
     - 26.5 fF (wire 24.3 fF)
   * - AO222 delay, slew
     - 129.9 ps, 69.5 ps
     - 171.2 ps, 149.9 ps
   * - Next repeater's delay
     - 60.2 ps
     - 146.0 ps
   * - Net ``net5655`` (a select repeater's output), wire capacitance
     - 25.8 fF
     - 36.4 fF
   * - Slack at SS
     - +176.6 ps
     - +5.3 ps

The new global route took long detours on nets that the first route, built
by the global-route stage's two timing-driven repair rounds, had kept short:
the same long select and read nets that cross the gains banks. Routing again
from scratch throws that away, and no later repair wins it back. The reroute
existed because an incremental detailed route of a repaired database once
stopped at 1.6 million markers; the ECO stage's route, which takes the clock
nets' rules off and puts them back with their first wires
(``flow/common/eco_route.tcl``), has since routed such changes clean.

Change
------

Commit 06a3c8a: ``flow/kanawha_ldc/post_route.tcl`` repairs the first route
with the ECO stage's round (``eco_round``, routed by
``eco_detailed_route``), to the same setup target: a slack under 30 ps at SS
counts as a miss and the repair works to a 40 ps margin. Only the nets whose
pins changed or moved are routed again. Commit 9951ef2 moves the shared part
of both stages into ``repair_routed_layout`` (``eco_round.tcl``).

Trial on Release 1.3's route at 1.010 ns
----------------------------------------

``post_route.tcl`` of 06a3c8a on a copy of release_1.3's ``route.odb`` (built
at 1.122 ns), read with the 1.010 ns constraints, three threads
(``build/speed/pr_test``):

- Before: setup -39.4 ps at SS (74 endpoints), hold -10.7 ps at FF (4
  endpoints), 5 slews.
- The repair changed 203 cells; 191 nets were routed again. The router wrote
  213 signal nets and left 0 markers in 24 minutes; 28 of 28 clock nets got
  their first wires back. 3 rerouted signal wires came closer to a clock
  wire than the clock rule's spacing, in 30 places (``clock_spacing.rpt``).
- After: setup +30.4 ps at SS, 0 endpoints; hold +7.9 ps at FF; 0 slews.
  The stage took 29 minutes.

The same layout whose hand-off reads -86.6 ps at 1.010 ns thus reached the
project's 20 ps goal with the first route kept.

In the release run
------------------

The release run of 06a3c8a (``runs/release_2.0.rst``) is the design's first
full build with the step, at 1.010 ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS, ps
     - Other figures
   * - Detailed route
     - -13.5 (19 endpoints)
     - hold -7.8 ps at FF (3 endpoints), 47 slews
   * - Post-route stage
     - +26.8
     - 228 cells changed, 175 nets routed again, one pin without access
       routed again; 262 markers left (161 shorts, 63 end-of-line
       keep-outs, the rest spacing), most between new repair buffers' nets
       and memory read nets in the macros' pin channels; 23 minutes
   * - ECO stage
     - +40.4
     - 12 cells, 27 nets; its route cleared all 262 markers; 0 markers,
       3 rerouted wires closer to a clock wire than the rule (9 places);
       15 minutes
   * - Sign-off (signoff_09)
     - +39.2
     - hold +10.1 ps at FF

The post-route and ECO stages took 38 minutes together, against 60 in
Release 1.3, and the flow 1 h 33 min against 1 h 53 min.

The markers that the post-route route left were cleared here only because
the ECO stage repaired for its setup target and so routed again. Commit
8691503 makes a stage route a layout again whenever the route before it left
markers. A trial that instead cleared the wires of the 128 signal nets named
in the markers and routed them again also ended with 0 markers, in 19 minutes
(on a copy of the post-route database; its code was not kept), and was not
taken: the plain route again needs
no new code path and left the release's layout unchanged (run rerun_2.0).
