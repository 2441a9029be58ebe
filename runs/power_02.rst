Power step 1: clock gates on the idle memories (power_02)
=========================================================

Cause
-----

The breakdown of route_06 (``runs/power_01.rst``) puts 31.2 mW of the 53.3 mW
that the instances draw in the macros' clock pins: the kit's abstract Liberty
charges 1.345 pJ at each clock edge, rising and falling, whatever ``ce_in``
says, so each 256x128 macro draws 2.40 mW on a free-running 891 MHz clock.
The targets, gains and codes banks are enabled in under 7% of the workload's
core cycles. The weights macro is read in nearly every solve cycle.

What the memory enables can't do: ``ce_in``, ``we_in`` and the address cost
0.013 pJ an edge, so holding the enables low, which the design already does
(rules M1 to M3), moves nothing, and the fixed figure of 44.5 mW stays as it
is whatever the design does.

Change
------

Commit 564b3df, with the fixes of d4d1d8d and e13d37e (below):

- ``rtl/ldc_sram_256x128.sv``: an ``ldc_clock_gate`` in front of the macro's
  clock. Its enable is the macro's enable, or the enable of the last edge (a
  flip-flop cleared in reset), or the core domain's reset. The edge after
  each access stays, so that the macro samples its enable low and its read
  data and the pins that the bench's memory probe samples behave at every
  edge as on a free-running clock. The test enable is ``scan_en``. The
  weights macro keeps a free clock.
- ``flow/kanawha_ldc/cts.tcl``: the tree step already took each memory off
  its clock net and drove it from a BUFx12 of its own beside the register
  leaf nearest its clock pin. A gated memory takes its gate there instead,
  sized to ICGx8DC_ASAP7_75t_R, whose drive at the macro's 25 fF pin is
  close to the buffer's (28 ps of slew at TT against 150 ps for the
  ICGx1 that synthesis maps).
- ``doc/specification.rst``: rule G6 in "Power behaviour" (a memory gate runs
  at every edge at which its macro is enabled and at the edge after, and at
  no other edge from edge 5 after release), and G1, G2 and G5 extended to
  the twelve new gates.

Conditions of an RTL gate
-------------------------

- Locked bench on the changed RTL: lock, design, bench 17 of 17, coverage;
  the memory summary of the workload run is unchanged (the same enabled and
  write cycles for each macro, 64,968 idle and 42 reset cycles judged).
- Mutants on the changed RTL (``signoff run --only ...,mutants``). On
  d4d1d8d (run ``function_fix``): 27 of 30 caught and 19 of 20 in control
  logic, survivors 7, 25 and 28 (all) and 109 (control); two mutants fell at
  the new gates' pins and both were caught (13: the gated clock inverted at a
  targets bank's macro; 16: a memory gate's clock pin stuck at 1). On
  e13d37e, the RTL of the release (run ``function_fix2``): 26 of 30 (86.7%,
  at least 26 needed) and 19 of 20 (95%, at least 14). The new survivor is
  the case that the bar allows for: mutant 11, ``'!reset_gate_n' stuck at 1,
  in the logic of u_codes_set1_bank1.u_clock_gate.enable``, holds one memory
  gate open. The function is unchanged, so no bench case can catch it; the
  clock-gate check fails on a gate held open (G6, the patched design
  ``memory_gate_open``), as it does for mutant 7 (G1, G2). Survivors 7, 25
  and 28 and control survivor 109 are those of Release 1.2's notes; mutant
  17, a survivor there, is another change in this draw (a synchronizer's
  output inverted in the APB bank, caught).
- Own clock-gate check (``make clock-gate``) on the RTL: all 12 runs pass
  with G6 judged on the twelve gates. In the workload run each targets gate
  ran at 8,114 of 1,013,946 edges, each gains gate at 116,641 to 130,081,
  each codes gate at 60,433 to 67,153.
- ``make test-power-rules``: two new patched designs fail G6 with its line
  (gates held open; gates without the edge after an access).
- G5 by the scan shift simulation (``doc/signoff.rst``): every gate pulses at
  every shift edge with its SE on ``scan_en``.

A fault that the checks found
-----------------------------

The first gated RTL (564b3df) connected the targets banks' test enables to
``scan_en``, a name that ``ldc_stats_ingest`` does not have, so Verilator
and Yosys made each an implicit, undriven net (tied low in synthesis). The
bench and the mutants passed. The clock-gate check's two ``reset_random``
runs failed: the three targets gates ran at every edge (477,214 misses in
seed 8), because the undriven SE started at a random value there. The scan
shift simulation's G5 count on route_07's placed netlist found the same
three gates at 362 of 597 shift edges with SE on ``1'b0``. Commit d4d1d8d
connects them to the ingest's ``test_enable``, and ``make lint-implicit``
(9e79906, in ``make test``) now fails any implicit net.

Trial layout route_07
---------------------

Route_07 is 564b3df (with the fault above) built through the flow in a clean
clone, eight threads, started while route_06 ran. It is a trial: its RTL was
mended afterwards and its ECO stage was the one of Release 1.2.

- The tree step placed each of the twelve gates beside a register leaf 3.2 to
  11.0 um from the macro's clock pin.
