Kanawha-LDC verification
========================

The block is verified at its ports only, against a reference model written
from the interface document. A Python model defines the arithmetic and
generates test cases with their expected output streams. The self-checking
testbench drives the statistics stream, the APB port and both output sinks,
and checks every drive and prediction beat. It carries its own copy of the
model in SystemVerilog, so that it can follow commits and resets as they
happen, and it holds that copy to the Python model's expected files on two
cases before it uses it.

Reference model
---------------

``model/ldc_model.py`` computes, exactly as the interface document defines
them, the target of a statistics beat, the emitted light, the 15 x 15 sum of a
zone's class, the code update, the packing of both output streams, and the
address maps of the gain and weight tables. Its ``Solver`` keeps the final
codes of each solve for the warm start of the next, and starts from zero codes
after ``invalidate()``, which stands for a core reset or an applied commit.

``model/make_cases.py`` writes the cases below from fixed seeds. Every file
starts with a comment line that names the generator. You regenerate them with
``make cases``, and ``python3 model/make_cases.py --check`` tells you whether
the committed files still match the model.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File in ``tests/cases``
     - Contents
   * - ``gains.hex``
     - 768 gain words (bank x 256 + word), gains from 0.75 to 1.25 and 5% up
       to 2.0, so that emitted light saturates
   * - ``weights.hex``
     - 256 weight words: 16 classes of Gaussian kernels, each summing to 0.80
       to 0.95
   * - ``workload_*.hex``
     - Full 96 x 54 panel, eight iterations, all 16 classes, one frame
   * - ``frames_*.hex``
     - 37 x 7 panel, three iterations, three frames from warm starts

Each case has a ``_config.hex`` (frame count, then the values of ``CTRL`` to
``ROW_MAP3``), ``_stats.hex`` (statistics beats, with random values in the
ignored bits), and ``_drive.hex`` and ``_pred.hex`` (expected beats of all
frames).

``make model-test`` runs ``tests/test_model.py``. Its tests compare the model
with values worked by hand from the interface document: blends that round
down, saturated light, negative corrections, clamps, table addresses, one- and
two-zone solves with the warm start, and a zone next to the panel edge. Four
tests show that a check fails on bad input: a class whose weights sum to 1.0,
a frame without every zone, a changed word in a copy of the cases, and a
malformed hex line.

Testbench
---------

``tb/kanawha_ldc_tb.sv`` and ``tb/ldc_reference_pkg.sv`` form the bench. It
uses ``timescale 1ns/1ps``. clk_core runs at design.json's period, 1.010 ns (or the ``+period_ns``
given), clk_pix at 1.683 ns and clk_apb at 10.0 ns, started at unrelated
phases. Every reset is applied at the specification's minimum length: 40 ns
for ``rst_core_n`` and ``rst_apb_n`` and 7 ns for ``rst_pix_n``.

Stimulus comes from four parts:

* An APB master that starts a transfer in the cycle after it is asked, waits
  on ``apb_pready`` and gives up when ``rst_apb_n`` falls.
* A statistics source that holds each beat until it is accepted, with random
  gaps where a run asks for them.
* Two sinks, each always ready, stopped, random per cycle, or in bursts of up
  to 1,500 cycles low.
* A reset driver that asserts any set of resets together and releases each
  after its own minimum length.

These checks run in every test:

* Every drive and prediction beat equals the next expected beat of the
  current solve. A beat with no solve expected fails.
* Once valid is high it stays high with unchanged data until the beat
  transfers, unless a core reset comes first.
* ``stats_ready`` is low at every clk_pix edge while ``rst_pix_n`` or
  ``rst_core_n`` is low, ``drive_valid`` and ``pred_valid`` at every clk_core
  edge while ``rst_core_n`` is low, and ``apb_pready`` at every clk_apb edge
  while ``rst_apb_n`` is low, so no transfer completes into logic in reset.
* A watchdog ends a run that hangs, and every wait has its own time-out.

The scoreboard computes a solve when its first output beat arrives, from the
frames that the test expects to be solved, the applied configuration and the
codes left by the previous solve. A test removes a frame that the interface
document says is discarded, and a core reset drops every expected beat and
invalidates the codes. The model refuses to use a gain or weight word that
was never loaded over APB.

