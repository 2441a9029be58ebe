Kanawha-LDC specification
=========================

Kanawha-LDC computes the LED drive codes of a 96 x 54 zone Mini-LED backlight.
For each frame it receives per-zone luminance statistics, forms a target
luminance for every zone, and runs a fixed number of Jacobi iterations. Each
iteration predicts the luminance of every zone as a 15 x 15 weighted sum of the
light emitted by its neighbours, compares the prediction with the target and
corrects the drive code. The final codes go to the LED driver link, and the
luminance that they produce goes to the LCD compensation block.

The block is one flat level, ``kanawha_ldc``, in ASAP7 on a seven-metal stack
(M1 to M7). It holds about 50,000 standard cells and 13 single-port SRAM
macros. What is seen at its ports and registers is given in the interface
document (``doc/interface.rst``). This document describes how the block is
built, so that you can read the RTL and the layout against it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Domain
   * - clk_core
     - 1.010 ns (990 MHz); the 891 MHz part runs it at 1.122 ns
     - 34 ps
     - Solver, memories, output streams, FIFO read side
   * - clk_pix
     - 1.683 ns (594 MHz)
     - 50 ps
     - Statistics FIFO write side
   * - clk_apb
     - 10.0 ns (100 MHz)
     - 300 ps
     - APB register bank and interrupt

The three clocks are mutually asynchronous, and hold uncertainty is 10 ps on
each. In the ``shift`` mode all three run at 10.0 ns from the same ports, and
``scan_en`` and ``scan_mode`` are 1.

The block serves two parts from one layout. The 990 MHz part runs clk_core at
5/3 of the pixel clock, 1.010 ns, and the block is built and signed off at that
period. The 891 MHz part runs it at 3/2 of the pixel clock, 1.122 ns, with the
same pixel and APB clocks. Hold does not depend on the core period, and every
core setup path and every one-period bound has 112 ps more on that part.
``make part-891`` runs the bench and the clock-gate check at 1.122 ns on the
RTL and the final netlist, and times the final layout at 1.122 ns at SS and
FF. The solve-time limit is counted in core cycles, 891,000, which is 1.0 ms
on the 891 MHz part and 0.9 ms on the 990 MHz part.

Every reset port feeds one or more reset synchronizers (``ldc_reset_sync``),
one for each clock that it reaches. A synchronizer has two flip-flops with
asynchronous set or clear, which assert its output ``reset_gate_n`` at once and
release it on the second edge after the port rises. Two more ordinary
flip-flops delay this output into ``reset_n``, which every other register of
the domain takes as a synchronous reset, and which every clock-gate enable
includes. ``reset_gate_n`` is used only to gate the handshake outputs
(``stats_ready``, ``pred_valid``, ``drive_valid``, ``apb_pready``), so a port
stops accepting transfers the moment its logic enters reset. No register,
clock-gate enable or macro pin samples it, nor a handshake output that it
gates: the stream buffers and the FIFO move beats on the ungated valid and
ready. ``make reset-reach`` checks the synthesized netlist for this.

The two extra stages matter because ``reset_gate_n`` falls asynchronously. If
it reached the registers' D logic directly, a fall close to a clock edge would
reset some registers of one access and not others, for example the write
enable of a memory but not its address, and a retained memory word could be
corrupted. ``reset_n`` changes only on clock edges and is timed like any other
signal.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Reset port
     - Used by
   * - u_reset_core
     - clk_core
     - rst_core_n
     - The core domain, ``pred_valid`` and ``drive_valid``
   * - u_reset_pix
     - clk_pix
     - rst_pix_n
     - FIFO write side, ``stats_ready``
   * - u_reset_apb
     - clk_apb
     - rst_apb_n
     - APB bank, ``apb_pready``
   * - u_reset_core_to_pix
     - clk_pix
     - rst_core_n
     - FIFO write side, ``stats_ready``
   * - u_reset_pix_to_core
     - clk_core
     - rst_pix_n
     - FIFO read side and the ingest's frame state
   * - u_reset_core_to_apb
     - clk_apb
     - rst_core_n
     - ``STATUS.CORE_RESET``, error responses, re-sent commit
   * - u_reset_apb_to_core
     - clk_core
     - rst_apb_n
     - Core side of the APB crossings