- Own estimate (``make power-estimate``), route_06 against route_07, in mW:

  .. list-table::
     :header-rows: 1

     * - Stage
       - route_06
       - route_07
       - Change
     * - place
       - 96.822
       - 69.671
       - -27.151
     * - cts
       - 105.628
       - 78.782
       - -26.846

  At the clock tree the macro group fell from 33.025 to 6.313 mW (with the
  fixed 44.5 on top of both), and clock, flip-flops and logic moved by under
  0.25 mW each.
- Timing: after the tree, +6.7 ps setup at SS (route_06 +1.5); after global
  route and repair, +11.0 ps (route_06 +0.5); after the first detailed route
  +63.3 ps, but the post-route stage's full reroute left -77.0 ps and its
  repair round -10.0 ps at SS, on a long select path from the window loader
  (``return_gain_select``) through the gains banks' read muxes to
  ``gain_half``, which eight buffers span in route_07 and five in route_06.
  Release 1.2's ECO stage, with a 5 ps margin, brought it to +11.2 ps.
- Sign-off (``make signoff`` in the clone, no record), in mW:

  .. list-table::
     :header-rows: 1

     * - Figure
       - route_06
       - route_07
     * - ``power_mw``
       - 97.753
       - 70.849
     * - internal / switching / leakage
       - 45.030 / 6.446 / 1.777
       - 18.220 / 6.348 / 1.781
     * - clock / sequential / combinational
       - 7.039 / 8.172 / 4.993
       - 6.826 / 8.195 / 4.989
     * - macro (with the fixed 44.5)
       - 77.548
       - 50.839
     * - macros' Liberty part (instance file)
       - 33.048
       - 6.339
     * - clock gates (instance file)
       - 0.008 (5)
       - 0.027 (17)
     * - setup SS / hold FF
       - +41.6 / +10.2 ps
       - +11.2 / +10.4 ps

  The budget goal passed (70.849 against 92.0). The verdict was SIGNOFF
  FAIL on ``gatesim`` (0 of 24) and ``record`` (the recorded power and
  slack of Release 1.2), and the own clock-gate check failed on the targets
  gates (the fault above). The gate-level runs from a random start all
  stopped at 3.4 ns on the bench's macro probe, for example ``BENCH FAIL
  apb: macro probe: u_targets_bank0 has 1 models and has not seen a clock
  edge; the memory rules can't be judged``: the core domain's ``reset_n``
  falls only after the second edge of a reset, so from a random power-up
  state a gate whose enable and enable register started low stayed closed
  for the first two edges. The RTL runs start their registers at zero, with
  ``reset_n`` low, and did not show it. Commit e13d37e adds the
  synchronizer's asynchronously asserted output, ``core_reset_gate_n``, to
  each memory gate's enable, so a gate opens as soon as the reset is
  asserted. The sign-off command's gate-level runs of the synthesized
  netlist of e13d37e (``signoff run --only gatesim``, run ``gs_fix``, stopped
  once the synthesized half had finished) ended in BENCH PASS in all 48 runs
  (twelve runs, four starts each), the random starts among them.

The ECO stage's setup margin (eco_04)
-------------------------------------

The project's goal of 20 ps of setup slack would have failed on route_07
(+11.2 ps). The ECO stage now counts a setup slack under 30 ps at SS as a
miss and repairs to a 40 ps margin (f8dd1bf). On a copy of route_07's
post-route database, at four threads, the stage with the flow library's
route procedure went from -10.0 to +47.7 ps at SS: 11 endpoints under the
margin, 15 cells changed, 28 nets rerouted, 0 markers, all 28 ruled clock
nets' wires restored, and 2 rerouted signal wires (8 places) closer to a
clock wire than the clock rule's spacing. It took 36 minutes.

Candidates not taken
--------------------

Step 1 alone takes the workload under the budget with about 21 mW to spare
(route_07), so no other candidate of the breakdown was taken into the
release. Their figures on route_06, so that a later budget can start from
them:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Candidate
     - Figure (mW)
     - What it would take
   * - Dummy loads of the tree builder
     - 0.26 own, plus their pins' share of the tree's 3.1 mW of switching
     - ``clock_tree_synthesis -dont_use_dummy_load``; the builder adds them to
       balance the leaves, so skew and hold would have to be judged again
   * - Clock-tree buffers (738 BUFx12)
     - 6.7
     - Smaller leaf buffers or larger clusters; the clock-pin slew limit
       (60 ps at TT) and the port-register spread (56.1 ps) bind
   * - Flip-flops that hold their value through the window
     - 2.3 (``u_drive_update``, ``u_pred_output``, ``u_stats_ingest``,
       ``u_apb_regs``), plus their leaves of the tree
     - More RTL clock gates, each with a rule, the clock-gate check and the
       mutant bar
   * - Hold buffers (3,244)
     - 0.16
     - Little to gain; their count matters for area and routing, not power
   * - Sizing and Vt recovery on paths with slack
     - leakage is 1.78 in all
     - ``repair_timing -recover_power``; most leakage is in the macros'
       views (1.68)

The memory macros' fixed figure (44.5 mW) and their enables can't move the
result: the first is added to each macro whatever it does, and the second
costs 0.013 pJ an edge.
