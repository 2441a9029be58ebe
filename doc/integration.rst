Kanawha-LDC integration notes
=============================

``kanawha_ldc`` is one flat hard block in ASAP7 on the seven-metal stack (M1
to M7). It is an L-shaped layout inside a bounding box of 307.584 x 192.240
um, with a notch of 122.688 x 86.400 um at its northeast corner that belongs
to the panel timing controller. It holds about 59,000 placed cells and 13 SRAM
macros, runs three asynchronous clocks and takes its supply from M7 feed
points on a 30 um pitch. These notes tell you what you need to place, power,
time and test the block in the chip. The behaviour at the ports is specified
in ``doc/interface.rst``.

The figures here come from Release 2.1's release run (signoff_10,
``runs/release_2.1.rst``) unless a row names another run. Release 2.1 is a
new layout at 990 MHz (1.010 ns), built from commit 4e63183 in a clean
clone, and it serves the 891 MHz part at 1.122 ns from the same views
("Clocks"). It mends three faults of Release 2.0 ("Errata"): the memory
clock gates' enables and the output buffers' registers no longer take the
asynchronous reset gate, the notch holds no shape of the block, and the
output buffers follow ``LANES``. Its pins, pin order and outline are Release
1.2's, which the hand-off's pin compare checks against a table of Release
1.2's LEF. Release 2.0 (commit 06a3c8a) was the 990 MHz speed grade of
Release 1.3's design, and Release 1.3 (commit 03351f5) a new layout of
Release 1.2's design with memory clock gates, signed off at 891 MHz.

Release 1.2 was the route_05 layout after ECO 1 (revision 0x02, "Errata"
below). ECO 1 added 33 cells in the room of the fill and rerouted 77 nets. The pins, pin
order, outline, placement of every other cell, clock tree, supply grid and
every wire on V6 and M7 are those of route_05, so what these notes say of
route_05 holds for it too. Its views are built at commit e7af6ea with
``make final``, ``make eco1-final`` and ``make eco1-handoff``. Main has since
folded ECO 1 into its source and builds one layout.

Pins
----

Every pin lies on an outer edge of the L, and no pin lies on the two notch
edges. Pins on the north and south edges are on M5, and pins on the west and
east edges are on M4. The flow places them in ``flow/kanawha_ldc/floorplan.tcl``
within a region for each interface. The table was read from the final
database of route_03, and the floorplan of route_04 and route_05 places them alike. The origin is the southwest corner of the bounding box.

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 8 24

   * - Group
     - Ports
     - Edge
     - Layer
     - Span (um)
   * - APB
     - apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0],
       apb_prdata[31:0], apb_pready, apb_pslverr, irq (82 pins)
     - North
     - M5
     - x 149.916 to 180.828
   * - Statistics stream
     - stats_valid, stats_ready, stats_data[63:0] (66 pins)
     - West
     - M4
     - y 93.852 to 103.836
   * - Prediction stream
     - pred_valid, pred_ready, pred_data[63:0] (66 pins)
     - South
     - M5
     - x 14.172 to 22.140
   * - Drive stream
     - drive_valid, drive_ready, drive_data[31:0] (34 pins)
     - East, lower arm
     - M4
     - y 94.524 to 97.692
   * - Clocks and resets
     - clk_core, rst_core_n
     - South
     - M5
     - x 21.372 and 15.804
   * -
     - clk_pix, rst_pix_n
     - West
     - M4
     - y 98.460 and 94.332
   * -
     - clk_apb, rst_apb_n
     - North
     - M5
     - x 153.276 and 150.780
   * - Scan and test
     - scan_en, scan_mode
     - West
     - M4
     - y 107.964 and 107.868
   * -
     - scan_in[15:0]
     - West
     - M4
     - y 184.572 to 186.012
   * -
     - scan_out[15:0]
     - South
     - M5
     - x 14.268 to 15.708

The block has 288 signal ports. The constraints assume that every input is
driven by BUFx2_ASAP7_75t_R and that every output sees 10 fF. Every data,
reset and scan port has a buffer placed beside its pin (route_04 onward),
and the clock ports go straight to the clock trees.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup uncertainty
     - Domain
   * - clk_core
     - 1.010 ns (990 MHz); 1.122 ns (891 MHz) on the 891 MHz part
     - 10.0 ns
     - 34 ps
     - Solver, memories, output streams, FIFO read side
   * - clk_pix
     - 1.683 ns (594 MHz)
     - 10.0 ns
     - 50 ps
     - Statistics FIFO write side
   * - clk_apb
     - 10.0 ns (100 MHz)
     - 10.0 ns
     - 300 ps
     - APB register bank and interrupt

