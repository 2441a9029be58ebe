Sign-off of the route_03 layout
===============================

The layout of run route_03 (RTL 65584dc, flow 0886adf: a clock buffer for each
memory and a repair with 20 ps of margin before the second route) was copied
aside with its synthesized netlist and judged by the whole sign-off command on
twelve threads in 17 minutes. The configuration was that of commit 692a54d
with the three files pointed at the copies, so the run took the name of the
copy and no pending row applied.

Verdict
-------

::

    SIGNOFF FAIL route03 (not signed off): 24 passed; failed: mutants, crossings,
    ir, clocks, electrical, record; not applicable: frozen, antenna, levels, faults

Gate-level simulation (24 of 24 after the bench fix b071741), setup and hold
in both modes at SS, TT and FF, LVS (7 of 7), DRC (3 of 3 on 124 windows),
routing, equivalence, the RTL comparison, power and the 16 other checks
passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_01
     - signoff_02
   * - Setup slack, func, SS / TT / FF
     - -19.0 / +140.0 / +225.9 ps
     - +17.9 / +177.8 / +253.0 ps
   * - Hold slack, worst
     - +0.8 ps
     - +6.5 ps
   * - Clock-pin slew at TT
     - 64.5 ps
     - 29.6 ps
   * - Port register spread at SS (limit 56.1 ps)
     - within
     - 56.9 ps, 30 registers
   * - Slew misses at SS
     - 3
     - 8
   * - Input ports without a buffer
     - 36
     - 29
   * - Static IR drop, VSS
     - 3.76%
     - 3.76%
   * - Gate-level runs
     - 22 of 24
     - 24 of 24
   * - Placed cells, cell area
     - 58,483, 8,102 um2
     - 58,992, 8,143 um2
   * - Wire length
     - 505,280 um
     - 509,707 um
   * - Power (workload, TT, estimate)
     - 97.8 mW
     - 97.9 mW

Misses
------

``crossings`` failed only on the shift-mode entry for the reset ports, which
matched nothing once commit 692a54d held the resets released in shift::

    fail other/rst_core_n: rst_core_n, rst_pix_n, rst_apb_n: matches no crossing that an earlier entry has not taken

The entry is removed in the configuration that follows this run.

``clocks`` now fails on the spread of the port registers, not on slew::

    fail port_skew/func/SS/clk_core: 0.056897 ns (at most 0.0561), u_pred_output.u_buffer.store[6][19]$_DFFE_PP_/CLK at 0.4294, mean 0.3725; 30 of 1088 port registers over

The clock buffers added for the memories lengthened some leaves, and the
prediction buffer's registers sit on one of them. ``electrical`` keeps eight
pins of one net at 337 ps and 29 unbuffered input ports, and the VSS drop is
unchanged at 3.76%, because the grid was not changed. Each stands in
``signoff/pending``.
