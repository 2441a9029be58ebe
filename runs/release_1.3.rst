Release 1.3 run (signoff_07 and release_1.3)
============================================

Release 1.3 is a new layout of the design of Release 1.2 (revision 0x02 in
``ID``), with ECO 1 folded into the source and a clock gate in front of each
targets, gains and codes macro (``runs/power_02.rst``). The release clone
was made at commit e13d37e and pulled to ff150d1, which changes only
``power.mk`` (see "What was run"); no stage's inputs differ between them.

What was run
------------

In a clean clone of main, with an empty build folder, on eight threads, on
2026-12-27:

1. ``make signoff SIGNOFF_FLAGS=--record`` at e13d37e (03:26). It built the
   flow from synthesis through the ECO stage in 1 h 59 min and then failed in
   the finish stage: ``[ERROR STA-1670] build/flow/kanawha_ldc/final/SS/kanawha_ldc.spef
   line 2973900, syntax error``. The cause was a watcher of this run, not the
   flow: it started ``make handoff`` in the same clone when it saw
   ``finish.log`` instead of the stage's stamp, and that make ran the
   finish stage a second time beside the first, writing the same SPEF.
2. The hand-off was stopped, the finish stamp removed, and ``make signoff
   SIGNOFF_FLAGS=--record`` started again (05:36). It found every stage
   before finish up to date by content hash, reran finish and the scan shift
   simulation (16 of 16 chains, ``G5: pass, 17 of 17 clock gates ran at every
   shift edge``), and stopped at ``power-sources``: ``power.mk``'s list of
   activity sources had the name of the sign-off's feed-point file in
   ``checks.mk``, so ``cp`` was given the RTL files. Commit ff150d1 renames
   it.
3. ``git pull`` to ff150d1 and ``make signoff SIGNOFF_FLAGS=--record`` a
   third time (06:48): every flow stage up to date, the scan shift
   simulation, the whole sign-off run and the own checks.
4. On the same build, once the final layout was written: ``make handoff``
   (two threads), ``make test-pin-table``, ``make test-handoff``, ``make
   layout-picture`` (``runs/release_1.3.png``), and ``make handoff`` again,
   since ``make test-handoff`` rebuilds the abstract and removes the other
   views; then ``make test-scan-gates`` with ``u_gains_bank1``'s gate held
   closed, and ``signoff run --release`` once step 3 had recorded its
   figures.

So the release run was three make calls, not the one that the release
procedure asks for. The layout is the one that the first call built: the
later calls reran only the finish stage, whose inputs were unchanged.

Verdicts
--------

The third call's sign-off run ended in::

    SIGNOFF PASS kanawha_ldc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures: power_mw 70.944 (internal 18.303, switching 6.363, leakage 1.778; clock 6.959, sequential 8.155, combinational 4.989, macro 50.840); setup SS/TT/FF +25.4/+223.9/+285.5 ps; hold +10.2 ps; IR 1.86%; mutants 86.7% / 95%. Every check passed. It wrote its figures to
``runs/signoff.csv``. The own checks then passed (``own-checks: every check
passed``): the four-state reset, the SLVT share (5.08% of the standard cells),
the layer census, and the clock-gate check on the RTL and on the synthesized
and final netlists (12 of 12 runs each, G6 on the twelve memory gates). The
``--release`` run had not ended when this record was written.

Flow
----

- Synthesis: 51,999 cells (the twelve memory gates, their twelve enable
  registers and the reset term).
- Clock tree: each of the twelve memory gates placed beside the register leaf
  nearest its macro's clock pin, sized to ICGx8DC; setup +21.9 ps at SS after
  repair; 2,905 hold buffers (route_05: 2,636).
- Global route: +12.2 ps at SS after repair, no overflow.
- Detailed route: 0 markers.
- Post-route: +72.6 ps before repair, +5.3 ps after the full reroute, +5.2 ps
  after the repair round's route.
