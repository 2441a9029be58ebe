Scan flip-flops in placement
============================

The placement stage now swaps every ``DFFHQN`` for the ``SDFH`` of the same
drive and threshold before it reads the constraints, and stitches the chains
by location after global placement, before any repair buffers their nets.
``flow-ci`` does the same in its routability-only placement, so CI sees the
chains. This record covers the run of ``make flow-ci`` and ``make place`` on
the RTL of commit 4147c8e with eight threads.

Chains
------

The chains are shared between the clock domains by a fixed map in
``flow/kanawha_ldc/setup.tcl`` (ports 0 and 1 for clk_apb, 2 to 14 for
clk_core, 15 for clk_pix), the same map that the constraints of both modes
use for the scan ports. The stitcher stops if a domain has more flops than its
chains hold or if a domain is missing from the map. From ``place.log``::

    scan_swap: 7095 flip-flops replaced by scan flip-flops
    scan_swap: 14 reset synchronizer flip-flops left without scan
    scan_stitch: 44 synchronizer first stages, each kept beside the stage it feeds
    scan_stitch: clk_apb       631 flip-flops in  2 chains, bands of 3.25 um
    scan_stitch: clk_core     6084 flip-flops in 13 chains, bands of 4.51 um
    scan_stitch: clk_pix       380 flip-flops in  1 chains, bands of 2.29 um
    scan_stitch: 7095 flip-flops in 16 chains, 13781 um between neighbours in all

The chain check in ``scripts/check_floorplan.tcl`` walks each chain from its
scan input through scan flops and buffers. It found a pass for all 16 chains
(315 and 316 flops on clk_apb, 468 on each clk_core chain, 380 on clk_pix)
and 7095 of 7095 scan flops on a chain.

Its first run on the CI placement read 2 to 7 flops a chain and reached no
scan output. The walk stepped to the last inverter or buffer that a flop's
output drove, which is usually functional logic. It now prefers the next scan
input and otherwise searches the buffers after the net for a scan input or a
scan output. A chain was also counted past its scan output when the last flop's
output fed another flop too, which hid a chain that ended on a synchronizer
first stage. The walk now stops at the net that carries the scan output.

``make test-chain-check`` breaks the CI placement on purpose (the pixel chain
joined to chain 2, and chain 1 cut after ``u_busy_sync.first_stage``) and
the check then reported::

    MISS  chain scan_in[15]      848 flops to scan_out[2], clocks clk_pix clk_core over 500, expected clk_pix alone
    MISS  chain scan_in[1]       121 flops to scan_out[1], clocks clk_apb ends on the synchronizer stage u_apb_regs.u_busy_sync.first_stage$_DFF_P_
    MISS  chain scan_in[2]       0 flops to nowhere, clocks  expected clk_core alone, reaches no scan output

Timing at SS
------------

Setup at SS with ideal clocks, the 5% derates and the macros' 10% derate,
after ``repair_design``, ``repair_timing`` and legalization:

.. list-table::
   :header-rows: 1

   * - Run
     - Scan
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal (ps)
     - Design area (um2)
     - GRT usage
   * - place_01c
     - no
     - +54.5
     - 0
     - 20.2
     - 
     - 14.9%
   * - place_02
     - yes
     - +56.7
     - 0
     - 11.8
     - 25,182
     - 16.4%

The RTL changed between the two runs, so the comparison does not isolate the
cost of scan. The worst path now runs from ``table_access_bank[0]`` through
a buffer tree of 28 loads into ``table_access_data[61]`` and meets the
1.122 ns period with 57 ps to spare. Global routing found no overflow. The
placement stage took 7 min 44 s, and ``flow-ci`` about 8 minutes from
synthesis to its last bad-input test.

Not checked
-----------

Hold with ideal clocks says little before the tree. The macro timing rests on
the typical-only fakeram view and is an estimate.
