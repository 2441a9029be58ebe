Design review
=============

The plan was reviewed against the requirements before design work, and again
later by reading the plan alone. Each row below is a case that failed on the
plan as first written, the fix that the specification now carries, and the
bench run (``+test=NAME``) or flow run that shows it. Severity S marks a case
that gives wrong output, a hang or a failed target, and M one that costs
margin or throughput. R20 is a defect of the RTL that was found after Release
1.1 and is mended by ECO 1 (revision 0x02). R21 to R23 are defects of the
design and layout that were found after Release 2.0 and are mended in Release
2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 4 35 30 25

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - R1
     - S
     - Frames sent back to back: the next frame's targets were written while
       a solve still read them, so a frame could be solved on its successor's
       targets. On a panel of 18 rows or fewer, the ingest and the drive update
       also met on one targets macro.
     - The ingest stops after a frame's last zone and resumes only once that
       frame's solve has written back its last update pass.
     - ``frames`` (three frames back to back, on a small panel and on 96 x 18)
   * - R2
     - S
     - A synchronously reset handshake output stays high for a cycle or more
       after the reset is asserted, so a beat is accepted into a FIFO that is
       then cleared, or a beat leaves that the sink then sees twice.
     - ``stats_ready``, ``pred_valid``, ``drive_valid`` and ``apb_pready`` are
       gated directly by the asynchronously asserted synchronizer outputs.
     - ``reset_sweep`` and ``reset_alone``, with a bench assertion that no
       transfer completes while the logic behind its port is in reset
   * - R3
     - S
     - After a core reset alone, the core returned to the reset panel size
       while the registers read a smaller committed one, and waited forever
       for a zone that never came.
     - The APB bank re-sends the committed set after a core reset and sets
       ``STATUS.RESTORED``.
     - ``reset_alone``
   * - R4
     - S
     - After the panel grows, the first pass read codes of zones that were
       never written, so the result depended on the memory's power-up state.
     - Every applied commit marks the codes invalid, and the first pass reads
       zero codes.
     - ``commit`` (panel grows between frames); gate-level runs from random
       and all-ones starts
   * - R5
     - S
     - After power-up the window kept its power-up contents and the first
       group multiplied stale light; gated registers missed the reset.
     - Clock-gate enables include the synchronized reset, and every solve
       begins with a priming kernel row.
     - Gate-level runs of every test from random and all-ones starts; the
       four-state reset simulation; the clock-gate check, whose rule G2
       requires every gate to run from edge 3 of a core reset
       (``runs/power_rules_01.rst``)
   * - R6
     - S
     - The last group of a pass was written back after the code sets had
       swapped, so it went to the wrong set, and its drive beats could be
       lost.
     - Each group carries a tag fixed at its start, and the drive update acts
       only on the tag.
     - ``workload`` (every beat of a full panel against the reference model)
   * - R7
     - S
     - A sink stalled during the last update pass: the room check at a group's
       start did not see the group in flight, and its beats overflowed the
       buffer.
     - Each stream keeps a credit count, charged at the group's start and
       returned as beats leave.
     - ``stalls``
   * - R8
     - S
     - The 52% utilization gave a box too narrow for thirteen upright macros
       with their channels and the west gap.
     - The weight table moves to the left arm; the row holds twelve macros and
       six channels, and the box is checked against the row's width.
     - Flow run ``place`` and the floorplan check
   * - R9
     - S
     - A clock-path transition limit of 60 ps met at the typical corner fails
       at the slow one.
     - The constraints set no clock-path transition limit; the 60 ps clock-pin
       slew at the typical corner is the budget.
     - Clock-tree run, clock-pin slew from the sign-off run
   * - R10
     - M
     - A commit that waits for idle could hold ``apb_pready`` low for a whole
       solve or forever.
     - The commit is posted and applied between solves; a config write while
       it is pending ends with an error.
     - ``commit``
   * - R11
     - M
     - A window reloaded after its 15th shift makes kernel rows 16 cycles long,
       7% slower.
     - One parallel load and 14 shifts per kernel row.
     - ``workload`` (``FIGURE solve_cycles``)
   * - R12
     - M
     - SRAM-input hold buffers and scan hold repair were missing from the cell,
       area and channel budgets.
     - The budgets carry about 10,000 repair cells, and each channel keeps room
       for the buffers.
     - Placement and clock-tree runs (cell count and channel density)
   * - R13
     - M
     - A pixel-side FIFO of 8 x 64 bits with its pointers exceeds one scan
       chain of 500 flip-flops.
     - The FIFO stores only the 45 used bits of bits 45:0.
     - Scan stitching report and the floorplan check (chain lengths)
   * - R14
     - S
     - On an odd width (W = 95 at 16 lanes) beats span two rows; charging
       whole beats per group lost one credit every two rows until the solver
       hung.
     - A group is charged only for the beats that it completes, plus the
       padded last beat of the frame.
     - ``stalls`` (W = 95) and ``panels``
   * - R15
     - S
     - A frame ingested under one configuration, or cut by a reset, was later
       solved as complete with missing or stale targets.
     - Applying a commit, or a reset of either FIFO side, discards every frame
       not yet started, and the ingest drops beats until zone (0, 0).
     - ``commit`` and ``reset_alone``
   * - R16
     - S
     - Nothing held off solves while software loaded the tables, so the first
       solve ran on uninitialized gains and weights.
     - A ``RUN`` bit in the committed configuration, reset to 0, gates every
       solve start.
     - ``commit`` and ``apb``
   * - R17
     - S
     - An asynchronously asserted reset reaching synchronous-reset logic near a
       clock edge could corrupt a retained table word.
     - Two more flip-flops after each reset synchronizer give the synchronous
       reset; the direct output only gates handshake outputs, and no register,
       clock-gate enable or macro pin samples it.
     - ``reset_table``; timing of the reset pipeline in the sign-off run;
       ``make reset-reach`` traces the reset ports and each synchronizer's
       direct output through the synthesized netlist
   * - R18
     - S
     - The commit re-sent after a core reset came from the live registers,
       which could be half-written.
     - The APB bank keeps the committed set and re-sends only that.
     - ``reset_alone``
   * - R19
     - M
     - The sink's ready reached the write enables of every stored beat of both
       output buffers, so about 1,000 registers spread along the macro row
       were port registers, and their clock spread missed the 5% bar at SS.
     - A skid register sits between the store and the output register, and
       the store moves a beat only while the skid register is empty. Ready
       reaches the output register and three flags (102 registers).
     - ``stalls``, ``panels`` and ``workload`` (bench at the commit of
       this change, all 17 items pass, solve time unchanged at 777,660
       cycles); port-register spread in the next sign-off run
   * - R20
     - S
     - A core reset with a statistics beat for a zone other than (0, 0)
       waiting at the port: the ingest drops and counts the beat just after
       the release, while the APB bank still sees the core in reset and masks
       the count events, so ``DROP_COUNT`` reads 1 but ``DROPPED`` and
       ``irq`` stay low.
     - The APB bank holds its copies of both counts at zero while it sees
       the core in reset, so the first comparison after the release raises
       the event for any count that has left zero (ECO 1, ``ID``
       0x4C444302).
     - ``reset_sweep`` (a core reset at 24 phases 0.83 ns apart over two
       clk_apb periods, one to three stray beats around the release,
       ``DROPPED``, ``SOLVE_DONE`` and ``irq`` checked against both counts)
   * - R21
     - S
     - ``rst_core_n`` falls within the setup and hold window of a memory clock
       gate's enable at the edge that launches a gains write: the gate's
       enable held ``!reset_gate_n``, so the gate could pass a late or short
       edge that writes another word of a retained memory. The output
       buffers' registers also sampled the gated valid.
     - The memory gate's enable is ``enable || enable_last || !reset_n``, and
       the buffers' transfer is ``head_valid && out_ready``, so the direct
       output reaches only the four handshake outputs.
     - ``make reset-reach`` (fails on Release 2.0's netlist at the twelve
       gates' ENA pins and 102 register D pins); ``make clock-gate``
   * - R22
     - M
     - The routing obstruction started 0.27 um inside the notch, and rails,
       vias and a few M2 and M3 wires of the block lay in that band.
     - The obstruction covers the notch from its edges on every layer, and
       the row under its south edge ends at its west edge, so every rail and
       strap ends outside it.
     - The floorplan check's notch items on the final layout (fail on Release
       2.0's layout); ``make test-floorplan-check``,
       ``make test-floorplan-notch-wire``
   * - R23
     - M
     - At 24 lanes with always-ready sinks, the groups of the last update and
       prediction passes started 257 and 254 cycles apart instead of 225,
       because the output buffers and credits held 16 and 8 beats.
     - The buffers and credits hold ``max(16, LANES)`` and
       ``max(8, LANES / 2)`` beats, two groups' beats.
     - ``make lanes-spacing`` at 24 and 16 lanes;
       ``make test-lanes-spacing``
