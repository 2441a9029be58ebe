Baseline at 1.010 ns (speed_01)
===============================

Run
---

Commit 8d2ac11, Release 1.3's flow and RTL with clk_core at 1.010 ns in
``design.json`` and the SDCs, built with ``make global_route
FLOW_BUILD=build/speed/base`` on eight threads (synthesis to global route,
27 minutes). The classes below come from ``scripts/speed_paths.tcl`` on each
stage's database at SS alone (scan flip-flops, clock gates, 34 ps of
uncertainty and 5% OCV in), and the hold buffers from
``scripts/hold_buffers.tcl`` on the tree's database.

Synthesis gave the same netlist as Release 1.3, byte for byte (51,467 cells,
9.8% SLVT): the ABC script maps for delay and does not read the target
period.

Setup at SS by stage
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Worst slack, ps
     - Total negative, ps
     - Source
   * - Placement, ideal clocks, after repair
     - +15.1
     - 0
     - stage report
   * - Tree, before repair
     - -65.5
     - not logged
     - stage log
   * - Tree, after repair
     - +6.0 (+7.8 at SS alone)
     - 0
     - stage log, speed_paths
   * - Global route, before repair
     - -94.2
     - not logged
     - stage log
   * - Global route, after repair
     - +0.6
     - 0
     - stage log
   * - Global route, routed again at SS alone
     - -27.8
     - -44.6
     - speed_paths

The last row routes the database globally once more in a new session, with
the stage's layer settings. Its wires differ from the stage's own, which
reached them through two incremental rounds, and it reads 28 ps worse; the
stage's own figure is the one that the flow acted on. Release 1.3's layout
itself reads -86.6 ps at SS at 1.010 ns (its hand-off netlist and
parasitics, timed by the hand-off's ``period`` check at 1010 ps).

Endpoints by class
------------------

No endpoint fails after the repair of any stage. The table counts the
endpoints within 150 ps of failing after the tree (``cts150``), with the
worst path of each class: logic depth in cells after the launch, the delay
in cells, wires and the macro's clock-to-output, the cells' Vt, the distance
between the ends and along the path, and the clock arrivals at launch and
capture.

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 67

   * - Class
     - Paths
     - Worst, ps
     - Worst path
   * - Ports
     - 98
     - +7.8
     - ``pred_ready`` to ``pred_data[57]``: 6 cells, 305 ps in cells and 47
       in wires, L/R/SL 4/1/1, 144 um walked; the capture register's clock
       comes 447 ps after the port, against a mean of 294 ps
   * - Table access (top)
     - 181
     - +8.4
     - ``u_sequencer.table_busy`` to ``table_access_data[15]``: 10 cells,
       764/171 ps, 20 um between the ends and 421 um walked, through the
       select of the three gains banks' read words
   * - Window loader
     - 472
     - +8.9
     - ``return_gain_select[1]`` to ``gain_half[15]``: 7 cells, 706/191 ps,
       97 um apart and 572 um walked, through the gains banks' read
       multiplexers along the macro row; capture clock 25 ps before launch
   * - Ingest product
     - 8
     - +36.0
     - ``difference[9]`` to ``product[14]``: 23 cells, 898/6 ps, 16 of them
       SLVT, 52 um walked
   * - Clock-gate enables
     - 1
     - +45.4
     - ``table_access_bank[0]`` to ``u_gains_bank1``'s gate: 9 cells,
       624/156 ps, 411 um walked; the other sixteen gates have more than
       150 ps
   * - Lane arithmetic
     - 25
     - +63.0
     - a lane multiplier's ``partial_carry[11]`` to ``product[31]``: 24
       cells, 859/4 ps, 23 of them SLVT, 43 um walked
   * - Drive update
     - 209
     - +75.1
     - ``predicted_queue[2]`` to ``error[15]``: 16 cells, 795/38 ps, all LVT
   * - Macro address and write
     - 9
     - +79.7
     - ``table_access_bank[0]`` to ``u_gains_bank0``'s ``addr_in[3]``: 11
       cells, 680/160 ps, 471 um walked, 2 hold buffers
   * - Lane accumulator, macro reads, crossings
     - 0
     - over 150
     - none within 150 ps
   * - Shift (10 ns)
     - 533
     - +519.8
     - the crossings' one-period bound, ``table_refused`` to
       ``table_write_data[103]``

At global route (routed again, above) the same classes lead: the table
access path at -27.8 ps (11 cells, 744/221 ps, 39 um apart and 563 um
walked), a scan output at +5.5 ps (7 cells, 334 um from the lane register
that ends chain 14 to the pin), the window loader's multipliers at +19.3 ps
(25 cells, 23 SLVT) and the lanes' at +27.0 ps.

Hold buffers
------------

The tree step added 2,870 hold buffers (Release 1.3: 2,905). By the
endpoints that each buffer's fan-out reaches:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Endpoints
     - Buffers
     - On paths under 50 ps of setup slack
   * - Shift hops (scan inputs)
     - 1,527
     - 0
   * - Macro inputs
     - 533
     - 0
   * - Mixed (148 top-level registers and macros, 88 macros and shift hops,
       the rest functional and shift)
     - 443
     - 0
   * - Functional: drive update
     - 191
     - 0
   * - Functional: lanes
     - 126
     - 0
   * - Functional: other units
     - 50
     - 0

No hold buffer lies on a path within 50 ps of failing setup, so none costs
period here.

What holds the period
---------------------

Distance, with the port budgets. The three classes within 10 ps of failing
after the tree each walk 144 to 572 um for ends that stand 20 to 97 um
apart: the select of the gains banks' read words (the window loader's and
the table access's) reaches across the macro row and back, and a port path
ends at a register that the budget leaves about 400 ps to reach. Logic
depth comes next: the multipliers of the lanes, the window loader and the
ingest run 23 to 25 cells deep, nearly all SLVT already, with 20 to 60 ps to
spare. Macro timing and the tree do not bind: no macro read path is within
150 ps, and no hold buffer sits on a critical path.

Release 1.3's flow reached its post-route stage at 1.122 ns with 72.6 ps of
setup and left it with 5.3 ps, after routing every wire again
(``runs/speed_02.rst``). At 1.010 ns that loss alone would fail the period.