The three clocks are asynchronous to each other. clk_core runs at 5/3 of the
clk_pix frequency (3/2 on the 891 MHz part), but the block assumes no phase
relation between them, so they may come from different sources. Hold uncertainty is 10 ps on every
clock. Every crossing inside the block goes through a synchronizer, a
Gray-coded FIFO pointer or a request and acknowledge handshake, and the
constraints bound each direction to one core period (1.010 ns) with no hold
check. You need no constraint between the clocks at the chip level beyond
declaring them asynchronous.

The clocks are propagated. In Release 2.1 the clk_core registers arrive
359.4 to 417.0 ps after the clk_core pin at SS, with a mean of 379.0 ps at SS,
282.0 ps at TT and 228.2 ps at FF (the flow's final reports and signoff_10). The twelve
gated memories take their clock from an ICGx8DC beside a register leaf, as
the other memories do from a buffer. The Liberty models of
the hand-off carry each tree's latency on the clock pin.

Constraints by mode
-------------------

The block has two modes, each with its own file in ``constraints/``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``kanawha_ldc.func.sdc``
     - ``kanawha_ldc.shift.sdc``
   * - Clocks
     - Periods of the table above
     - All three at 10.0 ns from the same ports
   * - Case analysis
     - scan_mode = 0, scan_en = 0
     - scan_mode = 1, scan_en = 1, and the three reset ports held at 1
   * - Port delays
     - Statistics 760 ps, prediction 560 ps, drive 450 ps, APB and irq
       5.0 ns, each way; scan chains 0 and 1 as APB, 2 to 14 as prediction,
       15 as statistics
     - 5.0 ns each way on every port
   * - Resets
     - Bounded to one core period (1.010 ns) from the port, no hold check
     - Held released, so not timed
   * - Crossings
     - Bounded to one core period (1.010 ns) in each direction between the clocks, no hold check
     - As in the function mode
   * - Derates
     - 5% on cells and nets, 10% on the SRAM macros
     - As in the function mode

The port delays are counted from the register of each clock whose arrival
lies nearest that clock's mean arrival. The committed files find that
register through a helper of the sign-off command, so you should use the
standalone files that ``make handoff`` writes, in which the registers are
named.

Resets
------

Each reset port is active low, asserted asynchronously and released through
a two-stage synchronizer in every clock domain that it reaches. The clocks
must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains reached
     - Minimum length
   * - rst_core_n
     - clk_core, clk_pix, clk_apb
     - 40 ns
   * - rst_pix_n
     - clk_pix, clk_core
     - 7 ns
   * - rst_apb_n
     - clk_apb, clk_core
     - 40 ns

The minimum length is four periods of the slowest clock that the reset
reaches, as derived in the section "Minimum reset length" of
``doc/specification.rst``. After a reset ends, each port accepts transfers
again within 10 cycles of its clock. What each reset clears is given in the
section "Resets" of ``doc/interface.rst``. In scan mode the reset ports drive
the registers directly.

Scan and test
-------------

Every register except the reset synchronizer flip-flops is a scan flip-flop
(SDFH) on one of 16 chains. A chain never mixes clocks and holds at most 500
flip-flops. The chain of each port is fixed. The order within a chain is set
by the flow, first by placement and then, once the clock tree is built, along
the clock leaves. The order therefore changes with every layout, and the
flow writes it to ``build/flow/kanawha_ldc/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops a chain (Release 2.1)
     - Input
     - Output
   * - 0 and 1
     - clk_apb
     - 315 and 316
     - scan_in[0], scan_in[1]
     - scan_out[0], scan_out[1]
   * - 2 to 14
     - clk_core
     - 468 (chain 2) and 469
     - scan_in[2] to scan_in[14]
     - scan_out[2] to scan_out[14]
   * - 15
     - clk_pix
     - 380
     - scan_in[15]
     - scan_out[15]

The Release 2.1 layout holds 7,107 scan flip-flops, as Release 1.3's, twelve
more than route_05's (the memory gates' enable registers), with its chains
reordered along the clock leaves (``runs/scan_hold_01.rst``). ``make
scan-shift`` shifts a pattern through each of the 16 chains and counts every
clock gate's pulses while ``scan_en`` is high (``runs/release_2.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - scan_mode
     - Test mode. Held at 1 for the whole test. It replaces the outputs of
       every reset synchronizer by its reset port.
   * - scan_en
     - Shift enable. At 1 every scan flip-flop takes its scan input, and every
       clock gate is held open.
   * - scan_in[15:0], scan_out[15:0]
     - Chain inputs and outputs, timed on the clock of their chain

