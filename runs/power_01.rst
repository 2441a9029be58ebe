Power baseline and breakdown (power_01, route_06)
=================================================

Run route_06 built the design with ECO 1 folded into the source (commit
2e6f41d) through Release 1.2's flow, unchanged, in a clean clone with an empty
build folder, and ran ``make signoff`` on eight threads. It is the baseline of
the power recovery: the same function as Release 1.2, a new layout from the
same scripts.

Verdict
-------

::

    FAIL  goals        3 of 4 items passed, 0 s
    SIGNOFF FAIL kanawha_ldc (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

The goal that failed is the new budget: ``power_mw`` 97.753 (at most 92).
Every other check passed, among them slack (SS setup +41.6 ps, FF hold
+10.2 ps), routing (0 markers), drc, lvs, ir (1.87%), gatesim 24 of 24 and
mutants (26 of 30, 19 of 20). The sign-off configuration of that commit did
not yet hold the project's setup goal.

Power by group
--------------

Sign-off's figures on the workload's solve window (``power`` check; TT,
extracted wires, the workload's activity from the final netlist), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - route_06
     - route_05 (signoff_06)
   * - ``power_mw``
     - 97.753
     - 97.563
   * - internal / switching / leakage
     - 45.030 / 6.446 / 1.777
     - 44.852 / 6.430 / 1.781
   * - clock
     - 7.039
     - 6.865
   * - sequential
     - 8.172
     - 8.180
   * - combinational
     - 4.993
     - 4.971
   * - macro
     - 77.548
     - 77.548

The macro group is the macros' Liberty power, 33.048 mW, plus the fixed
figure of ``power.macro_mw``, 44.5 mW (12 x 3.5 + 2.5), which is not in the
instance file: ``power/instances.tsv`` sums to 53.253 mW, and ``power_mw`` less
that sum is 44.500 mW.

By role and unit
----------------

``python3 scripts/power_breakdown.py`` on route_06's ``power/instances.tsv``
(roles by cell and by the name that the flow gives each instance), in mW:

.. list-table::
   :header-rows: 1

   * - Role
     - Instances
     - Internal
     - Switching
     - Leakage
     - Total
   * - Memory macros (Liberty part)
     - 13
     - 31.178
     - 0.195
     - 1.676
     - 33.048
   * - Flip-flops, all units
     - 7,109
     - 7.667
     - 0.488
     - 0.018
     - 8.172
   * - Clock-tree buffers
     - 738
     - 3.561
     - 3.148
     - 0.003
     - 6.712
   * - Other logic
     - 41,364
     - 2.034
     - 1.479
     - 0.073
     - 3.585
   * - Repair and placement buffers
     - 2,839
     - 0.220
     - 1.079
     - 0.005
     - 1.305
   * - Dummy loads of the tree builder
     - 536
     - 0.257
     - 0.000
     - 0.002
     - 0.259
   * - Hold buffers
     - 3,244
     - 0.110
     - 0.054
     - 0.000
     - 0.164
   * - Clock gates
     - 5
     - 0.004
     - 0.003
     - 0.000
     - 0.008
   * - Port buffers
     - 216
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Fill, decap and taps
     - 112,433
     - 0.000
     - 0.000
     - 0.000
     - 0.000

Flip-flops by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Internal
     - Switching
     - Total
   * - ``u_spread_array``
     - 1,696
     - 2.294
     - 0.344
     - 2.642
   * - ``u_window_loader``
     - 1,136
     - 1.381
     - 0.092
     - 1.476
   * - ``u_drive_update``
     - 1,025
     - 1.141
     - 0.005
     - 1.149
   * - top level (configuration, table and port registers)
     - 1,294
     - 1.079
     - 0.032
     - 1.114
   * - ``u_pred_output``
     - 512
     - 0.571
     - 0.000
     - 0.573
   * - ``u_stats_ingest``
     - 593
     - 0.522
     - 0.000
     - 0.524
   * - ``u_sequencer``
     - 417
     - 0.457
     - 0.006
     - 0.464
   * - ``u_weight_table``
     - 129
     - 0.159
     - 0.009
     - 0.168
   * - ``u_apb_regs``
     - 279
     - 0.042
     - 0.000
     - 0.043
   * - reset synchronizers (seven)
     - 28
     - 0.020
     - 0.000
     - 0.020

The largest consumers
---------------------

1. **The macros' clock pins, 31.2 mW.** Each macro's Liberty charges 1.345 pJ
   at every rising and every falling clock edge (``internal_power`` of pin
   ``clk``), 2.40 mW at 891 MHz, whether or not ``ce_in`` is high; ``ce_in``,
   ``we_in`` and the address cost 0.013 pJ an edge. Twelve of the thirteen
   macros idle through most of the solve window. The bench's memory summary
   of the workload (about 1.01 million core cycles in all) counts the enabled
   cycles: each targets bank 5,760, each gains bank 58,296 to 65,016, each
   codes bank 30,192 to 33,552, the weights macro 875,056. The targets banks
   merge statistics before the window and are read once a row in it.
2. **Flip-flops, 8.2 mW**, nearly all internal power at the clock pin. The
   registers of ``u_drive_update``, ``u_pred_output``, ``u_stats_ingest`` and
   ``u_apb_regs`` switch almost nothing in the window (2.29 mW of clock-pin
   power together); the lanes and the loader, behind their gates, do the
   work.
3. **The clock tree, 6.7 mW**: 738 BUFx12, half of it the switching of the
   tree's wires and pins, plus 536 dummy loads (0.26 mW of their own).
4. **Logic and buffers**: 3.6 mW of synthesized logic, 1.3 mW of repair
   buffers, 0.16 mW in 3,244 hold buffers.

The fixed 44.5 mW of the macros does not move with anything the design does.

Own estimate
------------

``make power-estimate STAGE=place|cts|final`` (``scripts/power_estimate.py``
and ``.tcl``) gives an estimate of its own at a stage's database:
``make power-activity`` simulates the RTL bench's workload case in Verilator
and writes a SAIF file of the solve window only (155,447.229 to
1,137,037.605 ns, checked against the bench's FIGURE lines); an OpenROAD
session on TT Liberty and the functional SDC maps it onto the netlist by
register name (all 7,109 flip-flops; the gated clocks, the memories' read
data, the input ports and 1,993 nets that keep an RTL name), lets OpenSTA
propagate the rest, and adds the macros' fixed figure. It fails without an
activity file, when under 95% of the flip-flops get their register's activity
(``make test-power-estimate``), or when ``report_power`` can't run.

Compared once with sign-off on the same layout (route_05's final database
against signoff_06's ``kanawha_ldc`` run), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - place
     - cts
     - final
     - sign-off
   * - Clock
     - 0.538
     - 6.979
     - 6.865
     - 6.865
   * - Sequential
     - 6.794
     - 8.285
     - 8.272
     - 8.180
   * - Combinational
     - 12.468
     - 12.605
     - 12.527
     - 4.971
   * - Macro (with the fixed 44.5)
     - 77.522
     - 77.522
     - 77.545
     - 77.548
   * - Total
     - 97.32
     - 105.39
     - 105.21
     - 97.563

The clock tree, the flip-flops and the macros agree with sign-off within
0.1 mW once the tree is built. The synthesized logic reads 7.7 mW high:
OpenSTA adds the input transition rates of the XNOR2, XOR2 and MAJ cells of
the multipliers and adders (6.5 mW of the excess) and never lets
simultaneous changes cancel, so an XNOR output reads 0.75 transitions a
cycle against 0.16 in sign-off's zero-delay count. Parasitics add almost
nothing. At placement there is no clock tree (6.6 mW missing), so that
stage's total matches sign-off by chance only. Ideas are therefore judged by
the estimate after the clock tree, on its clock, flip-flop and macro groups,
with the logic group read as an upper bound. The activity run took 3 min,
each estimate 1 to 3 min.

On route_06's own final database the estimate read 105.429 mW against
sign-off's 97.753 mW: clock 7.040 (7.039), sequential 8.264 (8.172), macro
with the fixed figure 77.545 (77.548), and the logic 12.581 against 4.993.