A run prints its progress with the simulation time, and its last line is
``BENCH PASS`` or ``BENCH FAIL`` with the number of failures. The bench writes
no file.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - What it does
     - What it checks
   * - ``test=workload``
     - Loads all tables over APB, commits the workload case with ``RUN`` = 1
       and sends its frame with ready sinks
     - The bench model against the case files, every beat, ``SOLVE_COUNT``,
       ``SOLVE_DONE``. Prints ``FIGURE solve_cycles N``, the clk_core cycles
       from the last statistics beat to the last drive beat, and fails above
       891,000 or more than 500 above eight passes of 97,200. Also prints
       ``FIGURE solve_start_ns`` and ``FIGURE solve_end_ns``, the times of the
       last statistics beat and the last prediction beat, which bound the
       window for power
   * - ``test=frames``
     - Sends the three frames of the small case back to back, then three
       frames back to back on 96 x 18 with one iteration
     - The bench model against the case files, every beat of all six solves
       with their warm starts, ``SOLVE_COUNT``
   * - ``test=stalls``
     - 95 x 20: a frame with ready sinks, one with the drive sink in long
       bursts, one with the prediction sink in long bursts, two back to back
       with both random and statistics gaps, one with both in bursts
     - Every beat; no beat lost, repeated or reordered; no hang
   * - ``test=panels``
     - Two frames each on 96 x 1, 1 x 54, 1 x 1, 45 x 5 and 17 x 3; on 17 x 3
       a frame with three beats outside the panel and a zone sent twice
     - Every beat, ``SOLVE_COUNT``, ``DROP_COUNT``, ``SOLVE_DONE`` and
       ``DROPPED``
   * - ``test=commit``
     - ``RUN`` = 0 with a complete frame, tables loaded meanwhile, then
       ``RUN`` = 1; a commit during a solve; 48 x 18, 24 x 9 and back to
       48 x 18; a commit of 96 x 54 while a complete 48 x 27 frame waits in the
       prediction pass
     - No solve under ``RUN`` = 0 or of the discarded frames,
       ``COMMIT_PENDING``, ``pslverr`` and unchanged registers on writes while
       pending, the old configuration for the running solve and the new one
       from zero codes for the next
   * - ``test=apb``
     - Every register after reset, each writable field with ones and
       patterns, every error response, gain and weight words written and read
       back, interrupts, a long solve, a core reset held while the bank is
       used, and a core reset while ``TABLE_CMD`` waits
     - Reset values, reserved bits read 0, ``pslverr`` and no change on every
       refused access, ``irq`` as ``IRQ_STATUS & IRQ_ENABLE``, W1C bits,
       ``CORE_RESET`` and ``RESTORED``
   * - ``test=reset_alone``
     - Each reset alone in mid-traffic, all three together, an APB
       transfer and a statistics beat in the first cycle after each reset,
       and all three in scan mode
     - See the table of reset cases below
   * - ``test=reset_sweep``
     - A pixel and a core reset at 24 phases, 0.29 ns apart, after the 20th
       beat of a frame; a core and an APB reset at 20 phases, 2.7 ns apart,
       across a commit. In revision 2 also a 40 ns core reset at 24 phases,
       0.83 ns apart over two clk_apb periods, with one stray beat waiting
       from 20 ns into the reset and none to two more just after its release
     - ``DROP_COUNT``, the next frame solved correctly, the configuration
       applied after each reset. In revision 2 also ``DROPPED``,
       ``SOLVE_DONE`` and ``irq`` against every change of ``DROP_COUNT`` and
       ``SOLVE_COUNT``, and no bit set by the reset's clearing of the counts
   * - ``test=reset_table``
     - A core reset at 16 phases, 0.3 ns apart, across the core's write of a
       ``TABLE_CMD`` weights write, an APB reset at 8 and both at 4; one of
       each during a gains write
     - The whole table read back after each reset: the word written is either
       old or new, every other word is unchanged, and a write cut by a core
       reset ends with ``pslverr``
   * - ``test=reset_random``
     - Six episodes on random panels, iterations, sinks and gaps, with a
       random set of resets at a random beat of two to four frames; starts
       from random register and memory contents
     - The solves that must survive, the configuration that the core keeps or
       gets back, and one more frame after each episode

The bench runs 12 times (``design.json``): ``workload``, ``frames``, ``stalls``
with seeds 1 and 10, and ``panels``, ``commit``, ``apb``, ``reset_alone``,
``reset_sweep``, ``reset_table`` and ``reset_random`` twice, each with its own
seed. The ``reset_random`` runs add ``+verilator+rand+reset+2``, so that
registers and memories start from random values.

Revision 2 (ECO 1)
~~~~~~~~~~~~~~~~~~

Revision 2 mends review case R20 (``rtl/ldc_apb_regs.sv``). Release 1.2 made
it as ECO 1, with its RTL and bench changes as patches at commit e7af6ea;
main has them folded in, and the bench with the new case of ``reset_sweep``
is now the locked ``tb/kanawha_ldc_tb.sv``. The bench expects ``ID`` to read
0x4C444302 and adds the interrupt case of ``reset_sweep`` above.

On revision 1 this bench fails, in ``reset_sweep`` with the defect's
own line at eight phases before the bench stops, and in ``apb`` on the ``ID``
value::

    BENCH FAIL reset_sweep: core reset 0.10 ns after a clk_apb edge: DROP_COUNT went from 0 to 1 after the reset, but IRQ_STATUS reads 00000000 and irq is 0 (expected 00000002 and 1)
    BENCH FAIL reset_sweep: stopped after 8 failures
    BENCH FAIL apb: ID: 000 reads 4c444301, expected 4c444302