Shift runs at 100 MHz on all three clock ports.

Power grid
----------

Supply enters the block only at feed points on its M7 straps. The chip's bumps
or top-level grid must land on these points. The grid is built by
``flow/kanawha_ldc/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - Rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - Straps over the rows and macros, reaching the macros' M4 supply pins
     - 0.12 um
     - 5.4 um
   * - M6
     - Straps
     - 0.576 um
     - 10.8 um
   * - M7
     - Straps under the feed points
     - 0.544 um
     - 30 um for each net

The VDD and VSS straps on M7 alternate 15 um apart, and a VSS strap stands at
each edge of the core. The feed points lie on the M7 straps on a 30 um pitch
along each strap. The power-grid stage writes their coordinates to
``build/flow/kanawha_ldc/power_sources.toml``, and the sign-off configuration
keeps a copy in ``signoff/kanawha_ldc.power.toml``. The grid, the same as
route_04's and route_05's, has 48
VDD and 54 VSS feed points, and its straps take 12.27% of the M6 tracks and
4.13% of the M7 tracks.

Each 256x128 macro is budgeted at 3.5 mW and the 256x64 at 2.5 mW, 44.5 mW in
all. These figures are estimates on abstract models. The whole block draws
73.54 mW on the bench workload's solve window at TT at 990 MHz in Release 2.1
(51.35 mW of it in the macros, 44.5 mW of that the fixed figure), against
73.58 mW for Release 2.0, 70.94 mW at 891 MHz for Release 1.3 and 97.56 mW
for Release 1.2; the
specification's budget is 92.0 mW, at 990 MHz. It is an
estimate too, because the macros' power rests on their typical view. The
gain is in the macros' clock pins, which the twelve memory gates stop
between accesses; the kit's abstract Liberty charges them at every edge, and
a memory compiler's view may charge an idle edge less, so the silicon gain
may be smaller. The trial layout route_07 drew 70.849 mW
(``runs/power_02.rst``). The specification allows 3%
static drop on each rail of the block, measured from the feed points. Your
chip-level drop adds to it, so you must budget the two together.

In signoff_10 (Release 2.1) the worst static drop is 2.01% (14.1 mV) on VDD,
at the weight table, and 1.60% (11.2 mV) on VSS, at a clock buffer of the
window loader at the notch's south edge (``runs/ir_01.rst`` for the grid's trials).

While the block is idle (``BUSY`` low, no table command, no statistics beat
for 32 clk_core cycles) no macro is enabled and the 17 clock gates of the
lanes, the window, the loader and the twelve targets, gains and codes
memories are stopped. The specification's "Power
behaviour" gives the rules with their cycle offsets, and
``doc/verification.rst`` the checks that judge them. The idle power itself
was not measured.

Notch and keep-outs
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bounding box
     - 307.584 x 192.240 um
   * - Notch
     - 122.688 x 86.400 um, x 184.896 to 307.584 um, y 105.840 to 192.240 um
   * - Area of the L
     - 48,528.8 um2 (the box less the notch)
   * - Layers blocked in the notch
     - M1 to M7

The notch holds no rows, cells, pins, rails, straps, vias or wires of the
block. The block's routing obstruction covers it from its own edges on M1 to
M7, the rails and straps end outside it, and the abstract's obstructions end
at its edges, so the whole notch is free for the panel timing controller.
Shapes of the block reach up to the notch's west and south edges, so the
controller's shapes keep each layer's spacing from those edges, as at any
block boundary. The floorplan check fails on any shape of the block inside
the notch (run on the final layout in the flow), and the hand-off checks fail
on an obstruction or a GDS shape there.

