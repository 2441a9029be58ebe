Spread of the port registers
============================

The sign-off of the route_03 layout found the clk_core registers on port paths
spread too far from their mean arrival::

    fail port_skew/func/SS/clk_core: 0.056897 ns (at most 0.0561), u_pred_output.u_buffer.store[6][19]$_DFFE_PP_/CLK at 0.4294, mean 0.3725; 30 of 1088 port registers over

Cause
-----

A clk_core port register is any register that a clk_core port reaches or
that reaches one. ``pred_ready`` and ``drive_ready`` reached the write enable
of every stored beat of the two output buffers through ``transfer``,
``head_load``, ``bypass`` and ``store_push``, so 1,064 store registers, placed
along the macro row from the prediction pins at the southwest to the drive
pins at the east, counted as port registers. Their clock arrivals spanned
most of the tree, and the spread from the mean reached 56.9 ps against the
limit of 56.1 ps (5% of the period).

Fix
---

The fix is in the RTL (commit 7459482, review case R19 in
``doc/design_review.rst``). A skid register sits between each buffer's store
and its output register, and the store passes a beat on only while the skid
register is empty. The ready input reaches the output register, its valid
flag, the skid flag and the credit return, 102 registers in all, and the
store's registers never wait on a port. The capacity stays 8 and 16 beats and
the credit rule is unchanged. Before it landed, the change was read against
the specification and run beside the old buffer in a standalone bench with a
credit-limited source (eight runs of 400,000 cycles, identical port traces).
The bench passes all 17 items with the solve time unchanged at 777,660
cycles, and the ``stalls`` and ``panels`` runs cover the odd widths.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_03 (signoff_02)
     - route_04 (signoff_03)
   * - clk_core registers that ready reaches
     - 1,064
     - 102
   * - Spread from the mean at SS
     - 56.9 ps, 30 registers over
     - 35.7 ps, none over
   * - Synthesized cells
     - 51,623
     - 51,585

The pending row is dropped. No clock-tree change was needed.