On revision 2 all twelve runs pass, and ``reset_sweep`` ends with::

    reset_sweep: interrupts across a core reset: DROPPED and irq followed DROP_COUNT in 24 of 24 phases, SOLVE_DONE and irq followed SOLVE_COUNT in 24 of 24

The case has known limits. ``DROPPED`` is sticky and is read once the count
has settled, so the case shows that the changes since the reset set the bit,
not that each change did, and a lost first change followed by a second one
passes (the one-beat phases are the sensitive ones). ``SOLVE_COUNT`` can't
change within the four clk_apb cycles after a core reset's release, so the
``SOLVE_DONE`` half checks the normal path and can't fail on revision 1. A
solve that ends in the last cycles before a core reset is not covered. The
case runs with one seed.

Reset cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case in ``reset_alone``
     - Expected outcome
   * - Core reset while drive beats flow
     - Solve abandoned, ``RESTORED`` set, counts cleared, next frame solved
       from zero codes at the committed size
   * - Every configuration register written with other values, ``RUN`` = 0
       and every row and column band changed, but not committed, then a core
       reset
     - Next frame solved with the committed set, ``PANEL`` and ``ROW_MAP0``
       still read the written values
   * - Core reset while the FIFO holds zones 0 to 7 of the next frame, source
       continues from zone 8
     - That frame never solved, ``DROP_COUNT`` is W x H - 8
   * - Pixel reset in the middle of a frame
     - Frame discarded, the beats after the reset counted as dropped, codes
       stay warm
   * - Pixel reset while a solve runs and the next frame is complete
     - The running solve completes, the complete frame is never solved
   * - APB reset during a solve
     - Solve completes, registers read their reset values, the next frame is
       solved with the configuration the core kept
   * - Core reset after an APB reset with no commit since
     - Nothing re-sent, ``RESTORED`` stays 0
   * - All three resets together during a solve
     - Recovery after a new commit
   * - APB write in the first cycle after each reset
     - Completes within 10 clk_apb cycles without error
   * - Statistics beat held through a pixel reset
     - Accepted within 10 clk_pix cycles, its frame solved
   * - Statistics beat held through a core reset
     - Accepted within 10 clk_pix cycles; the re-sent commit discards that
       frame, and the next one is solved
   * - All three resets together during a solve with ``scan_mode`` = 1
     - ``stats_ready``, ``drive_valid``, ``pred_valid`` and ``apb_pready`` low
       0.1 ns after the resets fall, registers at their reset values, and
       recovery after ``scan_mode`` returns to 0 and a new commit

Design review coverage
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Case
     - Run that shows it
   * - R1
     - ``frames``
   * - R2
     - Port checks in every run; ``reset_alone``, ``reset_sweep``,
       ``reset_random``
   * - R3
     - ``reset_alone`` (core reset after a 40 x 6 commit)
   * - R4
     - ``commit`` (panel grown back after smaller solves); gate-level starts
       are not part of the bench
   * - R5
     - ``reset_random`` starts from random contents; gate-level starts are not
       part of the bench
   * - R6
     - ``workload``, where each beat count equals the zone count
   * - R7
     - ``stalls``
   * - R8, R9, R12, R13
     - Physical findings, not shown by the bench
   * - R10
     - ``commit``
   * - R11
     - ``workload`` (``FIGURE solve_cycles``)
   * - R14 (credits on W = 95)
     - ``stalls``, ``panels``
   * - R15 (frame discarded by a commit or a reset)
     - ``commit``, ``reset_alone``, ``reset_sweep``
   * - R16 (``RUN`` gating)
     - ``commit``, ``apb``
   * - R17 (reset pipeline and table words)
     - ``reset_table``
   * - R18 (committed set re-sent)
     - ``reset_alone``, ``reset_sweep``

Power behaviour
---------------

The specification's "Power behaviour" gives rules for the 17 clock gates
(G1 to G6: five lane gates and twelve memory gates) and the 13 memories (M1
to M5). Two monitors judge them, because
the sign-off command limits what its bench may see:

* Its ``design`` check refuses a bench that names anything inside the design.
  A trial bench that read ``dut.u_weight_table.memory_enable`` failed it
  (``bench/inside``), so the bench reads no internal pin.
* Its gate-level runs flatten the netlist and give every internal net a new
  name, so no name of a gated clock would resolve there.
* It simulates each macro with the model that its ``[[macro]]`` entry names,
  in every run: RTL, both netlists and the mutants. The macros' pins are
  therefore the one place inside the design that the bench can observe in
  all of them.