SRAM models
-----------

The macros are fakeram_256x128 (twelve) and fakeram_256x64 (one) from the
ASAP7 platform of the installed flow. The platform gives only an abstract LEF
and a Liberty file at the typical corner for each. The timing, power and IR
drop of the macros are therefore estimates, and the constraints give the
macros a 10% derate instead of 5%. The block's GDS holds no layout for the
macros, so the chip's GDS merge must supply it.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Size
   * - fakeram_256x128
     - u_stats_ingest.u_targets_bank0 to 2, u_gains_bank0 to 2,
       u_codes_set0_bank0 to 2, u_codes_set1_bank0 to 2 (each with a
       ``u_macro`` inside)
     - 16.72 x 84.0 um
   * - fakeram_256x64
     - u_weight_table.u_weights.u_macro
     - 16.72 x 42.0 um

The twelve large macros stand upright in one row along the south edge, in
mirrored pairs (R0 and MY) that share a pin channel. Their pins and supply
pins are on M4.

Stack derivation
----------------

The product's stack ends at M7. ``scripts/derive_stack.py`` derives it from
the kit. It removes the layers M8, M9, V7 and V8 from the technology LEF,
together with V9 and Pad, which sit on M9 alone, and every via and via rule
that uses one of them. It writes the result as ``asap7_tech_7m.lef``. It also
drops the M8, M9 and Pad lines of the track set-up and the V7 and V8 lines of
the RC set-up, and fixes the global-route layers to M2 up to M7 (M4 up for
clocks). It stops with an error if a removed layer is missing from the kit or
still named in what it wrote. The kit's DRC and LVS decks apply unchanged.

You can run it alone::

    python3 scripts/derive_stack.py --out build/platform

``--platform`` points it at another copy of the ASAP7 platform. ``make
platform`` runs it as the flow's first stage.

Hand-off views
--------------

``make handoff`` builds the views from the flow's final database into
``build/handoff/``, and builds the layout first if the flow has not finished
it. It reads every view back in the tool that uses it and stops with an error
if a view is missing or empty or a read-back fails. To make the views from
another finished database folder without running the flow, give the folder
on the command line::

    make handoff FLOW_BUILD=build/some_run HANDOFF_LAYOUT= HANDOFF_DIR=build/some_handoff

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``kanawha_ldc.gds``
     - Layout on M1 to M7, without the macros' layout
   * - ``kanawha_ldc.v``
     - Netlist for simulation and timing, without fill, decap and tap cells
   * - ``kanawha_ldc.lvs.v``
     - Netlist for LVS, with every cell and the supply connections
   * - ``kanawha_ldc.lef``
     - Abstract with the signal pins, the VDD and VSS grid as power pins,
       obstructions over the L on M1 to M7, and the L as an OVERLAP polygon
   * - ``kanawha_ldc.spef``
     - Parasitics of the final database, one file for every corner
   * - ``kanawha_ldc.func.sdc``, ``kanawha_ldc.shift.sdc``
     - Standalone constraints of each mode, with the reference registers of
       the port delays named
   * - ``kanawha_ldc.ss.lib``, ``.tt.lib``, ``.ff.lib``
     - Timing models of the function mode at SS, TT and FF
   * - ``reports/layer_census.rst``, ``reports/strap_occupancy.rpt``
     - Shapes on every layer of the GDS, and the share of M6 and M7 tracks
       under straps

The kit's technology LEF has no OVERLAP layer, so the block LEF defines it.
OpenROAD warns once that OVERLAP is undefined (ODB-0176) and keeps the pins
and obstructions. The timing models carry no derate and no clock uncertainty,
so you must apply the chip's own. Time them with propagated clocks, because
the clock pins carry the tree latency. Every arc through a macro is an
estimate.

