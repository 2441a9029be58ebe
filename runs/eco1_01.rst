ECO 1 on the route_05 layout (eco1_01)
======================================

ECO 1 mends the lost ``DROPPED`` interrupt after a core reset (review case
R20) and raises the block's revision in ``ID`` to 0x02, as an edit of the
signed-off route_05 database (``build/flow/kanawha_ldc/final.odb`` of commit
d042637's flow). The script is ``eco/eco1.tcl``, run by ``make eco1-final``
on six threads in a new OpenROAD session.

The edit
--------

The RTL patch (``eco/patches/ldc_apb_regs.sv.patch``) loads the APB bank's
copies of both counts with zero while ``apb_core_reset_n`` is low, and changes
``BLOCK_ID``. By name, the script:

- puts an AND2 in front of the D pin of each of the 24 seen flip-flops
  (``u_apb_regs.drop_count_seen[15:0]`` and ``solve_count_seen[7:0]``), its
  second input fed from ``apb_core_reset_n`` (the output of cell ``_59661_``)
  through one new buffer for each group;
- decodes word 0 from ``apb_paddr[11:2]`` beside the port buffers (two OR4,
  an OR2 and a NOR3), and with the start term (``net4451``) clears the next
  state of ``apb_prdata[0]`` (NAND2 and AND2) and sets that of
  ``apb_prdata[1]`` under ``apb_reset_n`` (``net3677``, AO31).

That is 33 new cells and no removed one. ``equiv`` proved the edited netlist
equal to the patched RTL synthesized by ``flow/kanawha_ldc/synth.tcl``. Repair
with every start net held by dont_touch found nothing to do on the new nets.

The route in a new session
--------------------------

``runs/eco_02.rst`` found that a detailed route of an unchanged post-route
database in a new session stopped on DRT-1231 and near 300 markers. The same
probe on route_05's final database, with the fill taken out and one pass::

    [INFO DRT-0199]   Number of violations = 72.
    Viol/Layer          M1     M2
    Metal Spacing       29     43

Every one of the 72 markers lies between a supply rail and one of the 28 clock
nets that carry a non-default rule from the tree builder (double spacing on
M2 to M7), at a pin on M1 or M2, for example::

    violation type: Metal Spacing
        srcs: net:clknet_2_1_0_clk_core_regs net:VDD
        bbox = (103.8060, 120.6990) - (103.8420, 120.7170) on Layer M1

The session that routed these nets found no marker there, and the sign-off
DRC finds none. Read back from the database, the ruled nets' wires at their
pins are judged against the rule, and the later passes tear up clean wires
around them, which is where DRT-1231 came from. With the rules taken off the
28 nets in the same probe, the pass ended with none::

    [INFO DRT-0199]   Number of violations = 0.

The other candidates were not the cause here: the probe used the first
route's layer range, the derived seven-metal technology from the database,
no extra router arguments, and gave the same 72 markers with the fill left in
and taken out.

ECO 1's script therefore takes the rules off before its detailed route, keeps
a copy of each ruled net's wire, and after the route puts the rules back and,
where the router changed no shape of a ruled net, its first-route wire.
Without that copy the router writes each ruled net back with TAPER on every
segment, and the ``frozen`` check reads those wires as new on M1 to M6 though
no shape moved. Rerouted nets keep the default spacing to the clock nets,
which the kit's rules allow.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - Script
     - Outcome
   * - run 1
     - Repair of every touched net with start cells held by dont_touch
     - Stopped in ``repair_design``: ``RSZ-3006 Failed to insert buffer
       before loads for net net5``, a start net with one new load
   * - run 2
     - Repair of the new nets alone; rules off for the route
     - Routed clean in 15 minutes on eight threads (178, 9, 1, 0 markers);
       101 nets rerouted, among them the 28 ruled nets rewritten with TAPER;
       ``_19072_`` (``apb_paddr[6]``) rerouted through M7
   * - run 3
     - As run 2, with the global route's M6 and M7 adjustment at 0.9
     - Routed clean in 18 minutes on six threads (193, 28, 7, 0 markers);
       no wire changed on V6 and M7; the kept clock wires were not put back,
       since the shape comparison read too few entries of each wire
   * - run 4 (commit 78f90d1)
     - As run 3, with the comparison fixed
     - Routed clean in 16 minutes on six threads (193, 28, 7, 0 markers);
       the 28 ruled nets got their first-route wires back; 77 nets rerouted

The clean sign-off run signoff_06 (``runs/release_1.2.rst``) ran the same
stage again on a route_05 rebuilt from a clean clone, with the same result.

Result
------

``frozen`` against route_05's final database, with every layer listed, found
no change on V6 and M7, and on M6 only three new M5 to M6 vias::

    fail layer/M6: 3 changes: _19069_ (VIA56 new at 131.436 106.512), _19072_ (VIA56 new at 131.82 106.64), net5325 (VIA56 new at 131.772 106.96)
    figures: cells_added=33 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=77

``_19069_`` and ``_19072_`` carry ``apb_paddr[5]`` and ``[6]`` from the port
buffers on the north edge down to the register bank, and gained a load of the
word-0 decode. Rerouting them whole brought new vias where their trunks meet
the loads, and the router moved one neighbour (``net5325``) with them. The
configuration therefore holds V6 and M7. The rest of the 77 nets are the 72
rewired ones and four more neighbours below M6.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted, one corner at a time)
     - route_05 (signoff_05)
     - ECO 1 (run 4, preview run of the configuration)
   * - Setup, func, SS / TT / FF
     - +36.7 / +188.0 / +267.2 ps
     - +36.7 / +188.1 / +265.9 ps
   * - Hold, func, SS / TT / FF
     - +32.6 / +20.9 / +9.9 ps
     - +32.6 / +20.9 / +9.9 ps
   * - Setup, shift, SS
     - +549.1 ps
     - +548.9 ps
   * - Placed cells, cell area
     - 55,616, 7,884.1 um2
     - 55,649, 7,887.2 um2
   * - Wire length
     - 512,381 um
     - 512,560 um
   * - Power on the workload (estimate)
     - 97.5632 mW
     - 97.5636 mW

The preview run of ``signoff/kanawha_ldc_eco1.toml`` on run 4 passed every
check but ``rebuilt``, whose built feed-point file in that build folder was
stale, and ``record``, which needs a first ``--record`` run. ``equiv`` proved
the edited netlist equal to the patched synthesis, and the mutant draw and its
survivors were those of signoff_05.

.. image:: eco1_01.png
   :alt: The ECO 1 layout with its 33 new cells ringed: the decode beside the
         north-edge port buffers, and the gates at the seen flip-flops and
         apb_prdata in the register bank

Bench
-----

The patched bench on revision 1, through ``signoff run --only design,bench``,
fails with the defect's own line in ``reset_sweep`` (eight phases, then the
bench stops) and with the ID in ``apb``::

    BENCH FAIL reset_sweep: core reset 0.10 ns after a clk_apb edge: DROP_COUNT went from 0 to 1 after the reset, but IRQ_STATUS reads 00000000 and irq is 0 (expected 00000002 and 1)
    BENCH FAIL apb: ID: 000 reads 4c444301, expected 4c444302

On the patched RTL all twelve runs pass (bench 17 of 17).

Not checked
-----------

The rerouted nets keep the kit's spacing, not the clock rule's double
spacing, to the clock nets; the sign-off ``routing`` check holds ruled nets to
the LEF's spacing too. No ECO route on another thread count was run.