Memory enables (main bench)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/ldc_macro_models.sv`` models ``fakeram_256x128`` and ``fakeram_256x64``
as the specification's single-port memory. It writes ``wd_in`` when
``we_in`` is high, returns the old word, makes the read data unknown while
``ce_in`` is low, and makes every word unknown on an unknown address or write
enable with ``ce_in`` high. At every clock edge each model stores its
``ce_in``, ``we_in`` and address in ``ldc_macro_probe_pkg``, under the index
of the macro that its hierarchical name contains (``u_targets_bank0`` to
``u_weights``). That name survives in the RTL and in both netlists. A model
whose name matches no macro stops the run with ``$error``. The bench fails
the run if any macro has no model or one sees no clock edge ("macro probe").

The monitor in ``tb/kanawha_ldc_tb.sv`` reads the package at each falling
clk_core edge. It takes the core's state from the ports alone. A solve is
expected from the moment a test queues a frame that it expects solved until
the scoreboard has taken every beat of every expected solve, a span that
contains the solve. A table command is open from the setup phase of an APB
write to ``TABLE_CMD`` until 16 core cycles after the transfer ends. The
ingest is active within 32 core cycles of a statistics beat's transfer at
the port. Against that state it judges:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - As the bench judges it
   * - M1
     - From edge 4 of a core reset until ``rst_core_n`` rises, no ``ce_in`` is
       high.
   * - M2
     - While ``rst_core_n`` is high, no solve is expected, no table command
       is open and the ingest is not active, no ``ce_in`` is high.
   * - M3
     - A gains, codes or weights macro is enabled only while a solve is
       expected or a table command is open. A targets macro is enabled only
       while a solve is expected or the ingest is active.
   * - M4
     - A table command that no reset meets, and no expected solve overlaps,
       enables the macro that the last ``TABLE_ADDR`` written names in
       exactly one cycle, with ``we_in`` as the command asks, and no other
       macro. With an error response it enables none.
   * - M5
     - Since the last core reset, the weights macro is enabled while solves
       are expected in exactly ``(ITERATIONS + 1) * H * ceil(W / LANES) *
       225`` cycles for each solve that the scoreboard has taken. This is
       compared each time the scoreboard has taken every beat.

A breach fails the run with ``BENCH FAIL``, the rule, the macro, the core
cycle and the core state (reset, solve expected, table command, statistics
ingest or idle). At the end of each run the bench prints the idle and reset
cycles judged, the table commands and weights counts compared or left out,
and the enabled and write cycles of each macro. A run that judged no idle
cycle fails.

Limits of the monitor, as written:

* The bench treats the whole expected span as a solve, so M3 does not see a
  gains, codes or weights access made while a frame is still arriving.
* M3 takes a beat's transfer at the port for the moment that the ingest takes
  it from the FIFO. The two differ while the ingest waits for
  ``frame_release`` with beats in the FIFO. That happens while a solve is
  expected, except after a commit that discards a frame with beats behind it,
  which no run does. A future test that does so could fail M3 on a correct
  design.
* M4 leaves out commands that a reset meets (``reset_table`` has them) and
  commands during a solve, which the core refuses.
* Only the weights macro has a count (M5). The targets, gains and codes
  macros are held to M1 to M3 alone.

Clock gates (own check)
~~~~~~~~~~~~~~~~~~~~~~~

``make clock-gate`` runs ``scripts/clock_gate_sim.py``. It builds the same
bench in Verilator with the macro models, the kit's model of the clock-gate
cell, and ``tests/clock_gating/clock_gate_monitor.sv``. The script binds that
monitor into the bench top and connects it to the ``GCLK`` pin of each gate
cell (``u_spread_array.quad_slice[q].u_clock_gate.u_cell``,
``u_window_loader.u_loader_gate.u_cell``,
``u_window_loader.u_window_gate.u_cell`` and the twelve memory gates
``u_<memory>.u_clock_gate.u_cell``), and to the ``ce_in`` pin of each gated
macro, by hierarchical name. It then runs all 12 runs of ``design.json``. The
monitor takes the bench's idle and solve states (``core_quiet``,
``core_solving``), the reset port, the applied and committed panel widths and
the weights macro's enable. One picosecond
after each falling clk_core edge it judges:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - As the check judges it
   * - G1
     - No gate runs at an edge at which the bench has found the core idle in
       that cycle and the two before it, from edge 5 after release.
   * - G2
     - Every gate runs at every edge from edge 3 of a core reset while
       ``rst_core_n`` is low.
   * - G3
     - From edge 5 after release, the gate of lanes ``4q`` to ``4q + 3``
       never runs while both the applied and the committed panel width are at
       most ``4q``.
   * - G4
     - At every edge at which the weights macro is enabled while a solve is
       expected, the loader and window gates run, and so does each group of
       lanes with ``4q`` below the applied width.
   * - G6
     - A memory gate runs at every edge at which its macro's ``ce_in`` was
       high, and at the edge after; from edge 5 after release, while
       ``rst_core_n`` is high, it runs at no other edge. The enable is sampled
       at the core edge, before the edge changes it.