In ``scan_mode`` both outputs of every synchronizer are replaced by its reset
port, so that test equipment controls reset directly. The synchronizer
flip-flops are the only registers that are not on a scan chain.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset is taken asynchronously by each of its synchronizers, so even a short
pulse puts every domain that it reaches into reset, and each synchronizer then
holds its output low for two edges after release. The minimum length is set to
four periods of the slowest clock that the reset reaches, so that both stages
of every synchronizer and both pipeline stages see the asserted level at a
clock edge before release. That gives 40 ns for ``rst_core_n`` and
``rst_apb_n``, which reach clk_apb, and 7 ns for ``rst_pix_n``, which reaches
clk_pix and clk_core (4 x 1.683 ns = 6.73 ns). The testbench applies each reset
at exactly this length.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Module
     - Clock
     - Job
   * - kanawha_ldc
     - all
     - Top level: wiring, reset synchronizers, memory ownership
   * - ldc_stats_ingest
     - clk_pix, clk_core
     - FIFO, target calculation, read-modify-write of the targets memory,
       frame state, dropped-beat count
   * - ldc_async_fifo
     - clk_pix, clk_core
     - Eight entries of 45 bits (the used fields of bits 45:0), Gray-coded pointers
   * - ldc_apb_regs
     - clk_apb, clk_core
     - Registers, committed set, table staging, interrupt, crossings to the core
   * - ldc_cdc_handshake
     - clk_apb, clk_core
     - Four-phase request and acknowledge crossing
   * - ldc_sequencer
     - clk_core
     - Applied configuration, solve, pass, row, group and kernel-step counters,
       position class, code-set select, group tags, output credits, table access
   * - ldc_window_loader
     - clk_core
     - Reads codes and gains, forms emitted light, fills the shadow segment and
       shifts the window
   * - ldc_weight_table
     - clk_core
     - Reads one weight a cycle and broadcasts it through copy registers
   * - ldc_spread_array
     - clk_core
     - ``LANES`` lanes and their clock gates
   * - ldc_lane
     - clk_core
     - One multiply-accumulate lane
   * - ldc_drive_update
     - clk_core
     - Serial code update of a group, word packing, code write-back, drive stream
   * - ldc_pred_output
     - clk_core
     - Packs predicted luminance into the prediction stream
   * - ldc_sram_256x128, ldc_sram_256x64
     - clk_core
     - Memory wrappers
   * - ldc_clock_gate, ldc_sync, ldc_reset_sync
     - any
     - Clock gate, two-stage synchronizer and reset synchronizer wrappers

Only the wrappers instantiate kit cells or macros.

Internal interfaces
-------------------

The top level connects the units below. Signals are active high unless their
name ends in ``_n``. A pulse lasts one cycle of its clock.

Reset synchronizer
~~~~~~~~~~~~~~~~~~

``ldc_reset_sync`` has the ports ``clk``, ``reset_in_n`` (the reset port),
``scan_mode``, ``reset_gate_n`` (asynchronously asserted, two-stage
synchronized release) and ``reset_n`` (``reset_gate_n`` delayed by two more
flip-flops). ``ldc_sync`` is a two-flip-flop synchronizer with a ``WIDTH``
parameter and the ports ``clk``, ``data_in`` and ``data_out``; it has no reset.
``ldc_clock_gate`` has the ports ``clk``, ``enable``, ``test_enable`` and
``gated_clk``.

Statistics ingest
~~~~~~~~~~~~~~~~~

