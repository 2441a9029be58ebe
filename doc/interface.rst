Kanawha-LDC interface
=====================

This document gives everything that can be seen at the ports and registers of
``kanawha_ldc``. It is written so that you can verify the block from it alone.
Numbers are unsigned unless a field is called signed. ``W`` and ``H`` are the
committed panel width and height, and ``LANES`` is the number of lanes of the
light-spread array (12 in this release).

Ports
-----

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output sees 10 fF.
The budget is the external delay that the constraints allow on each side, in
the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - Core clock, 990 MHz (1.010 ns); 891 MHz (1.122 ns) on the 891 MHz part
   * - rst_core_n
     - in
     - 1
     - async
     - Core reset, active low
   * - clk_pix
     - in
     - 1
     -
     - Pixel clock, 594 MHz (1.683 ns)
   * - rst_pix_n
     - in
     - 1
     - async
     - Pixel reset, active low
   * - clk_apb
     - in
     - 1
     -
     - APB clock, 100 MHz (10.0 ns)
   * - rst_apb_n
     - in
     - 1
     - async
     - APB reset, active low
   * - stats_valid
     - in
     - 1
     - clk_pix
     - Statistics beat valid
   * - stats_ready
     - out
     - 1
     - clk_pix
     - Statistics beat accepted when high with ``stats_valid``
   * - stats_data
     - in
     - 64
     - clk_pix
     - One zone's statistics, see `Statistics stream`_
   * - pred_valid
     - out
     - 1
     - clk_core
     - Predicted-luminance beat valid
   * - pred_ready
     - in
     - 1
     - clk_core
     - Sink accepts the beat
   * - pred_data
     - out
     - 64
     - clk_core
     - Four predicted values, see `Output streams`_
   * - drive_valid
     - out
     - 1
     - clk_core
     - Drive-code beat valid
   * - drive_ready
     - in
     - 1
     - clk_core
     - Sink accepts the beat
   * - drive_data
     - out
     - 32
     - clk_core
     - Two drive codes, see `Output streams`_
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - clk_apb
     - APB controls (AMBA APB, no pprot or pstrb). The bank starts a
       transfer on ``apb_psel`` and answers in the next cycle, the access
       phase; it does not read ``apb_penable``, so the master must keep to
       the protocol's setup and access phases
   * - apb_paddr
     - in
     - 12
     - clk_apb
     - Byte address; bits 1:0 are ignored
   * - apb_pwdata
     - in
     - 32
     - clk_apb
     - Write data
   * - apb_prdata
     - out
     - 32
     - clk_apb
     - Read data, valid in the cycle that completes a read
   * - apb_pready
     - out
     - 1
     - clk_apb
     - Transfer completes in this access cycle
   * - apb_pslverr
     - out
     - 1
     - clk_apb
     - Transfer ends with an error (valid with ``apb_pready``)
   * - irq
     - out
     - 1
     - clk_apb
     - Interrupt, level, active high
   * - scan_en
     - in
     - 1
     - shift clocks
     - Scan shift enable; 0 in functional use
   * - scan_mode
     - in
     - 1
     - static
     - Test mode; 0 in functional use
   * - scan_in
     - in
     - 16
     - shift clocks
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     - shift clocks
     - Scan chain outputs; 0 in the RTL, driven by the chains after scan stitching

Every stream uses the usual valid/ready rule. A beat transfers on a rising edge
of its clock at which both valid and ready are high. Once valid is high it stays
high, with the data unchanged, until the beat transfers, except that a reset of
the logic behind the port drops valid at once. Ready may change at any time.

Statistics stream
-----------------

Each beat carries one zone.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - mean
     - Mean luminance of the zone
   * - 31:16
     - peak
     - Peak luminance of the zone
   * - 38:32
     - column
     - Zone column ``x``
   * - 45:40
     - row
     - Zone row ``y``
   * - others
     -
     - Ignored

The target of the zone is

.. code-block:: text

   delta  = peak - mean                        (signed, 17 bits)
   target = mean + floor(delta * BLEND / 256)  (clamped to 0 .. 65535)

