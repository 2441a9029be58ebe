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
uses ``timescale 1ns/1ps``. clk_core runs at 1.122 ns (or the ``+period_ns``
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
       across a commit
     - ``DROP_COUNT``, the next frame solved correctly, the configuration
       applied after each reset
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

Running the bench
-----------------

You run every test through the sign-off command, which builds the bench with
Verilator (``--binary --timing``) and runs the 12 entries:

.. code-block:: sh

   make bench
   signoff run signoff/kanawha_ldc.toml --only design,bench

The logs land in ``build/signoff/bench/bench``, one for each run, with a
``.cmd`` file beside each log that repeats that run. To debug one test
directly, build with the models of the kit cells and macros that the sign-off
run writes, and pass the test's plusargs:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -j 4 --top-module kanawha_ldc_tb -Mdir build/verif/obj \
     build/signoff/bench/bench/models.sv \
     $(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
   build/verif/obj/Vkanawha_ldc_tb +test=stalls +seed=1

The runs take about 20 s together, one core each.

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
     - 25 of 30
     - 26 of 30
     - 7, 14, 17, 25, 28
     - ``--only design,bench,mutants`` on commit 056ec9a
   * - Mutants in control logic
     - 19 of 20
     - 14 of 20
     - 109
     - Same run
   * - Lines
     - 962 of 962
     - 90%
     - None
     - Sign-off run of ``runs/signoff_02.rst``
   * - Branches
     - 359 of 359
     - 90%
     - None
     - Sign-off run of ``runs/signoff_02.rst``

The six survivors change nothing that a port can show, under any input. The
change column gives each mutant exactly as the sign-off command draws it.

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
       the power changes.
     - Survives. No port stimulus exists, and no proof is run (see below)
   * - 17
     - The SE pin of the same clock gate is tied to 1 instead of ``scan_en``,
       so the clock of lanes 8 to 11 always runs
     - As for mutant 7
     - Survives, as mutant 7
   * - 14
     - ``memory_enable`` of the weight table is stuck at 1, so the memory
       reads in every cycle and the word register takes every read
     - During a pass the memory reads in every cycle anyway. The sequencer
       takes a table read's word four cycles after the access, one cycle
       before the next read reaches the register. A weight read between
       groups reaches the lanes after the group's sums are taken and before
       the next group's first product.
     - Survives, as mutant 7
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
   * - 109
     - The loader's code word also shifts in cycles in which no word returns
     - The word is used only in the cycle after a read returns and in the
       next one, and in both it holds what it holds without the change.
     - Survives in control logic, where the bar is met

Holding ``scan_en`` at 0 does not set survivor 17 aside, since the change acts
on the gate's test pin itself, below the port.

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
     - Proved in 3 s. The register that the mutant keeps equals
       ``group_offset`` whenever the target word, ``head_slot`` or
       ``write_slot`` reads it
   * - ``mutant-proof-28``
     - ``m28_ingest_read_priority.patch`` and ``.sv``
     - Undecided. The property was still open at frame 363 after 25
       minutes, and the side-by-side form proved 1 of the 30 outputs in 25
       minutes. The proof needs the whole life of a solve, from
       ``frame_start`` to ``frame_release``, which PDR did not find
   * - ``test-mutant-proofs``
     - ``bad_ingest_read_priority.patch``, which inverts the term that mutant
       28 drops, and ``bad_ingest_never_writes.sv``, a false property
     - Both refuted as they must be, at cycles 6 and 5, in 9 s and 5 s

The side-by-side form of ``mutant-proof-25`` was undecided after 25 minutes,
with 13 of the 15 outputs proved. The two open ones, the code word written
and the drive data, carry the new codes through the drive update's
multiplier, which the two copies duplicate.

Mutants 7, 14 and 17 are not proved. Their changes reach the outputs of the
changed module (the lane sums and the weight broadcast between groups), so the
two copies differ at that boundary. A proof must hold the lanes with their
gated clock and the drive update in one unit, which the script does not build.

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
* The gate-level runs, the four-state reset simulation and the scan shift
  simulation are separate checks.
