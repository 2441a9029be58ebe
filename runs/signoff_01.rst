First full sign-off run
=======================

The layout was built from a clean clone of commit 65584dc with ``make final``
(synthesis to GDS, 50.5 minutes on eight threads), and the whole sign-off
command then ran on it on twelve threads (25 minutes)::

    signoff run signoff/kanawha_ldc.toml -j 12 --out build/signoff/kanawha_ldc

The scan shift simulation (``make scan-shift``) passed on the routed netlist::

    16 passed, 0 failed

The own checks (``make own-checks``, on the GDS streamed again after commit
90e0381) passed::

    reset_x: PASS 2349 samples of 32 controls, none unknown
    PASS  slvt_share 5.52% of the standard cells, at most 32.0%
    layer_census: PASS

Verdict
-------

::

    SIGNOFF FAIL kanawha_ldc (not signed off): 20 passed; failed: gatesim, ir,
    drc, lvs, slack, clocks, electrical, rebuilt, record; open: mutants; not
    applicable: frozen, antenna, levels, faults

Lock, design, bench, coverage, size, structure, crossings, equiv, rtl,
placement, macros, grid, routing, power, parasitics, corners, constrained,
exceptions, sdc and goals passed. The RTL-to-netlist proof left 4 of 23,807
compare points to 20,000 random cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 307.584 x 192.240 um
   * - Cell area (placed cells, no fill)
     - 8,102 um2, 58,483 cells
   * - Wire length
     - 505,280 um
   * - Setup slack, func, SS / TT / FF
     - -19.0 / +140.0 / +225.9 ps
   * - Hold slack, worst (FF)
     - +0.8 ps
   * - Clock latency, skew
     - 376.8 ps (SS), 91.6 ps
   * - Port register skew
     - 55.3 ps
   * - Clock-pin slew at TT
     - 64.5 ps
   * - Power (workload, TT)
     - 97.8 mW, of which 77.5 mW in the macros (estimate)
   * - Static IR drop
     - 3.76% on VSS (26.3 mV)
   * - Solve time
     - 777,660 cycles

Misses and causes
-----------------

``lvs`` and ``drc`` failed first on the GDS itself::

    fail gds/wires: 1222445 wires, vias or pins of the database are missing from the GDS
    fail devices: 6 shapes on device layers are drawn over the cells: layer 1 at 45.387,44.16 um ...
    fail opens: 59651 of 59675 nets open

The streaming script named the LEF files relative to the checkout, while
KLayout reads them relative to the DEF's folder, so the technology LEF was
never read and every signal via was left out with a warning only. The
placement blockages of the pin channels and the notch were drawn on layer 1,
a device layer. Commit 90e0381 gives the LEFs by absolute path and leaves the
blockages out. The GDS of the same layout, streamed again, passes all seven
LVS items::

    PASS  lvs          7 of 7 items passed, 82 s

``slack`` failed in the shift mode, where the reset bypass makes each reset
port drive thousands of synchronous-reset inputs and the handshake outputs::

    fail output_setup/shift/SS: -4.3367 ns (at least 0), rst_core_n to drive_valid
    fail setup/shift/SS: -0.19184 ns (at least 0), rst_core_n to config_blend[3]$_SDFFE_PN0P_/D

A reset changes no scan flip-flop while ``scan_en`` is 1, so commit 692a54d
holds the reset ports released by case analysis in the shift mode. The timing
checks, run again on the same layout with that constraint, pass in shift and
leave one functional miss::

    fail setup/func/SS: -0.019013 ns (at least 0), pred_ready to pred_data[59]$_SDFFE_PN0P_/D; 57 of 15939 endpoints miss, by 0.6027 ns in all

That path starts at the prediction sink's ready input, with its 560 ps
budget, and reaches the 64 data registers of the prediction buffer's output
through the pop logic.

The other misses stand in ``signoff/pending``:

* ``gatesim``: the scan-mode case of ``test=reset_alone`` fails on both
  netlists (a held statistics beat, and registers that do not read their reset
  values after all three resets are pulsed with ``scan_mode`` = 1), while the
  same run passes on the RTL.
* ``ir``: 3.76% on VSS, worst at ``u_codes_set1_bank2``, against 3%. VDD
  passes. The M6 and M7 straps use 7.0% and 3.9% of their tracks, far below
  the 15% and 25% allowed.
* ``clocks``: 64.5 ps at TT on three clock pins of the leaf that also clocks
  two code memories.
* ``electrical``: three data pins over the 320 ps slew limit at SS, and 36
  input ports (APB address and data bits among them) that reach logic with no
  buffer between.
* ``rebuilt``: the run was started by hand, without ``make power-sources``,
  which ``make signoff`` runs first. It is procedural and not listed.
* ``record``: ``runs/signoff.csv`` is written with ``--record`` once the layout
  stands.

``drc`` on the GDS streamed again passes on the 124 windows that the deck
draws from the die's 620::

    PASS  drc          3 of 3 items passed, 1264 s
            note: 37134 markers lie in 16 rules that stock blocks break too, and are not judged

The 56,018 markers of the first attempt (mostly M2 and M3 minimum area) came
from the GDS without its vias.
