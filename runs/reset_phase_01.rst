Reset cases against the clock phase (reset_phase_01)
====================================================

Probe
-----

The locked bench places each reset of ``reset_table`` and ``reset_sweep`` at
a fixed time after a clk_apb edge, so the core period moves each reset
against the core and pixel edges. ``make reset-phase`` (commit d8193e5)
builds the bench once on the RTL and runs its five reset runs from
``design.json`` (``reset_alone``, ``reset_sweep``, ``reset_table`` and both
``reset_random``) at 82 core periods: 0.970 to 1.050 ns and 1.082 to
1.162 ns in 2 ps steps. It fails on any BENCH FAIL, missing verdict, crash or
time-out. On four jobs, 410 runs took 4 min 46 s, each with a verdict.

Result
------

``reset_phase: FAIL 10 of 410 runs, at 10 of 82 periods``. Every other run
passed, among them all runs from 1.004 to 1.014 ns and from 1.114 to
1.140 ns, around both parts' periods.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Period, ns
     - Run
     - First failure line
   * - 0.978, 0.992, 1.026, 1.110
     - reset_sweep
     - memory enable M1: ``u_targets_bank0`` is enabled 4 edges into a core
       reset
   * - 1.000
     - reset_table
     - memory enable M1: ``u_weights`` is enabled at core cycle 373172, 4
       edges into a core reset
   * - 1.096, 1.112
     - reset_alone
     - memory enable M1: ``u_weights`` is enabled 4 edges into a core reset
   * - 1.002
     - reset_table
     - ``stats_ready`` is high while ``rst_core_n`` is low, at 467.369 us
   * - 1.016
     - reset_sweep
     - ``stats_ready`` is high while ``rst_core_n`` is low
   * - 1.142
     - reset_alone
     - ``stats_ready`` is high while ``rst_core_n`` is low

Cause
-----

Each failure has the reset port fall in the same simulation time step as the
clock edge that the failing check uses. ``make reset-phase-trace`` wrote the
waves of the two cases below, and an order log of the events inside each
step was read for all ten.

At 1.000 ns (``reset_table``, the reset 22.80 ns after a clk_apb edge)
clk_core rises at k + 0.5 ns and clk_apb at k + 0.7 ns, so the reset falls at
373,168,500 ps, on a core rising edge. In that step the bench's edge counter
(bench line 539) already sees ``rst_core_n`` low and counts the edge as edge
1. The synchronizer's delay stage (``rtl/ldc_reset_sync.sv`` line 38) samples
``gate_stage_n`` before the cell model's asynchronous set has lowered it, so
the design counts from the next edge:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Core edge, ps
     - Bench's count
     - Design's count
     - Design
   * - 373,168,500
     - 1
     - none
     - ``delay_stage_n`` stays 1
   * - 373,169,500
     - 2
     - 1
     - ``delay_stage_n`` falls
   * - 373,170,500
     - 3
     - 2
     - ``reset_n`` falls; the weight table's registered enable of the table
       read still loads, so ``ce_in`` rises
   * - 373,171,500
     - 4
     - 3
     - the macro is enabled (address 0xCB)

By the design's count the access ends at edge 3, which rule M1 allows; the
bench fails M1 at its edge 4 only because it counted the edge of the fall.
The command then ends with ``apb_pslverr``, as the interface says.

At 1.002 ns (``reset_table``) the failing reset is the one 23.70 ns after
the clk_apb edge at 467,345,700 ps. It falls at 467,369,400 ps, on a clk_pix
rising edge (300 + 1,683 x 277,700 ps). In that step the bench's clk_pix
check (bench line 366) runs with ``rst_core_n`` already low and
``stats_ready`` still high. Then ``u_reset_core_to_pix`` clears its gate
stage and ``stats_ready`` falls, in the same step. ``stats_valid`` was low
and no beat was taken.

The eight other failures follow the same two orders: a core edge in the step
of the fall for every M1 failure, and a clk_pix edge for every ``stats_ready``
failure, with ``stats_valid`` low each time. A coincidence alone does not
fail: at 1.000 ns another one, at 62.0755 us, passes with no access under
way.

Classification
--------------

All ten are orderings of events inside one time step of the locked bench,
not faults of the design: the bench counts an edge that arrives with the
fall, where the design, like silicon, samples the reset as still released
at that edge. None can be seen by software, and no RTL was changed, so
``ID`` and the Releases 1.2 and 1.3 have no erratum from this probe.
``doc/verification.rst`` lists the weakness with this probe.

Two patched copies of ``ldc_reset_sync.sv`` were simulated to confirm the
order, and neither was taken. With the delay stage reading the reset port
itself (``delay_stage_n <= gate_stage_n && reset_in_n``), the seven M1
failures passed and the three ``stats_ready`` failures stayed. With the port
ANDed through a continuous assignment, all ten stayed, since Verilator runs
the clocked processes of a step before the logic that a port changed in
that step. A change that only reorders a simulator's step is not a fix of the
design.

What silicon sees: the delay stage samples ``gate_stage_n``, which falls one
set delay after the port. A reset that falls within that delay and the
flip-flop's setup time before an edge gives the design's count the same
one-edge shift, so the access that was under way finishes at what a port
observer calls edge 4. The access is whole, and its command ends with an
error, so nothing is corrupted. The specification's rule M1 now states that
an edge within that window of the fall does not count.