``ldc_stats_ingest`` owns the three targets macros and the FIFO.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Clock
     - Meaning
   * - clk_pix, clk_core
     - in
     -
     - Clocks
   * - pix_reset_n, pix_core_reset_n
     - in
     - clk_pix
     - ``reset_n`` of u_reset_pix and u_reset_core_to_pix
   * - pix_reset_gate_n, pix_core_reset_gate_n
     - in
     - async
     - ``reset_gate_n`` of the same two, gating ``stats_ready``
   * - core_reset_n, core_pix_reset_n
     - in
     - clk_core
     - ``reset_n`` of u_reset_core and u_reset_pix_to_core
   * - stats_valid, stats_ready, stats_data
     - in, out, in
     - clk_pix
     - The statistics port
   * - panel_width[6:0], panel_height[5:0], blend[7:0]
     - in
     - clk_core
     - Applied configuration
   * - frame_complete
     - out
     - clk_core
     - A complete frame waits in the targets memory
   * - frame_start
     - in
     - clk_core
     - Pulse: a solve starts on the complete frame; ``frame_complete`` falls
   * - frame_release
     - in
     - clk_core
     - Pulse: the solve has written back its last update pass; the ingest
       resumes
   * - frame_discard
     - in
     - clk_core
     - Pulse: a commit was applied; drop any frame not being solved and wait
       for zone (0, 0)
   * - target_read_enable, target_read_bank[1:0], target_read_address[7:0]
     - in
     - clk_core
     - Read request of the drive update
   * - target_read_data[127:0]
     - out
     - clk_core
     - Word read, valid in the cycle after the request
   * - drop_count_gray[15:0]
     - out
     - clk_core
     - Dropped beats since core reset, Gray-coded register

``frame_start`` and ``frame_discard`` come only from the sequencer while no
solve runs. The ingest never writes the targets memory between a
``frame_complete`` and the following ``frame_release`` or ``frame_discard``.
The drive update reads the targets memory only in that interval.

APB register bank
~~~~~~~~~~~~~~~~~

``ldc_apb_regs`` holds the registers of the interface document and the
committed set, and contains the clk_core ends of its crossings.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Clock
     - Meaning
   * - clk_apb, clk_core
     - in
     -
     - Clocks
   * - apb_reset_n, apb_reset_gate_n
     - in
     - clk_apb
     - ``reset_n`` and ``reset_gate_n`` of u_reset_apb
   * - apb_core_reset_n
     - in
     - clk_apb
     - ``reset_n`` of u_reset_core_to_apb
   * - core_reset_n, core_apb_reset_n
     - in
     - clk_core
     - ``reset_n`` of u_reset_core and u_reset_apb_to_core
   * - apb_* and irq
     - 
     - clk_apb
     - The APB port and the interrupt
   * - config_run, config_width[6:0], config_height[5:0],
       config_iterations[3:0], config_step[15:0], config_code_max[15:0],
       config_blend[7:0], config_column_map[15:0], config_row_map[107:0]
     - out
     - clk_apb
     - Committed set (row ``r`` in bits ``2r+1:2r``), stable while
       ``commit_request`` is high
   * - commit_request
     - out
     - clk_core
     - A committed set waits to be applied
   * - commit_done
     - in
     - clk_core
     - Pulse: the sequencer has copied the committed set
   * - table_request
     - out
     - clk_core
     - A table access waits
   * - table_write, table_select, table_bank[1:0], table_address[7:0],
       table_write_data[127:0]
     - out
     - clk_apb
     - The access (``table_select`` 1 for weights), stable while
       ``table_request`` is high
   * - table_done, table_error
     - in
     - clk_core
     - Pulse: the access is done, or refused because a solve runs
   * - table_read_data[127:0]
     - in
     - clk_core
     - Word read, held from ``table_done`` until the next access
   * - core_busy
     - in
     - clk_core
     - A solve runs
   * - solve_count_gray[7:0]
     - in
     - clk_core
     - Solves finished since core reset, Gray-coded register
   * - drop_count_gray[15:0]
     - in
     - clk_core
     - From the ingest

The crossings are a four-phase handshake for the commit and one for table
accesses, in which the data buses are held stable by the sending side while
the request is high, and two-stage synchronizers for ``core_busy`` and the two
Gray-coded counts. Either side of a handshake returns to idle when either of
its domains is in reset, and the APB side never raises a request while the
acknowledge it last saw is still high.