G1 and G2 are judged on all 17 gates, G3 and G4 on the lane gates. G5 (scan)
is not judged here: every run holds ``scan_en`` at 0. The scan shift
simulation judges it on the routed netlist (``doc/signoff.rst``): for each
gate, found by its cell type, it counts the gated clock's pulses at every
shift edge, traces the SE pin to ``scan_en`` and names the chains behind the
gate, which the flush then covers. With the gate of lanes 8 to 11 held closed
in a copy of route_05's netlist, it failed with ``MISS G5:
u_spread_array.quad_slice[2].u_clock_gate.u_cell ran at 0 of 596 shift edges
with scan_en high`` and the flush of chains 12, 13 and 14, the three chains
behind that gate. A memory gate has no chain behind it; held closed, it fails
on its pulse count alone. The same count found the targets banks' gates with
SE tied low in the first gated netlist (route_07), whose RTL had connected
them to an undeclared name (``runs/power_02.rst``). A run passes when
the bench prints ``BENCH PASS``, with its memory rules, and the monitor
prints ``clock_gate: PASS``. The monitor prints each gate's running and
stopped cycles and the edges judged under each rule. ``make test`` runs the
check on the RTL. ``make clock-gate-netlist``, which ``make own-checks`` runs
after sign-off, repeats all 12 runs on the synthesized and on the final
netlist, with the gate cells found by their instance names. In the RTL and
in netlists alike, the kit cells are simulated from models that the script
writes from the kit's Liberty, as the scan-shift simulation does, with a
latch-and-gate model of the clock-gate cell: the kit's own Verilog models
released the reset synchronizers two edges early under Verilator
(``runs/power_rules_01.rst``). ``make test-clock-gate-netlist`` (in ``make
test``) ties the enable of the gate of lanes 8 to 11 to 1 in a copy of the
synthesized netlist (``tests/cases/clock_gate_netlist_bad.py``) and requires
the netlist mode to fail with G1. The sign-off command does not
count this check, so mutants 7 and 17 still survive in its mutant run (see
below).

Evidence
~~~~~~~~

``make test-power-rules`` runs ``scripts/power_rule_cases.py``. For each case
in ``tests/cases/power_rules/patches.json`` it simulates a copy of one RTL
file under ``build/`` with one line changed, and passes only if the run
fails with that rule's line. ``make test`` runs it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Rule
     - Patch
     - Failing line (run ``power_rules_01``; G6: ``power_02``)
   * - G1
     - Test enable of lanes 8 to 11 tied to 1 (as mutant 17)
     - ``MISS G1: u_spread_array.quad_slice[2].u_clock_gate runs at core cycle
       51, 5 edges into an idle stretch``
   * - G2
     - ``reset_n`` instead of ``!reset_n`` in the enable of lanes 8 to 11 (as
       mutant 7)
     - ``MISS G2: u_spread_array.quad_slice[2].u_clock_gate is stopped at core
       cycle 4, 3 edges into a core reset``
   * - G3
     - The sequencer enables every group of lanes, whatever the width
     - ``MISS G3: u_spread_array.quad_slice[1].u_clock_gate runs at core cycle
       34480 with panel widths 4 (applied) and 4 (committed)``
   * - G4
     - A group of lanes is enabled only if ``W > 4q + 4``
     - ``MISS G4: u_spread_array.quad_slice[0].u_clock_gate is stopped at core
       cycle 58537 while the weights macro is read for a group``
   * - G6
     - The memory gates' enable tied to 1
     - ``MISS G6: u_stats_ingest.u_targets_bank0.u_clock_gate runs at core
       cycle 51, where its memory was enabled neither at this edge nor at the
       one before``
   * - G6
     - The memory gates' enable without the edge after an access
     - ``MISS G6: u_gains_bank0.u_clock_gate is stopped at core cycle 2186,
       the edge after its memory was enabled``
   * - M1
     - The weights macro's ``ce_in`` tied to 1
     - ``memory enable M1: u_weights is enabled at core cycle 5, 4 edges into
       a core reset``
   * - M2
     - The weight table's enable register set to 1 out of reset
     - ``memory enable M2: u_weights is enabled at core cycle 52 while the core
       is idle``
   * - M3
     - The gains macros also enabled by ``frame_complete``
     - ``memory enable M3: u_gains_bank0 is enabled at core cycle 785 with no
       solve or table command (core state: statistics ingest)``
   * - M4
     - The weight table writes on every table command
     - ``memory enable M4: table command 2 at TABLE_ADDR 01000 enabled
       u_weights in 1 cycles (1 writes) up to core cycle 4368; expected 1
       (0)``
   * - M5
     - The sequencer also reads weights in the priming row
     - ``memory enable M5: u_weights is enabled in 915 solve cycles since the
       last core reset, expected 900 (225 a group) at core cycle 35409``

