Buffers at the ports
====================

The sign-off of the route_03 layout found 29 input ports that reached logic
with no buffer between::

    fail port_buffers: 29 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[5], apb_paddr[7], apb_paddr[8] and 24 more

Cause
-----

The flow never buffered its ports. Timing repair had put buffers on the ports
whose nets were long or heavily loaded, and the rest, most of them APB address
and data bits that feed a few gates near the north edge, went straight into
logic.

Fix
---

``flow/kanawha_ldc/place.tcl`` runs ``buffer_ports -inputs -outputs`` with
BUFx2 before global placement. ``buffer_ports`` leaves out the clocks and
inputs under case analysis, and the scan inputs reach their chains only after
stitching, so ``flow/kanawha_ldc/port_buffers.tcl`` adds a buffer with
``insert_buffer`` to every port still without one (``scan_mode`` and the 15
scan inputs), connects the new cells to the supplies, fails if any data,
reset or scan port is left without a buffer, and moves each buffer onto its
pin just inside the core, where legalization settles it. The clock ports go
straight to the clock trees.

The first run also marked the 263 buffers ``dont_touch``. ``global_connect``
then skipped them (ODB-0383), and ``repair_design`` stopped on a net that an
output buffer loads::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_93875_/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _02765_

The buffers are now left free for repair, and the ECO stage repairs timing
with ``-skip_buffer_removal``. A count on the tree-stage and routed databases
of run route_04 found every data, reset and scan port with a buffer as its
only load or driver.

Result
------

The sign-off run on the route_04 layout passes the check, and the pending row
is dropped::

    fail pending/port_buffers nothing fails under the pending row kanawha_ldc:electrical:port_buffers: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - route_03 (signoff_02)
     - route_04 (signoff_03)
   * - Ports without a buffer
     - 29
     - 0
   * - Port buffers
     - none placed by the flow
     - 263 (247 from ``buffer_ports``, 16 added by name)
   * - Setup at SS, extracted
     - +17.9 ps
     - +18.8 ps

The output and input budgets are still met at every corner (``slack`` and
``sdc`` pass on every port path).