- ECO stage (new session, ``eco_detailed_route``): setup 5.2 ps under the
  30 ps target, so the repair worked to a 40 ps margin: 6 cells changed, 19
  nets rerouted, 0 markers after 13 minutes, 28 of 28 ruled clock nets' wires
  restored, 0 rerouted signal wires closer to a clock wire than the clock
  rule's spacing; setup +25.4 ps at SS, hold +10.2 ps at FF.
- Finish: 55,847 cells, 13 macros, 7,585 taps, 71,337 decaps, 33,256
  fillers. Flow's final reports: setup +25.4 ps and hold +26.1 ps at SS;
  worst clock-pin slew at SS 49.5 ps (a gated macro's clock pin); clk_core
  register latency mean 359.4 ps at SS (334.6 to 398.1), 270.5 at TT, 220.8
  at FF.
- Scan: 16 chains (315, 316, 468, 469 x 12, 380), 7,107 flip-flops.

Hand-off
--------

``make handoff`` exited 0 and read every view back:

* LEF: 288 of 288 ports with pins, the L outline (48,529.7 um2, six
  corners); ``handoff_check_lef: PASS``. Pin compare against Release 1.2's
  table: ``pin_table: compared 290 pins of the LEF with 290 of the table``,
  ``pin_table: PASS, the LEF has the pins and size of
  tests/cases/release_1.2_pins.tsv``. ``make test-pin-table`` on this LEF
  failed on every bad copy with the expected lines.
* GDS: top cell ``kanawha_ldc``, 307.584 x 192.240 um, 36 layers, 153 cells,
  the notch empty on 35 of 36 layers and covered by the die boundary on the
  other; ``handoff_check_layout: PASS``; no shape on V7, M8, V8, M9 or V9.
* Netlists: simulation netlist without physical-only cells, LVS netlist with
  112,178 of them and every supply.
* Standalone SDC read back with the netlist and SPEF: func SS setup +25.4 ps
  and hold +26.1 ps; shift SS setup +587.7 ps and hold +38.7 ps.
* Liberty SS, TT and FF, 296 pins each; the SS model equal to the flat layout
  without derates on ``stats_data[21]`` (59.13 ps rise, 69.94 ps fall), 10.37
  and 11.18 ps under the flat figure with 5% derates.
* Strap occupancy 12.27% of M6 and 4.13% of M7.

Views
-----

SHA-256 of the views of the second ``make handoff`` on this build:

.. code-block:: text

   ec321232eb2b607bf6900680ab2090982b6954ad25ddf6a7681072541790658f  kanawha_ldc.ff.lib
   594b1062a037026624f36aa5d24e75532ee400aa2937a097eb0f0af4bdb329b8  kanawha_ldc.func.sdc
   36bf6098211f5a3100622e0440f18f1d263f4740bff99a5bfe7328f786f7f58a  kanawha_ldc.gds
   dc25a44323dd01b25e0a6b62d3b4a2d2f568bed36098ce0dd5e1328979847f1b  kanawha_ldc.lef
   1ff02b904917d42d77a3c7dc1f3dafa1f79751f2e7b928b88b160c86086b52ca  kanawha_ldc.lvs.v
   6e9d0fb24b41ee226189012d22730af63f2f6b52092d94474b3d205773940ee5  kanawha_ldc.shift.sdc
   adf27af2df392500d20c5132c9d58390ba265a844970c112cd92caf015ac2210  kanawha_ldc.spef
   15510f59164d15f10e11258f1e80f62b2de8e43ffe2a0a3b1cb052166ed8fee5  kanawha_ldc.ss.lib
   fb151ab6cbfe7df2fb0b3d6e09de7316fe89d152e797d95de0355373236c7e6d  kanawha_ldc.tt.lib
   1a43c039f9d044639e5c97cd3a9bcae346bc95a20e28f04360c6a3bffdf7fbd3  kanawha_ldc.v