In the sign-off command's mutant run (signoff_05), M1 catches mutant 14 in
``apb``:
``memory enable M1: u_weights is enabled at core cycle 5, 4 edges into a core
reset``.

Running the bench
-----------------

You run every test through the sign-off command, which builds the bench with
Verilator (``--binary --timing``) and runs the 12 entries:

.. code-block:: sh

   make bench
   signoff run signoff/kanawha_ldc.toml --only design,bench

The logs land in ``build/signoff/bench/bench``, one for each run, with a
``.cmd`` file beside each log that repeats that run. To debug one test
directly, build with the models of the kit cells that the sign-off run writes
and the project's macro models, and pass the test's plusargs:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -j 4 --top-module kanawha_ldc_tb -Mdir build/verif/obj \
     tb/ldc_macro_models.sv build/signoff/bench/bench/models.sv \
     $(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
   build/verif/obj/Vkanawha_ldc_tb +test=stalls +seed=1

The runs took 24.3 s together, one core each, in signoff_05 (the bench's
``rtl_simulation_s``). The figure varies with the machine's load: 30.8 s in
signoff_04, before the memory monitor, and 33.9 to 37.8 s in the trials of
``runs/power_rules_01.rst``, with other runs beside them.

Mutants and coverage
--------------------

``signoff run signoff/kanawha_ldc.toml --only mutants`` repeats the 12 runs on
30 mutants drawn over all modules and 20 drawn in control logic, and
``--only coverage`` counts the lines and branches that the runs reach.

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 18 30

   * - Measure
     - Result
     - Bar
     - Survivors or misses
     - Run
   * - Mutants over all modules
     - 27 of 30
     - 26 of 30
     - 7, 25, 28
     - signoff_10 on the RTL of Release 2.1 (``runs/release_2.1.rst``);
       Releases 1.3 and 2.0: 26 of 30 (7, 11, 25, 28); Release 1.2
       (signoff_05): 26 of 30 (7, 17, 25, 28); 25 of 30 (7, 14, 17, 25, 28)
       before the memory monitor, in ``runs/signoff_04.rst``
   * - Mutants in control logic
     - 18 of 20
     - 14 of 20
     - 108, 109
     - signoff_10; Releases 1.3 and 2.0: 19 of 20 (109)
   * - Lines
     - 981 of 981
     - 90%
     - None
     - signoff_10
   * - Branches
     - 370 of 370
     - 90%
     - None
     - signoff_10

The survivors change nothing that a port can show, under any input. Mutant
14 survived until the bench judged the memory enables (rule M1 catches it,
see "Power behaviour"). Mutant 7 breaks rules G1 and G2, which the
clock-gate check catches on the same kind of change (``gate_reset_inverted``),
but the sign-off command does not run that check, so it still counts as a
survivor. The draw follows the RTL. The memory gates of Release 1.3 changed
it: Release 1.2's survivor 17 (the SE pin of the gate of lanes 8 to 11 tied
to 1) is another change in it, and is caught. Release 2.1's memory gate
enable and buffer transfer changed it again: mutant 11 of Releases 1.3 and
2.0 stuck the removed ``!reset_gate_n`` term, Releases 1.3 and 2.0's control
survivor 109 is now drawn as 108, and 109 is a new change. The change column
gives each mutant exactly as the sign-off command draws it.

