Synthesis at 12, 16 and 24 lanes
=================================

The number of lanes is the one sizing parameter of the design. The plan sets it
after the first synthesis to whichever of 12, 16 or 24 (the divisors of 96 in
the accepted range) gives the count nearest 50,000 cells. The RTL of commit
4ab4a1c (solver) with the periphery of the working tree that became c656288
was synthesized three times with ``flow/kanawha_ldc/synth.tcl``, changing only
the default of ``LANES``, on four threads each.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Logic cells
     - Flip-flops
     - Buffers
     - Cell area (um2)
     - SLVT share
   * - 12
     - 54,153
     - 50,599
     - 7,166
     - 3,552
     - 7,076
     - 9.5%
   * - 16
     - 60,094
     - 56,327
     - 7,934
     - 3,765
     - 7,939
     - 9.7%
   * - 24
     - 76,062
     - 71,484
     - 9,607
     - 4,576
     - 10,060
     - 9.0%

"Logic cells" leaves out buffers and tie cells, as the sign-off size check
does. Each group of four lanes costs about 7,900 cells, so the lanes take
about 63% of the design at 16 lanes, close to the plan's two thirds.

Twelve lanes come nearest 50,000 cells by either count, so ``LANES`` is 12.
A pass then takes 54 x 8 x 225 = 97,200 cycles, and eight passes 777,600
cycles, against the limit of 891,000. The worst case, a frame that completes
while the previous solve's prediction pass runs, adds one pass and still fits
(874,800 cycles).

The flip-flop count is above the plan's estimate of 5,500, mostly in the
output buffers (1,024 flip-flops) and the committed configuration copy of the
APB bank. At 12 lanes the core domain holds about 6,150 scan flip-flops, which
fill 13 chains of at most 500, so the 16 scan ports hold 13 core chains, two
APB chains and one pixel chain with about 350 flip-flops of margin.