A frame is the sequence of beats from zone (0, 0) to zone (H - 1, W - 1) in
raster order. The block does not check the order between these two zones. A
beat with a column of ``W`` or more, or a row of ``H`` or more, is dropped and
counted in ``DROP_COUNT``. A beat for a zone already received in the current
frame overwrites its target.

After a reset of either the pixel or the core domain, and after a commit is
applied, the block discards any frame that it has not started to solve and
then drops every beat until a beat for zone (0, 0) arrives. These beats are
counted as dropped too.

A frame is complete when the beat of zone (H - 1, W - 1) has been written. The
block then stops accepting beats (``stats_ready`` falls once the eight-entry
input FIFO is full, so exactly eight beats wait) until the solve of that frame
has written back the codes of its last update pass (the frame's release).
After a frame's release the ingest takes beats as they come. It waits for zone
(0, 0) only after a pixel or core reset or an applied commit.

The ingest writes one target every two clk_core cycles at most, so
``stats_ready`` is low part of the time even with no solve running.

Output streams
--------------

Drive codes and predicted values leave in raster order, starting with zone
(0, 0) of the panel, packed from the low bits up.

.. list-table::
   :header-rows: 1

   * - Stream
     - Values per beat
     - Bits of value ``k`` of a beat
     - When
   * - drive_data
     - 2
     - ``16k+15 : 16k``
     - Final codes, during the last update pass of a solve
   * - pred_data
     - 4
     - ``16k+15 : 16k``
     - Predicted luminance, during the prediction pass

A solve sends exactly ``ceil(W*H/2)`` drive beats and ``ceil(W*H/4)``
prediction beats. The last beat of each is padded with zeros. Each stream has
its own output buffer, of ``max(16, LANES)`` drive beats and
``max(8, LANES / 2)`` prediction beats (16 and 8 at 12 lanes). A group sends
``LANES / 2`` drive beats or ``LANES / 4`` prediction beats, so each buffer
holds at least two groups' beats, and a sink that is always ready never stops
the solver. A stalled sink stops the solver at the next group boundary and
loses nothing. While a sink is stalled the other stream is not affected, except
through that stop.

Solve
-----

A solve starts when all of these hold: ``CTRL.RUN`` of the applied
configuration is 1, a frame is complete, no solve is running and no commit is
pending. It runs ``ITERATIONS`` update passes and one prediction pass.

The arithmetic is exact and defined as follows, for every zone ``(y, x)`` of
the panel. Zones outside the panel emit no light.

.. code-block:: text

   light(y, x)  = min(65535, floor(code(y, x) * gain(y, x) / 32768))
   class(y, x)  = 4 * ROW_MAP[y] + COLUMN_MAP[floor(x / LANES)]
   sum(y, x)    = (sum over dy, dx in -7..7 of
                     light(y + dy, x + dx) * weight(class(y, x), |dx|, |dy|)) mod 2^32
   predicted    = floor(sum / 65536)
   error        = target(y, x) - predicted            (signed)
   correction   = floor(error * STEP / 4096)          (signed)
   new code     = min(CODE_MAX, max(0, code(y, x) + correction))

Each update pass computes every new code from the codes of the previous pass
(Jacobi iteration). The first pass of a solve starts from the final codes of
the previous solve, or from zero where the codes are invalid. Codes are invalid
after a core reset and after every applied commit. The prediction pass computes
``predicted`` from the final codes and writes no code. Drive codes are the new
codes of the last update pass.

A pass takes ``H * ceil(W / LANES) * 225`` clk_core cycles, and passes follow
each other with no gap. A solve adds one kernel row of 15 cycles at its start
and the write-back of the last group at its end. On the full panel with eight
iterations, a pass takes 97,200 cycles at 12 lanes, and the time from the
acceptance of a frame's last statistics beat to the acceptance of the last
drive beat is 8 x 97,200 = 777,600 cycles plus at most 100 cycles with
always-ready sinks. The specification's limit is 891,000 cycles.

The kernel weights of each class must sum to less than 1.0, so that the 32-bit
sum cannot wrap. Software must keep this rule; the block does not check it.

Register map
------------

Registers are 32 bits wide. Reserved bits read 0 and ignore writes. Rows marked
"config" belong to the configuration, which takes effect only when committed.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 10 57

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C444302
     - [31:8] block identifier (0x4C4443), [7:0] design revision
   * - 0x004
     - CTRL
     - RW config
     - 0x0
     - [0] RUN: solves may start
   * - 0x008
     - PANEL
     - RW config
     - 0x3660
     - [6:0] WIDTH (1 to 96), [13:8] HEIGHT (1 to 54)
   * - 0x00C
     - SOLVE
     - RW config
     - 0x10000008
     - [3:0] ITERATIONS (1 to 15), [31:16] STEP (UQ4.12)
   * - 0x010
     - LIMITS
     - RW config
     - 0x0080FFFF
     - [15:0] CODE_MAX, [23:16] BLEND (UQ0.8)
   * - 0x014
     - COLUMN_MAP
     - RW config
     - 0x0
     - [2g+1:2g] column band of column group ``g`` (groups of ``LANES`` zones; g = 0 to 7)
   * - 0x018 to 0x024
     - ROW_MAP0 to ROW_MAP3
     - RW config
     - 0x0
     - ROW_MAPn [2r+1:2r] row band of row ``16n + r``; rows 54 to 63 are reserved
   * - 0x030
     - COMMIT
     - WO
     -
     - [0] write 1 to commit the configuration; reads 0
   * - 0x034
     - STATUS
     - RO, W1C
     - 0x0
     - [0] COMMIT_PENDING, [1] BUSY, [2] CORE_RESET, [3] RESTORED (write 1 to clear)
   * - 0x038
     - IRQ_STATUS
     - W1C
     - 0x0
     - [0] SOLVE_DONE, [1] DROPPED
   * - 0x03C
     - IRQ_ENABLE
     - RW
     - 0x0
     - [0] SOLVE_DONE, [1] DROPPED
   * - 0x040
     - SOLVE_COUNT
     - RO
     - 0x0
     - [7:0] solves finished since the last core reset, modulo 256
   * - 0x044
     - DROP_COUNT
     - RO
     - 0x0
     - [15:0] beats dropped since the last core reset, modulo 65536
   * - 0x050
     - TABLE_ADDR
     - RW
     - 0x0
     - [7:0] WORD, [9:8] BANK (gains only, 0 to 2), [12] TABLE (0 gains, 1 weights)
   * - 0x054
     - TABLE_CMD
     - WO
     -
     - Write 1 to write the staged word, 2 to read a word into the staging registers
   * - 0x060 to 0x06C
     - TABLE_DATA0 to TABLE_DATA3
     - RW
     - 0x0
     - Staged table word, TABLE_DATA0 holding bits 31:0

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. ``SOLVE_DONE``
is set when a solve has finished (its last prediction beat has entered the
output buffer), and ``DROPPED`` when ``DROP_COUNT`` changes. Both are set
within four clk_apb cycles of the event. This holds across a core reset too: a
beat dropped just after ``rst_core_n`` is released sets ``DROPPED``, while the
clearing of both counts by the reset itself sets neither bit. An event that
reaches the APB domain while it is in reset, up to four clk_apb cycles after
``rst_apb_n`` rises, sets no ``IRQ_STATUS`` bit, but the counts include it.

``ID[7:0]`` is the design revision: it counts changes of the function that
software can see, not new layouts. Revision 0x01 is the design of Release 1.1.
Revision 0x02 mends the interrupt erratum of revision 0x01 (see the
integration notes, "Errata"). Release 1.2 (route_05 after ECO 1) and Release
1.3 (a new layout with lower power) both read 0x02, because their function
and register map are the same. The integration notes say how to tell their
views apart. ``BUSY`` is high while a solve runs. ``CORE_RESET`` is high while
the APB bank sees the core domain in reset (see `Resets`_). ``RESTORED`` is set
when the block has re-sent the configuration after a core reset. ``BUSY``,
``SOLVE_COUNT`` and ``DROP_COUNT`` each cross to clk_apb through a
two-flip-flop synchronizer, so they follow the core, including their clearing
by a core reset, within four clk_apb cycles.

Power while idle: once ``BUSY`` is low, the output ports have sent the last
beat of every solve, no write to ``TABLE_CMD`` is in progress and no
statistics beat has arrived for 32 clk_core cycles, the core is idle. Then
every clock gate of the core is stopped and no memory is enabled; a table
command enables only the memory that ``TABLE_ADDR`` names, in at most one
cycle. The rules, with their cycle offsets, are in the specification's "Power
behaviour" (G1 to G6, M1 to M5).

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

Writing 1 to ``COMMIT`` copies all config registers into a committed set and
sets ``COMMIT_PENDING``. The write completes at once. The core applies the
committed set at the next moment when no solve is running, and
``COMMIT_PENDING`` then clears. When no solve runs, ``COMMIT_PENDING`` clears
within 8 clk_apb cycles of the write. Applying a commit marks the codes
invalid, discards any frame that has not started to solve, and makes the
ingest wait for zone (0, 0).

While ``COMMIT_PENDING`` is set, a write to a config register or to ``COMMIT``
ends with ``apb_pslverr`` and changes nothing. The live config registers can be
read at any time and always return what was last written to them.

When the core domain leaves a reset while the APB domain is out of reset, and
at least one commit has been written since the APB reset, the block sends the
committed set to the core again by itself. ``COMMIT_PENDING`` is set until it
is applied, and ``RESTORED`` is set. The core therefore never runs with its
reset configuration while the registers read otherwise, and a half-written
live configuration is never sent.

Tables
~~~~~~

The gain and weight tables are written and read one memory word at a time
through ``TABLE_ADDR``, ``TABLE_DATA0`` to ``TABLE_DATA3`` and ``TABLE_CMD``.
The write to ``TABLE_CMD`` holds ``apb_pready`` low until the core has done the
access, at most 8 clk_apb cycles. A read places the word in ``TABLE_DATA0``
to ``TABLE_DATA3``. A weights word is 64 bits; a weights write takes bits 63:0
of the staged word, and a weights read clears ``TABLE_DATA2`` and
``TABLE_DATA3``.

.. list-table::
   :header-rows: 1

   * - Table
     - Word
     - Address of zone or weight
   * - Gains
     - Eight gains of zones ``8j`` to ``8j + 7`` of one row, UQ1.15, gain of
       column ``8j + i`` in bits ``16i+15 : 16i``
     - BANK = ``floor(y / 18)``, WORD = ``(y mod 18) * 12 + floor(x / 8)``
   * - Weights
     - Four weights of class ``c`` and row distance ``|dy|``, for column
       distances ``|dx|`` = ``4k`` to ``4k + 3``, UQ0.16, weight of ``|dx|``
       = ``4k + i`` in bits ``16i+15 : 16i``
     - WORD = ``16c + 2|dy| + k``, with ``k = floor(|dx| / 4)``

The block never initializes the tables. Software must load them before setting
``RUN``, and must clear ``RUN``, commit, and wait for ``BUSY`` and
``COMMIT_PENDING`` to be low before it changes a table.

Error responses
~~~~~~~~~~~~~~~

Every transfer completes with ``apb_pslverr`` high in these cases, and changes
nothing, except that a ``TABLE_CMD`` write cut by a core reset may have reached
the memory. All other transfers complete without error.

.. list-table::
   :header-rows: 1

   * - Access
     - Condition
   * - Any
     - Address not in the register map
   * - Write
     - To ``ID``, ``SOLVE_COUNT`` or ``DROP_COUNT``
   * - Write to a config register or ``COMMIT``
     - ``COMMIT_PENDING`` is set
   * - Write to ``PANEL``
     - WIDTH is 0 or over 96, or HEIGHT is 0 or over 54
   * - Write to ``SOLVE``
     - ITERATIONS is 0
   * - Write to ``COMMIT``
     - ``CORE_RESET`` reads 1
   * - Write to ``TABLE_CMD``
     - Value other than 1 or 2, gains BANK of 3, a solve is running, a commit
       is pending, or ``CORE_RESET`` reads 1, also when it becomes 1 while the
       access waits (such a write may or may not have reached the memory)
   * - Read of ``COMMIT`` or ``TABLE_CMD``
     - Never: they read 0

Resets
------

Each of the three resets is asserted asynchronously and released
synchronously to each clock that it reaches. The clocks must run while a reset
is asserted. Each reset must be held low for at least its minimum length, which
is four periods of the slowest clock that it reaches.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - rst_core_n
     - The core domain, both sides of the statistics FIFO, the core side of
       every APB crossing, the output buffers, ``SOLVE_COUNT`` and
       ``DROP_COUNT``; codes become invalid, the applied configuration returns
       to its reset values and the ingest waits for zone (0, 0)
     - 40 ns
   * - rst_pix_n
     - The pixel domain and both sides of the statistics FIFO; the ingest
       discards any frame that has not started to solve and waits for zone
       (0, 0)
     - 7 ns
   * - rst_apb_n
     - The APB domain and the APB side of every crossing; the registers return
       to their reset values
     - 40 ns

A reset of one domain does not clear the others. After a reset of the APB
domain alone, the core keeps the configuration that it applied last and goes
on solving, while the registers read their reset values. A commit that the
core has not applied when ``rst_apb_n`` falls may or may not be applied. The
gain, weight and target memories keep their contents through every reset.

No port accepts a transfer while the logic behind it is in reset, from the
moment the reset is asserted. ``stats_ready`` is low while either the pixel or
the core domain is in reset. ``drive_valid`` and ``pred_valid`` are low while
the core domain is in reset, and the beats in the output buffers are lost.
``apb_pready`` is low while the APB domain is in reset. ``COMMIT`` and
``TABLE_CMD`` end with ``apb_pslverr`` while ``CORE_RESET`` reads 1, which is
from up to four clk_apb cycles after ``rst_core_n`` falls until up to four
clk_apb cycles after it rises. A ``COMMIT`` that completes without error after
``rst_core_n`` falls and before ``CORE_RESET`` reads 1 is not lost, because the
committed set is sent again when the core leaves reset. After a reset ends,
each port accepts transfers again within 10 cycles of its clock.

Applying the re-sent commit discards any frame that began before it, so after
a core reset the source should start a new frame from zone (0, 0) only once
``COMMIT_PENDING`` has fallen. A frame sent earlier is discarded, and its
beats that follow the discard are dropped and counted.

In scan mode (``scan_mode`` = 1) the reset ports drive the registers directly,
so that test equipment controls reset.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Table access while a solve runs
     - ``apb_pslverr``; the table is unchanged and the solve is not affected
   * - Configuration write while a commit is pending
     - ``apb_pslverr``; the register keeps its value
   * - Commit while a solve runs
     - Posted; applied when the solve ends, before the next one starts
   * - Frame completes while the previous solve runs
     - The new frame's solve starts when the previous solve ends
   * - Beats of the next frame during a solve
     - Accepted into the targets memory only after the running solve has
       written back its last update pass; earlier beats wait in the FIFO
   * - Drive or prediction sink stalled
     - The solver stops at a group boundary; no beat is lost or reordered
   * - Beat outside the panel
     - Dropped and counted; ``DROPPED`` is set
   * - Core reset during a solve
     - The solve is abandoned; output buffers are emptied; the next complete
       frame from zone (0, 0) is solved from zero codes with the re-sent
       configuration
   * - Pixel reset during a frame
     - The partial frame is discarded; a frame that was complete but not
       started is discarded too
   * - Core reset during a table access
     - The transfer ends with ``apb_pslverr`` if ``CORE_RESET`` becomes 1
       before it completes. Such a write may or may not have reached the
       memory, and such a read leaves ``TABLE_DATA0`` to ``TABLE_DATA3``
       unchanged
   * - APB reset during a table access
     - The access may or may not reach the memory; the registers return to
       reset values
   * - APB reset while a commit waits to be applied
     - The commit is applied if it reached an idle core before the reset did,
       and dropped otherwise; the registers return to reset values