On the Release 2.1 views, ``make handoff`` took 7 minutes on two threads. The
LEF read back with 288 of 288 ports on an outer edge of the L, its 290 pins
equal those of Release 1.2's table, and its obstructions on M1 to M7 end at
the notch edges; the GDS has no shape in the notch on 35 of its 36 layers,
and the die boundary covers it on the last. The netlist, SPEF and function
constraints timed with +44.7 ps of setup slack and +22.3 ps of hold slack at
SS at 1.010 ns, and the shift constraints with +430.1 ps and +31.8 ps. Each
Liberty model is written in a session of its own. The SS model matched the
flat layout without derates to within 0.01 ps on the setup time of
``stats_data[45]`` (70.85 ps rise, 55.28 ps fall), and it lies 11.66 and
11.14 ps below the flat figure with 5% derates, which you must add. The
census found no shape on M8, M9, V7, V8 or V9 (``runs/release_2.1.rst``).

The views carry clk_core at 1.010 ns. For the 891 MHz part, time them with
clk_core at 1.122 ns and the one-period bounds of the crossings and resets at
1.122 ns; ``make part-891-timing`` does so on the flat netlist and SPEF and
read +156.7 ps setup and +22.3 ps hold at SS, and +305.2 ps and +6.7 ps at
FF.

Errata
------

Read ``ID[7:0]`` to tell the design revisions apart (``doc/interface.rst``,
"Register map"). Releases 1.2, 1.3, 2.0 and 2.1 all read 0x02: at 12 lanes
they differ in layout, speed, power and the faults below, not in function
that software can see. Tell Release 1.2's views from the later ones by the
twelve memory clock gates, which only Releases 1.3 to 2.1 have (cells
``u_gains_bank0.u_clock_gate.u_cell`` and so on), Release 2.0's and 2.1's
from 1.3's by the clk_core period of the standalone constraints (1010
against 1122 ps), and Release 2.1's from 2.0's by the LEF's notch: only
Release 2.1's obstructions end at the notch edges. The release records list
the SHA-256 of each view (``runs/release_1.2.rst``, ``runs/release_1.3.rst``,
``runs/release_2.0.rst``, ``runs/release_2.1.rst``). The reset cases that the bench fails at some core
periods (``runs/reset_phase_01.rst``) are orderings inside the bench's time
steps, not errata.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Revision
     - Erratum
     - Workaround
   * - 0x01 (route_05)
     - A statistics beat that the ingest drops within about four clk_apb
       cycles after ``rst_core_n`` is released is counted in ``DROP_COUNT``,
       but ``DROPPED`` stays clear and ``irq`` does not rise. In simulation a
       beat presented 20 ns into a 40 ns core reset lost the bit at 12 of 24
       reset phases. ``SOLVE_COUNT`` has the same structure, though no solve
       can end in that window.
     - After each core reset, once ``CORE_RESET`` reads 0, read
       ``DROP_COUNT`` and treat any value other than zero as a ``DROPPED``
       event.
   * - 0x02 (ECO 1)
     - None known in function. ECO 1 holds the APB bank's copies of both
       counts at zero while the core is in reset, so the first comparison
       after the reset sees every change. The layouts below have faults of
       their own.
     - None needed.

Faults of a layout, by release:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Release
     - Fault
     - Workaround
   * - 1.3 and 2.0
     - The clock gate of each targets, gains and codes memory opens on the
       core reset synchronizer's asynchronous output. A ``rst_core_n`` fall
       within the gate's setup and hold window at the clk_core edge that
       launches a ``TABLE_CMD`` write can give the macro a late or short
       edge and write another word of that gains bank (review case R21).
     - After a ``TABLE_CMD`` write that a core reset cut (it ends with
       ``apb_pslverr``), load the gains table again. Fixed in Release 2.1.
   * - 2.0 and earlier
     - The routing obstruction starts 0.27 um inside the notch on M1 to M7,
       and rails, vias and a few M2 and M3 wires of the block lie in that
       band (review case R22).
     - Keep the panel timing controller's shapes 0.27 um from the notch's
       west and south edges. Fixed in Release 2.1.
   * - All, at 24 lanes
     - Built with ``LANES`` = 24, the solver waits 32 or 29 cycles between
       the groups of the last update and prediction passes even with ready
       sinks (review case R23). The releases are built at 12 lanes, where
       this does not occur.
     - None needed at 12 lanes. Fixed in Release 2.1's RTL.

Open items
----------

None. ``signoff/pending`` is absent, and Release 2.1's sign-off run
signoff_10 ends in SIGNOFF PASS. The macros are abstract views with typical-only Liberty, so the timing of paths
through them, their power and the IR drop are estimates
(``doc/signoff.rst``).
