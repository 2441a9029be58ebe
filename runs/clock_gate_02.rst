Clock-gate check on both netlists of the signed-off build (clock_gate_02)
=========================================================================

Commit 586201e, 2026-12-26, in the clone that ran signoff_05 and the Release
1.1 run (``runs/release_1.1.rst``), brought forward from d042637 to 586201e.
The commits between change only the own checks' targets, their bad-netlist
case and documents, so the synthesis stage was up to date and the netlists
are those that signoff_05 signed off.

``make clock-gate-netlist`` ran ``scripts/clock_gate_sim.py`` on every bench
run of each netlist, four threads each, about three minutes a netlist:

::

    clock_gate_sim: design: netlist build/flow/kanawha_ldc/synth.v; 12 runs
    clock_gate_sim: PASS 12 of 12 runs
    clock_gate_sim: design: netlist build/flow/kanawha_ldc/final.v; 12 runs
    clock_gate_sim: PASS 12 of 12 runs

Each run also ended in ``BENCH PASS``, with the memory rules M1 to M5. The
gates ran and stopped in the same cycles as in the RTL
(``runs/power_rules_01.rst``). In ``workload`` every gate ran in 874,888
cycles and was stopped in 139,058 on both netlists. The idle edges judged
under G1 are 63,173, against 63,154 in the RTL run of power_rules_01. That
difference was not traced. In ``panels`` the gates of
lanes 4 to 11 ran in 62,363 cycles, with 78,396 edges judged under G3.

``make test-clock-gate-netlist`` tied the enable of the gate of lanes 8 to 11
to 1 in a copy of the synthesized netlist. The netlist mode failed, as it
must:

::

    clock_gate_sim: test=apb,seed=4: MISS G1: u_spread_array.quad_slice[2].u_clock_gate runs at core cycle 52, 6 edges into an idle stretch
    test-clock-gate-netlist: the check failed on a netlist with the gate of lanes 8 to 11 held open, as expected