.. list-table::
   :header-rows: 1
   :widths: 7 28 40 25

   * - Mutant
     - Change
     - Why no port shows it
     - Outcome
   * - 7
     - The clock gate of lanes 8 to 11 is enabled by
       ``quad_enable[2] || reset_n`` instead of ``quad_enable[2] || !reset_n``,
       so the clock runs whenever the core is out of reset and stops in reset
     - The lanes have no reset and keep nothing from one group to the next.
       The first product of a group loads the accumulator, and the priming
       kernel row refills the operand and product registers before it. Only
       the power changes, and the gated clock, which the sign-off bench may
       not name.
     - Survives in the sign-off run. The clock-gate check fails on it (G2 in
       reset, G1 when idle)
   * - 11 (Releases 1.3 and 2.0)
     - ``!reset_gate_n`` stuck at 1 in the enable of the memory gate of
       ``u_codes_set1_bank1``, so that macro's clock always runs
     - A macro ignores the edges at which ``ce_in`` is low, so only the
       power changes and the gated clock, which the sign-off bench may not
       name.
     - Survived in their sign-off runs. The clock-gate check fails on a
       memory gate held open (G6). The term is gone from Release 2.1
   * - 17 (Release 1.2's draw)
     - The SE pin of the gate of lanes 8 to 11 is tied to 1 instead of
       ``scan_en``, so the clock of lanes 8 to 11 always runs
     - As for mutant 7
     - Survived in Release 1.2's sign-off run. The clock-gate check fails on
       it (G1)
   * - 14
     - ``memory_enable`` of the weight table is stuck at 1, so the memory
       reads in every cycle and the word register takes every read
     - No data port shows it: during a pass the memory reads in every cycle
       anyway, and a read between groups reaches the lanes after the group's
       sums are taken and before the next group's first product. The
       macro's ``ce_in`` shows it.
     - Caught by the bench's rule M1 in ``apb``
   * - 25
     - ``group_offset`` of the drive update loads ``tag_offset`` in every
       cycle in which ``group_finish`` is low, instead of when it is high
     - The tag changes only at a group's end, and the drive update first uses
       the offset two cycles after it, when the first target word returns.
     - Proved equivalent by ``mutant-proof-25``. The sign-off command still
       counts it as a survivor
   * - 28
     - ``access_write`` of the ingest loses its ``!target_read_enable`` term,
       so a target write-back goes on under a drive-update read
     - The two never meet. The ingest writes no target between
       ``frame_complete`` and ``frame_release``, and the drive update reads
       targets only in that interval.
     - Survives. ``mutant-proof-28`` is undecided (see below)
   * - 108 (109 in Releases 1.3 and 2.0)
     - The loader's code word also shifts in cycles in which no word returns
       (``word_valid`` stuck at 1 in ``end else if (word_valid) begin``)
     - The word is used only in the cycle after a read returns and in the
       next one, and in both it holds what it holds without the change.
     - Survives in control logic, where the bar is met
   * - 109
     - ``code_write_bank == read_bank`` stuck at 1 in the loader's
       ``read_lost``, so a code write to any bank of the set being read
       would count the read as lost and issue it again
     - A code write and a read of one set never meet: a pass first reads
       the set that the previous pass wrote 90 cycles after its start, and
       the previous pass's writes end within ``8 + LANES`` cycles of its
       end. The coverage exclusion of ``read_lost`` rests on the same fact,
       so no run can show the mutant.
     - Survives in control logic, where the bar is met. Not proved
       equivalent

Holding ``scan_en`` at 0 did not set Release 1.2's survivor 17 aside, since
the change acts on the gate's test pin itself, below the port.

Mutant proofs
~~~~~~~~~~~~~

``make mutant-proofs`` (``mutants.mk``) runs ``scripts/mutant_proof.py`` on
the survivors that no port can show. Each survivor is a patch on ``rtl/`` in
``tests/cases/mutants``. The script copies ``rtl/`` twice under
``build/mutant_proofs``, applies the patch to the second copy, and reads the
top with the changed module taken out. The modules of the APB and pixel
domains, the reset synchronizers, the window loader, the lanes, and every
memory and clock gate cell are cut out as well, so that their outputs become
free inputs. Everything left runs on clk_core. SBY (``abc pdr``) then proves
one of two claims, from a start of zeros with every free input arbitrary in
every cycle:

* Both copies of the module side by side in these surroundings, with the same
  inputs, give the same value on every output in every cycle. The original
  copy drives the rest of the design.
* A property file in ``tests/cases/mutants`` holds on the original module in
  these surroundings. It computes the changed register or expression as the
  patch does and requires that it matches the original wherever the module
  reads it.

Either way the rest of the design sees the same values with the mutant, so
the whole block behaves the same. The free inputs allow more than the real
surroundings do, so a proof holds for the design, while a failure can be
spurious. A proof that ends undecided or times out (30 minutes) fails the
target. The read points that a property lists are taken from the source, and
the property file names them.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Target
     - Inputs
     - Result
   * - ``mutant-proof-25``
     - ``m25_drive_update_offset.patch`` and ``.sv``
     - Proved in 5 s on the RTL of commit 03351f5 (3 s on Release 1.2's).
       The register that the mutant keeps equals
       ``group_offset`` whenever the target word, ``head_slot`` or
       ``write_slot`` reads it
   * - ``mutant-proof-28``
     - ``m28_ingest_read_priority.patch`` and ``.sv``
     - Undecided. The property was still open at frame 363 after 25
       minutes on Release 1.2's RTL, and at frame 369 when the target timed
       out after 30 minutes on the RTL of commit 03351f5 (the target fails);
       the side-by-side form proved 1 of the 30 outputs in 25 minutes. The proof needs the whole life of a solve, from
       ``frame_start`` to ``frame_release``, which PDR did not find
   * - ``test-mutant-proofs``
     - ``bad_ingest_read_priority.patch``, which inverts the term that mutant
       28 drops, and ``bad_ingest_never_writes.sv``, a false property
     - Both refuted as they must be, at cycles 6 and 5, in 12 s and 6 s on
       the RTL of commit 03351f5

The side-by-side form of ``mutant-proof-25`` was undecided after 25 minutes,
with 13 of the 15 outputs proved. The two open ones, the code word written
and the drive data, carry the new codes through the drive update's
multiplier, which the two copies duplicate.

Mutants 7, 11 and 17 are not proved, and neither was mutant 14 before the
bench caught it. The changes of 7, 17 and 14 reach the outputs of the changed
module (the lane sums and the weight broadcast between groups), so the two
copies differ at that boundary. A proof must hold the lanes with their gated
clock and the drive update in one unit, which the script does not build.
Mutant 11 of Releases 1.3 and 2.0 changed a memory gate, which the script
cuts out with the macro it clocks; a proof would have needed the macro's
model on the gated clock, which the script does not build either. Mutants
108 and 109 change the window loader, which the script cuts out; no proof
was run for them. None of them is equivalent in power, which is
what the clock-gate check and rule M1 judge.

The sign-off command replaces a mutant only where its own proof succeeds, so
the figure above still counts survivors 25 and 28.

Version 1.6d of the command also sets aside, without proof, a mutant that
changes only a memory's idle pins, reads that no output uses, the order of
words, or scan mode, and draws another in its place. In signoff_04
(``runs/signoff_04.rst``) it set aside and redrew 10 mutants, and the same
five survivors remained, 25 of 30 caught.

The loader's retry after a lost read is never reached, because a pass first
reads a row at least 90 cycles after its start, long after the previous pass's
last write to that code set. The sign-off configuration excludes it from the
count with that reason. The scan-mode arms of the reset synchronizers are
reached by the scan-mode case of ``reset_alone``.

Tolerances and limits
---------------------

* The APB bank learns of a core reset through a synchronizer. The bench
  therefore accepts either outcome of a ``COMMIT`` write that completes within
  30 ns of ``rst_core_n`` falling, and records the committed set from the
  response. A ``COMMIT`` or ``TABLE_CMD`` written while the core has been in
  reset longer must end with ``pslverr``.
* After a core reset, the block re-sends the committed set, and applying it
  discards any frame begun meanwhile. A source must therefore wait until
  ``COMMIT_PENDING`` is low before it sends the first frame after a core reset.
  The bench does so, except in the case that shows this discard.
* ``SOLVE_COUNT`` and ``DROP_COUNT`` are read a few clk_apb cycles after the
  event, since they cross by synchronizer. Their wrap at 256 and 65,536 is not
  reached.
* The model and the bench take ``LANES`` = 12, the value of this release. The
  bench cannot read the parameter from the design, so a build with another
  value fails it.
* Other lane counts: ``make lanes-spacing`` builds the RTL at 24 and 16 lanes
  with an own bench (``tests/lanes``), a 48 x 2 panel, one iteration and
  always-ready sinks, and fails unless groups start 225 cycles apart and
  passes of ``H * ceil(W / LANES) * 225`` cycles follow with no gap. It judges
  timing and beat counts only, not values: the tables are not loaded. With one
  iteration it runs no update pass that charges no credits, and it runs one
  panel at one period. It reads the sequencer's group signals by name, so a
  rename stops its build.
* ``make reset-reach`` applies the functional mode's constants
  (``scan_mode``, ``scan_en`` at 0) gate by gate, so a bypass that synthesis
  spread over several gates would show as a miss, never as a pass. It lets
  any gate stage reach any of the four handshake outputs, and it reads the
  synthesized netlist, not the final one.
* The gate-level runs, the four-state reset simulation and the scan shift
  simulation are separate checks.
* The bench counts a core edge that falls in the same simulation time step
  as a reset port's fall as the first edge of that reset, and it judges
  ``stats_ready`` at a clk_pix edge in the step of a core reset's fall before
  the synchronizer's asynchronous set has lowered it. The design, like
  silicon, samples the reset as released at such an edge (rule M1 of the
  specification). ``make reset-phase`` runs the five reset runs at 82 core
  periods, 0.970 to 1.050 ns and 1.082 to 1.162 ns in 2 ps steps, and fails
  on any BENCH FAIL. At the design's RTL it fails 10 of 410 runs, at 0.978,
  0.992, 1.000, 1.002, 1.016, 1.026, 1.096, 1.110, 1.112 and 1.142 ns, each
  with the reset's fall on the checked clock edge; the run record
  ``runs/reset_phase_01.rst`` gives the waves and the order. The target stays
  failing as a listed miss of the locked bench. It is not in ``make test``;
  ``make test-reset-phase`` is, and shows the probe failing on a stand-in
  bench. Every run from 1.004 to 1.014 ns and from 1.114 to 1.140 ns passes,
  which holds both parts' periods.
* The 891 MHz part: ``make part-891`` runs the bench's twelve runs with the
  clock-gate check at 1.122 ns on the RTL and on the final netlist (both in
  the own checks of ``make signoff``) and times the hand-off's flat netlist at
  1.122 ns at SS and FF. ``make test-part-891-timing`` shows the timing run
  failing at 0.800 ns.