Solver
------

Passes and groups
~~~~~~~~~~~~~~~~~

A solve runs ``ITERATIONS`` update passes and then one prediction pass with the
final codes. Each pass visits the rows of the panel in order and, in each row,
groups of ``LANES`` adjacent zones (columns ``x0`` to ``x0 + LANES - 1``, with
``x0`` a multiple of ``LANES``). Lanes whose column is ``W`` or more compute
nothing that is used.

A group takes exactly 225 cycles: 15 kernel rows of 15 cycles, for ``dy`` from
-7 to 7. During kernel row ``dy`` the window holds the emitted light of row
``y + dy``, columns ``x0 - 7`` to ``x0 + LANES + 6`` (``LANES + 14`` values of 16
bits, 480 bits at 16 lanes). In cycle ``k`` of the kernel row (``k`` from 0 to
14), lane ``i`` multiplies window entry ``i + k``, the light of column
``x0 + i + k - 7``, by the broadcast weight ``weight(class, |k - 7|, |dy|)``.
The window is loaded in parallel from the shadow segment at the first cycle of
each kernel row and shifted by one value in each of the other 14 cycles, so
the load takes the place of a 15th shift.

The loader fills the shadow segment during the kernel row before the one that
uses it. Every solve therefore begins with one priming kernel row of 15 cycles,
in which the loader fills the shadow for the first group, so the window never
holds light from before a reset or from a previous solve. One pass takes
``H * ceil(W / LANES) * 225`` cycles, and the next pass starts in the cycle
after the last kernel row of the previous one.

Emitted light
~~~~~~~~~~~~~

For a row segment the loader reads code words from the code set that the pass
reads, and gain words from the gains memory, from the bank of that row. It
forms ``min(65535, (code * gain) >> 15)`` for each value. Rows outside the
panel and columns outside 0 to ``W - 1`` give zero light and are never read.
Where the group's tag says that codes are invalid, every code reads as zero.
While it loads the group's own row (``dy`` = 0) the loader also keeps the old
codes of the group's zones for the drive update, so the drive update never
reads the codes memory.

Lane
~~~~

Each lane has operand registers for the weight and its window entry, a
two-stage 16 x 16 multiplier and a 32-bit accumulator. The first multiplier
stage reduces the partial products to carry-save form, and the second adds the
two rows into a 32-bit product register. The accumulator loop is one 32-bit
adder between two registers. The first product of a group loads the sum
instead of adding to it. The sum wraps modulo 2^32, which never happens while
each class's weights sum to less than 1.0.

The weight is broadcast through one register stage, with a copy register for
each group of four lanes. The copies keep their own names through synthesis,
so that each one drives only four lanes.

Drive update
~~~~~~~~~~~~

When a group ends, the drive update takes the sums of all lanes together and
processes one lane a cycle, in the order of the columns:

.. code-block:: text

   predicted  = sum[31:16]
   error      = target - predicted                 (signed, 17 bits)
   correction = (error * STEP) >>> 12              (signed)
   new code   = min(CODE_MAX, max(0, old code + correction))

It packs the new codes into words of eight and writes them to the code set
that the group's tag names. Every new code of a group is written within
``8 + LANES`` cycles of the group's last product, and in the prediction pass a
group's predicted values enter the prediction buffer within ``8 + LANES``
cycles of its last product. Where a group boundary splits a memory word (at 12
lanes), the update keeps the previous group's codes of the shared word and
writes the word whole, because the macros have no write mask.

Passes overlap by this latency. The next pass first reads a row at least 90
cycles after its group starts (kernel row ``dy`` = -1 fetches row ``y``), so a
write that lands within ``8 + LANES`` cycles is always seen, even on a panel of
one row. When the loader's read and the drive update's write meet on one code
macro in one cycle, the write goes first and the loader reads in a later cycle
of the same kernel row.

Group tag
~~~~~~~~~

