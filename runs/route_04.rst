Run route_04
============

Run route_04 is the first layout with the output buffers' skid register
(7459482), the buffered ports, the new power grid and the scan reorder along
the clock leaves. It was built by ``make signoff`` in a clean clone on eight
threads: synthesis to the post-route stage at commit d996c2c in 59 minutes,
then the ECO stage, finishing and the sign-off run at commit 5fa98d3 (the
commits between changed only the ECO stage, finishing and documents, so the
earlier stages were reused by their content hashes).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 51,585 cells (48,213 logic, 7,109 flops), 6,873 um2
   * - Power grid
     - 48 VDD and 54 VSS feed points; straps on 12.27% of the M6 tracks and
       4.13% of the M7 tracks
   * - Placement
     - 263 port buffers beside their pins; SS setup +36.5 ps, hold +31.3 ps
       (ideal clocks)
   * - Clock trees
     - chains reordered along the leaves (4,066 leaf crossings before, 829
       after); 2,618 hold buffers; SS setup +67.3 ps, FF hold +14.3 ps
   * - Global route
     - no overflow (M2 27.4%, M6 20.9%); SS setup +10.9 ps after repair
   * - Detailed route
     - 0 violations, 511,395 um of wire
   * - Post-route repair
     - extracted SS setup +87.2 ps and FF hold -7.1 ps before; 84 buffers,
       338 hold buffers, full reroute to 0 violations, 513,353 um
   * - ECO
     - SS setup +18.8 ps, FF hold -2.3 ps (2 endpoints), 4 slew misses; the
       repair could not be routed (runs/eco_02.rst), so the post-route layout
       stands
   * - Finish
     - 55,588 cells, 13 macros, 7,585 taps, 71,422 decaps, 33,480 fillers

The full reroute of the post-route stage took 68 ps of SS setup slack
(+87.2 ps before, +18.8 ps after). Its repair used 20 ps of setup margin and
15 ps of hold margin, and hold still came out 2.3 ps short at FF.

The worst clock-pin slew at TT is 66.6 ps against 60 ps, at
``code_write_data[90]$_DFFE_PP_/CLK``. Its leaf net
``clknet_leaf_232_clk_core_regs`` has seven sinks on one row from x = 155 to
265 um, and its BUFx12 driver stands at x = 176 um, 88 um from that flop. The
tree builder clustered sparse registers along the top of the macro row into
one leaf. The CTS stage already showed it (66.0 ps at TT).

.. image:: route_04.png
