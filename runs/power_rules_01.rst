Power-behaviour checks (power_rules_01)
=======================================

Commits d4a47bb and d042637, 2026-12-26. This record covers the trials that
decided how the rules G1 to G5 and M1 to M5 of the specification's "Power
behaviour" are checked, and the first runs of those checks. The RTL, the
constraints and the flow are unchanged from route_05.

Where the rules can be observed
-------------------------------

* A trial bench that read ``dut.u_weight_table.memory_enable`` failed the
  sign-off command's ``design`` check: ``fail bench/inside: 1 places where the
  bench reaches inside the design: tb/kanawha_ldc_tb.sv:1836
  dut.u_weight_table``. The sign-off bench therefore reads no internal pin.
* The sign-off command's gate-level runs simulate a flattened netlist in which
  every internal net is renamed (``n_so...``) and the clock-gate cells are
  written inline, so a gated clock has no name that the bench could give.
  The macros stay instances, and each runs the model that its ``[[macro]]``
  entry names.

So the memory rules went into the main bench, through the project's macro
models (``tb/ldc_macro_models.sv``, named in ``signoff/kanawha_ldc.toml``),
and the clock-gate rules into an own check (``scripts/clock_gate_sim.py``).

Main bench with the memory monitor
----------------------------------

``signoff run signoff/kanawha_ldc.toml --only design,bench,mutants,coverage -j
12`` on the working tree just before d4a47bb (it differs from d4a47bb only in
the wording of the failure lines and two bench variables), 3 min 14 s:

.. code-block:: text

   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        17 of 17 items passed, 42 s
   PASS  coverage     4 of 4 items passed, 48 s
   FAIL  mutants      2 of 3 items passed, 192 s
           fail pending/all: nothing fails under the pending row kanawha_ldc:mutants:all: remove the row
           note: survivor 7 (all): rtl/ldc_spread_array.sv:46: '!reset_n' inverted, in the logic of u_spread_array.quad_slice[2].u_clock_gate.enable
           note: survivor 17 (all): rtl/ldc_clock_gate.sv:10: u_spread_array.quad_slice[0].u_clock_gate.test_enable stuck at 1 at pin SE of u_spread_array.quad_slice[2].u_clock_gate.u_cell
           note: survivor 25 (all): rtl/ldc_drive_update.sv:103: u_drive_update.group_finish inverted as the condition of 'if (group_finish) begin', in the logic of u_drive_update.group_offset
           note: survivor 28 (all): rtl/ldc_stats_ingest.sv:288: u_drive_update.target_read_enable stuck at 0 in '!target_read_enable', in the logic of u_stats_ingest.access_write

Mutants over all modules: 26 caught, 4 survived, 1 set aside (the draw of
signoff 1.6d, unchanged). In control logic: 19 of 20 (109 survives). Mutant
14 (``u_weight_table.memory_enable`` stuck at 1) is caught in ``apb`` by M1:
``memory enable: u_weights is enabled at core cycle 5, 4 edges into a core
reset``. The bar is met, so the command asks for the pending row to go; d4a47bb
removes it.

``rtl_simulation_s`` of the bench rose from 30.8 s (signoff_04) to between
33.9 and 37.8 s in the trials of this record, with other runs on the machine
in the slower ones. A workload run with the monitor's block switched off took
6.5 s against 6.8 s with it.

Gate level, on the route_05 layout
----------------------------------

``signoff run signoff/kanawha_ldc.toml --only macros,gatesim -j 8`` at d4a47bb
in a clone whose build folder held the release_1.0 layout (route_05, the same
RTL and flow), 10 min 19 s:

.. code-block:: text

   PASS  macros       11 of 11 items passed, 307 s
   PASS  gatesim      24 of 24 items passed, 615 s

Every run passed on both netlists with the memory monitor, from three random
starts and from all ones.

Clock-gate check
----------------

The first version simulated the kit's own Verilog cell models. On the
synthesized netlist of route_05 the bench then failed on data (``drive beat 3
(zone (1, 2)): expected 276b1f70, seen 00001f70`` in ``apb``), and in the RTL
the two reset-synchronizer cells released ``reset_n`` two edges earlier than
the specification says: the gates stopped at edge 3 after release in the RTL
and at edge 5 in the netlist. The check now writes every kit cell's model from
the kit's Liberty, as the scan-shift simulation does, with a latch-and-gate
model of the clock-gate cell, in the RTL and in netlists alike. The release
count is taken at the clock edge (``core_release_edges``).

At d042637 (``python3 scripts/clock_gate_sim.py``):

* RTL, all 12 runs: PASS.
* Synthesized netlist of route_05, ``apb`` and ``reset_alone``: PASS.
* Final netlist of route_05, ``apb``, ``reset_alone`` and ``commit``: PASS.

Cycles in which each gate ran and was stopped, with the edges judged under
G1 (idle), G2 (reset), G3 (out of panel) and G4 (group), RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Gate
     - Running
     - Stopped
     - G1
     - G2
     - G3
     - G4
   * - workload
     - each of the five
     - 874,888
     - 139,058
     - 63,154
     - 43
     - 0
     - 874,800
   * - apb
     - lanes 0 to 3, loader, window
     - 15,601
     - 36,402
     - 16,058
     - 225
     - 0
     - 15,300
   * - apb
     - lanes 4 to 7, lanes 8 to 11
     - 14,670
     - 37,333
     - 16,058
     - 225
     - 1,836
     - 14,400
   * - panels
     - lanes 0 to 3, loader, window
     - 137,175
     - 45,042
     - 19,420
     - 43
     - 0
     - 136,800
   * - panels
     - lanes 4 to 7, lanes 8 to 11
     - 62,363
     - 119,854
     - 19,420
     - 43
     - 78,396
     - 62,100

Memory monitor figures, RTL (idle and reset cycles judged under M2 and M1,
table commands compared under M4, weights counts compared under M5):

.. list-table::
   :header-rows: 1

   * - Run
     - M2 cycles
     - M1 cycles
     - M4 compared (left out)
     - M5 compared
   * - workload
     - 64,968
     - 42
     - 904 (0)
     - 1
   * - apb
     - 16,632
     - 222
     - 279 (4)
     - 2
   * - reset_sweep
     - 38,054
     - 1,458
     - 266 (0)
     - 88
   * - reset_table
     - 530,463
     - 715
     - 9,759 (29)
     - 0

Patched designs
---------------

``python3 scripts/power_rule_cases.py`` at d042637: each of the nine cases
failed with its rule's line, ``PASS each of 9 patched designs failed with its
rule's line``. The lines are in ``doc/verification.rst`` ("Evidence").

What was not run
----------------

* G5 (scan): no bench run raises ``scan_en``.
* The clock-gate check on the final netlist runs three of the twelve runs;
  the synthesized netlist was run once here, with two.