The sequencer fixes a tag for each group at the group's start, and the tag
travels with the group's sums. It holds the code set to write, whether the
pass is the last update pass or the prediction pass, whether codes read as
zero, the row, ``x0`` and the number of zones of the group inside the panel.
The drive update and the prediction output act only on the tag, because the
last group's write-back falls inside the next pass, after the sequencer's own
state has moved on.

Output streams and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

During the last update pass each group's new codes enter the drive buffer, and
during the prediction pass each group's predicted values enter the prediction
buffer. The drive buffer holds ``max(16, LANES)`` beats and the prediction
buffer ``max(8, LANES / 2)`` (``DRIVE_BEATS`` and ``PRED_BEATS`` in
``kanawha_ldc``), 16 and 8 at 12 lanes. A group sends ``LANES / 2`` drive beats
or ``LANES / 4`` prediction beats, so each buffer holds at least two groups'
beats and a sink that is always ready never stops the solver at 12, 16 or 24
lanes. Each stream keeps a count of free buffer beats, which starts at the
buffer's size. The sequencer starts a group only when the count of the stream
that the group feeds covers the beats that the group completes, and takes them
from the count at that moment. Beats return to the count as they leave the
port. A stalled sink therefore stops the solver at a group boundary, and
nothing inside a group ever stalls.

Because a beat can hold values of two groups or two rows, a group is charged
only for the beats that it completes. With ``v`` values a beat, ``n`` zones of
the frame before the group (``y * W + x0``) and ``m`` zones of the group inside
the panel, the charge is ``floor((n + m) / v) - floor(n / v)``, plus one for the
padded last beat if the group holds the frame's last zone and ``n + m`` is not
a multiple of ``v``. The charges of a frame add up to exactly its beats, so no
credit is lost or made up on any width.

Each output buffer holds its beats in three places: the output register that
drives the port, one skid register and a store of the remaining beats (the
buffer's size less two, 6 prediction and 14 drive beats at 12 lanes). The
store passes a beat on only while the skid register is empty, and a beat that
the output register can't take waits in the skid register. The sink's ready
therefore reaches only the output register, its valid flag, the skid flag and
the credit return, and the store's registers never wait on a port input. A
beat pushed into an empty buffer is valid at the port in the next cycle, and a
sink that is always ready takes one beat a cycle. The buffer relies on the
credit rule, since a beat pushed into a full buffer is lost.

Solves and frames
-----------------

A solve starts when the applied ``RUN`` bit is 1, a frame is complete, no solve
runs and no commit waits. The sequencer then pulses ``frame_start``. After the
last write-back of the last update pass it pulses ``frame_release``, and the
ingest may write the targets of the next frame while the prediction pass runs,
because that pass reads no targets. The solve ends when its last prediction
beat has entered the prediction buffer. ``SOLVE_COUNT`` counts the solves that
have ended.

The ingest stops taking beats from the FIFO once it has written the frame's
last zone, and resumes only at ``frame_release``. A frame's targets therefore
never change while they are read, and the ingest never shares a targets macro
with the drive update.

A commit is applied only while no solve runs, ahead of starting the next one.
Applying it copies the committed set into the applied configuration, marks the
codes invalid, and pulses ``frame_discard``, which drops any frame that has not
started (it was received under the old configuration) and makes the ingest
wait for zone (0, 0). A reset of the core or pixel domain has the same effect
on the ingest. After a core or pixel reset or an applied commit, only a frame
received whole, from zone (0, 0), under the applied configuration is solved.
After a ``frame_release`` the ingest takes beats as they come.

``RUN`` resets to 0, so after power-up no solve can start before software has
loaded the gain and weight tables and committed ``RUN`` = 1. To change a table
later, software clears ``RUN``, commits, and waits until ``BUSY`` and
``COMMIT_PENDING`` are low. A table access is done by the sequencer only while
no solve runs, and no solve starts while an access waits.

Memories
--------

All memories are single-port macros behind ``ldc_sram_256x128`` and
``ldc_sram_256x64``. A read returns data in the cycle after the access, and
only in that cycle, so the data is registered at once.

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Instances
     - Word
     - Address
   * - Targets
     - fakeram_256x128
     - u_targets_bank0 to 2
     - Eight targets of 16 bits
     - Bank ``y / 18``, word ``(y mod 18) * 12 + x / 8``, slot ``x mod 8``
   * - Gains
     - fakeram_256x128
     - u_gains_bank0 to 2
     - Eight gains, UQ1.15
     - As targets
   * - Codes
     - fakeram_256x128
     - u_codes_set0_bank0 to 2, u_codes_set1_bank0 to 2
     - Eight codes of 16 bits
     - As targets
   * - Weights
     - fakeram_256x64
     - u_weights
     - Four weights, UQ0.16
     - ``class * 16 + |dy| * 2 + |dx| / 4``, slot ``|dx| mod 4``

Banking by rows keeps every row segment inside one bank. Each bank holds 18
rows of 12 words, 216 of its 256 words. Only the loader reads gains and codes,
only the drive update writes codes, and only the ingest writes targets, so no
macro has two users in one cycle, except for the code macros during pass
overlap (the write goes first) and the idle-only table access.

Scan and clock gating
---------------------

Every register except the reset synchronizer flip-flops is a scan flip-flop
(SDFH). Chains hold at most 500 flip-flops and never mix clock domains. They
are stitched in placement order and, once the clock tree is built, reordered
so that each chain visits the flip-flops of one clock leaf in a row, latest
leaf first. This keeps most scan shifts off the paths between leaves, where
hold repair would otherwise add buffers. No chain ends on the first stage of a
synchronizer. The
16 chains are assigned by port: chains 0 and 1 hold the clk_apb flip-flops,
chains 2 to 14 the clk_core ones and chain 15 the clk_pix ones.

Clock gates (``ldc_clock_gate``, an integrated clock gate) turn off each group
of four lanes, the window and the loader while no pass runs, and the clock of
each targets, gains and codes macro between its accesses. Their test enable
is ``scan_en``. Each enable includes the core domain's synchronous reset, so
that gated registers see every reset.

A memory's gate (``u_clock_gate`` in ``ldc_sram_256x128``) opens at each edge
at which the macro is enabled and at the edge after it. That edge lets the
macro sample its enable low, so its read data and its pins behave at every
edge as on a free-running clock. The gate's enable is
``enable || enable_last || !reset_n``: the macro's enable, its enable at the
last edge (a flip-flop cleared in reset), or the core domain's synchronous
reset. It changes only on clk_core edges, and in a core reset the macro sees
every edge from edge 3, the first at which ``reset_n`` is low, as rule G2
states for every gate. The weights macro is read in nearly every solve cycle
and has no gate. The clock pin of a 256x128 macro takes 1.345 pJ at each edge
in the kit's abstract model, about 2.7 mW at 990 MHz (2.4 mW at 891 MHz),
which is why the idle banks are gated.

Power behaviour
---------------

The rules below say when each clock gate must stop and may run, and when each
memory's chip enable (``ce_in``) must be low and may be high. Each rule is
given once, with the edge offsets that verification uses.

Terms:

* A core edge is a rising edge of clk_core. Edge *n* of a core reset is the
  *n*-th core edge after ``rst_core_n`` falls (an edge within the reset
  synchronizer's set delay and setup time of the fall does not count, rule
  M1); edge *n* after release is the
  *n*-th core edge after it rises. The domain's ``reset_n`` falls after edge 2
  of a reset and rises after edge 4 after release (see "Clocks and resets").
* A solve runs from its ``frame_start`` to the moment its last prediction beat
  enters the prediction buffer (see "Solves and frames"). A group cycle is one
  of the 225 cycles of a group, in which the weights macro is read.
* A table command is a write to ``TABLE_CMD``, from the setup phase of its APB
  transfer to the end of that transfer.
* The core is idle in a cycle when ``rst_core_n`` is high, no solve runs and
  the last output beat of every solve has left its port, no table command is
  in progress or ended in the last 16 core cycles, and the ingest has taken no
  statistics beat in the last 32 core cycles.

Clock gates: the 17 gates are ``u_spread_array.quad_slice[q].u_clock_gate``
for lanes ``4q`` to ``4q + 3`` (``q`` from 0 to 2),
``u_window_loader.u_loader_gate`` and ``u_window_loader.u_window_gate`` (the
five lane gates), and the twelve memory gates ``u_clock_gate`` of
``u_stats_ingest.u_targets_bank0`` to ``2``, ``u_gains_bank0`` to ``2``,
``u_codes_set0_bank0`` to ``2`` and ``u_codes_set1_bank0`` to ``2``. A gate
runs at a core edge when its gated clock rises at that edge.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Behaviour
   * - G1
     - Stopped while idle: no gate runs at a core edge at which the core has
       been idle in that cycle and the two before it, from edge 5 after
       release on. The gate enables fall one edge after the
       sequencer returns to idle, and the gates close at the next edge.
   * - G2
     - Running in reset: every gate runs at every core edge from edge 3 of a
       core reset until ``rst_core_n`` rises, and on through edge 4 after
       release, so that the gated registers see the reset.
   * - G3
     - Lanes outside the panel: outside a reset (from edge 5 after release),
       the gate of lanes ``4q`` to ``4q + 3`` never runs while the panel width
       ``W`` is at most ``4q``.
   * - G4
     - Running in groups: at every group cycle the loader and window gates
       run, and so does the gate of every group of lanes with ``4q < W``.
       Between these bounds (the priming row, a wait at a group boundary, the
       drain) a gate may run.
   * - G5
     - Scan: while ``scan_en`` is high every gate runs, whatever its enable.
   * - G6
     - Memory gates: a memory gate runs at every core edge at which its macro
       is enabled and at the edge after each such edge. From edge 5 after
       release, it runs at no other edge. G1, G2 and G5 hold for these gates
       as well; G3 and G4 are for the lane gates.

Memories: the 13 macros of "Memories". A macro is enabled at a core edge when
its ``ce_in`` is high at that edge; it is written when ``we_in`` is high too.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Behaviour
   * - M1
     - Reset: no macro is enabled from edge 4 of a core reset until
       ``rst_core_n`` rises. The first three edges may finish an access that
       was under way. Edges count from the first that the reset synchronizer
       samples after the fall: an edge within its set delay and setup time of
       the fall, a few tens of ps, samples the reset as released, as for any
       asynchronous input.
   * - M2
     - Idle: no macro is enabled while the core is idle.
   * - M3
     - Owners: a gains, codes or weights macro is enabled only while a solve
       runs or a table command is in progress. A targets macro is enabled only
       while a solve runs or within 32 core cycles of the ingest taking a
       statistics beat, which it merges by one read and one write of its word.
   * - M4
     - Table command: a table command that ends without an error, while no
       solve runs, enables the macro that ``TABLE_ADDR`` names in exactly one
       cycle, with ``we_in`` high for a write (``TABLE_CMD`` = 1) and low for a
       read (2), and enables no other macro. A command cut by a core reset
       may enable that macro in one such cycle, and any other refused command
       enables none.
   * - M5
     - Weights: the weights macro is read once in every group cycle and in no
       other cycle of a solve, so a solve reads it
       ``(ITERATIONS + 1) * H * ceil(W / LANES) * 225`` times. The priming row
       reads no weights.

Floorplan
---------

The core is an L inside a bounding box of 1.6:1. The panel timing controller
holds a notch 40% of the width and 45% of the height at the northeast corner.
The layout models it as a rectangular die with the notch cut out of the rows
and blocked on every layer from M1 to M7 from its own edges, so the L holds
82% of the box. The row under the notch's south edge ends at the notch's west
edge too, since its rail on that edge would reach 9 nm into the notch, so no
rail, strap, via or wire of the block lies in the notch.

The box follows from the 52% starting utilization. With the macros' area
``A_m`` and the synthesized cell area ``A_c``, the L must hold
``(A_m + A_c) / 0.52``, and a box of height ``h`` and width ``1.6 h`` gives an L
of ``1.312 h^2``. The macros take 17,556 um2 (twelve 16.72 x 84 um and one
16.72 x 42 um), so a cell area of 9,000 um2 gives a box of about 316 x 197 um.
The box must also be wide enough for the macro row. Twelve macros of 16.72 um,
six pin channels of at least 12 um, a west gap of about 20 um and the edge
margins need about 295 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent
     - Contents
   * - Lower arm
     - Full width, south 55% of the height
     - The twelve 256x128 macros upright in one row near the south edge, the
       statistics FIFO and the prediction pins in the west gap, and the loader
       and the drive update in the strip above the macros
   * - Left arm
     - West 60% of the width, north 45% of the height
     - The lane array as a row of lane slices along the window, the weight
       table (u_weights) and its copy registers at its centre, and the APB bank
       at its north edge
   * - Notch
     - East 40% of the width, north 45% of the height
     - Nothing: no rows, no pins and no wires

From west to east the macro row holds the targets, the gains, the code set 0
and the code set 1 banks. All pins of a macro lie on its west edge on M4, so
macros are paired by mirroring and each pair shares one pin channel. Each
channel keeps room for about five hold buffers per macro input, because the
macro inputs need about 50 ps of hold at every corner. Buses cross over the
macros on M5 to M7 between the power straps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - Statistics, clk_pix, rst_pix_n
     - West
   * - Predicted luminance
     - South
   * - Drive codes
     - East edge of the lower arm
   * - APB, irq, clk_apb, rst_apb_n
     - North edge of the left arm
   * - clk_core, rst_core_n
     - South, beside the predicted-luminance pins
   * - Scan
     - West and south

No pin lies on the two notch edges.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 rails under the rows, M5 straps over the rows and the
macros (which reach the macros' M4 supply pins), M6 straps on at most 15% of
the M6 tracks and M7 straps on at most 25% of the M7 tracks. The M7 straps are
aligned to the supply feed points, which lie on a 30 um pitch, and supply
enters only at those points. VDD and VSS straps alternate 15 um apart, and a
VSS strap stands at each edge of the core, so that no cell lies more than
about 17 um from a strap of either supply.

Every data, reset and scan port has a buffer placed beside its pin. The
clock ports go straight to the clock tree. The stack-derivation script removes M8, M9, V7
and V8 from the kit's technology LEF and from the track, RC and global-route
set-up, so signals and the grid share M1 to M7.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - Solve time
     - 8 passes of 97,200 cycles is 777,600 cycles at 12 lanes (583,200 at 16),
       plus 15 priming cycles and the last write-back. The limit is 891,000
       cycles (1.0 ms) from the last statistic to the last drive code. If the
       frame completes while the previous solve's prediction pass runs, the
       solve waits up to one more pass, 874,800 cycles in all at 12 lanes,
       which still meets the limit with 16,200 cycles to spare.
   * - Write-back
     - The last code of a group is written within ``8 + LANES`` cycles of the
       group's last product
   * - Logic cycle
     - 1.010 ns less 34 ps of uncertainty and a 5% derate leaves about 0.93 ns
       for clock-to-output, logic, wire and setup. The macros' typical-only view
       takes a 10% derate, so their clock-to-output is about 265 ps.
   * - Cells
     - About 50,000 synthesized, two thirds in the lanes. Hold and scan repair
       add about 10,000 in the layout.
   * - Power and IR drop
     - 3.5 mW for each 256x128 macro and 2.5 mW for the 256x64 (44.5 mW in
       all), plus the logic; at most 3% static drop on each rail
   * - Threshold voltage
     - SLVT at most 32% of the cells; LVT first
   * - Clock
     - Clock-pin slew at most 60 ps at the typical corner. Registers on port
       paths within 5% of the period or 30 ps of the mean arrival.
