Release 1.2 run (signoff_06 and release_1.2)
============================================

Release 1.2 is the route_05 layout after ECO 1 (revision 0x02). Its sign-off
commit is e7af6ea. Its ``rtl/``, bench, constraints, flow and
``signoff/kanawha_ldc.toml`` are those of Release 1.1 (d042637), and ECO 1
adds the patches in ``eco/patches/``, ``eco/eco1.tcl`` and
``signoff/kanawha_ldc_eco1.toml``. The commits after e7af6ea change the CI
script, records and documents only.

What was run
------------

In a clean clone of main, with an empty build folder, on eight threads
(cores 0 to 7), on 2026-12-26:

1. ``make final`` at commit 1300adc, whose route_05 inputs are those of
   e7af6ea: route_05 rebuilt from synthesis in 1 h 39 min, with a DEF and a
   netlist equal byte for byte to those of signoff_05's build.
2. ``git pull`` to e7af6ea, then ``make signoff SIGNOFF_FLAGS=--record``
   (run signoff_06). Make found every route_05 stage up to date by its
   content hash, ran the scan shift simulation, the ``kanawha_ldc`` sign-off
   run and the own checks, then synthesized the patched RTL, ran ECO 1
   (16 minutes on six threads, the same layout as run 4 of
   ``runs/eco1_01.rst``, byte for byte), the ``kanawha_ldc_eco1`` sign-off
   run and the own checks on the ECO layout. It wrote the rows of both names
   in ``runs/signoff.csv``. 1 h 42 min.
3. On the same build and on cores 8 to 14: ``make eco1-handoff`` (two
   threads, 8 minutes) side by side with step 2's ECO sign-off, and once
   that had recorded its figures, ``signoff run signoff/kanawha_ldc_eco1.toml
   --release -j 7 --out build/signoff/release_eco1`` (30 minutes) beside
   step 2's last own checks.

Verdicts
--------

The sign-off command's own lines:

::

    make signoff, kanawha_ldc:       SIGNOFF PASS kanawha_ldc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff, kanawha_ldc_eco1:  SIGNOFF PASS kanawha_ldc_eco1: 30 passed; not applicable: antenna, levels, faults, record
    signoff run --release, ECO 1:    SIGNOFF PASS kanawha_ldc_eco1: 31 passed; not applicable: antenna, levels, faults

Both ``make signoff`` runs wrote their figures (``record``: "16 figures were
written to runs/signoff.csv, not compared"), and ``make signoff`` exited 0.
In the ECO run ``frozen`` passed 8 of 8 items and ``goals`` 5 of 5, with
``cells_moved`` 0 and ``nets_rerouted`` 77, and ``equiv`` proved the final
netlist equal to the patched synthesis (6 of 6). The mutant draw was the same
in both runs: 26 of 30 over all modules and 19 of 20 in control logic, with
survivors 7, 17, 25, 28 and 109 as in signoff_05. In the release run
``record`` passed 18 of 18 items against the rows that signoff_06 had just
written, and every other check passed as in signoff_06, ``mutants`` 2 of 2
among them.

Every own check passed on both layouts (``own-checks: every check passed``,
``eco1-own-checks: every check passed``):

.. list-table::
   :header-rows: 1

   * - Check
     - route_05
     - ECO 1
   * - Floorplan and pins
     - 0 misses (place and final stages)
     - 0 misses
   * - Strap occupancy M6 / M7
     - 12.27% / 4.13%
     - 12.27% / 4.13%
   * - SLVT share
     - 5.67%
     - 5.66%
   * - Layer census
     - nothing on V7, M8, V8, M9, V9
     - the same
   * - Scan shift
     - 16 of 16 chains
     - 16 of 16 chains
   * - Clock-gate check, RTL / synthesized / final
     - 12, 12 and 12 of 12 runs
     - 12, 12 and 12 of 12 runs, patched design
   * - Four-state reset simulation
     - none unknown
     - none unknown (2,349 samples of 32 controls), patched design

Hand-off
--------

``make eco1-handoff`` exited 0 and read every view back:

* LEF: 288 of 288 ports with pins, the L outline (48,529.7 um2, six
  corners); ``handoff_check_lef: PASS``.
* GDS: top cell ``kanawha_ldc``, 307.584 x 192.240 um, 36 layers, the notch
  empty on 35 of them and covered by the die boundary on the other;
  ``handoff_check_layout: PASS``; no shape on V7, M8, V8, M9 or V9.
* Netlists: simulation netlist without physical-only cells, LVS netlist with
  112,509 of them (112,506 in Release 1.1) and every supply.
* Standalone SDC read back with the netlist and SPEF: func SS setup +35.1 ps
  and hold +32.6 ps; shift SS setup +548.9 ps and hold +33.0 ps.
* Liberty SS, TT and FF, 296 pins each; the SS model within 0.00 ps of the
  flat layout without derates on ``stats_data[45]`` (83.94 ps rise, 64.87 ps
  fall), 12.44 and 11.74 ps under the flat figure with 5% derates.
* Strap occupancy 12.27% of M6 and 4.13% of M7.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - kanawha_ldc (route_05)
     - kanawha_ldc_eco1 (ECO 1)
   * - Setup, func, SS / TT / FF
     - +36.7 / +188.0 / +267.2 ps
     - +36.7 / +188.1 / +265.9 ps
   * - Hold, func, SS / TT / FF
     - +32.6 / +20.9 / +9.9 ps
     - +32.6 / +20.9 / +9.9 ps
   * - Setup, shift, SS
     - +549.1 ps
     - +548.9 ps
   * - Synthesized cells (logic)
     - 51,585 (48,213)
     - 51,826 (48,447), patched RTL
   * - Placed cells, cell area
     - 55,616, 7,884.1 um2
     - 55,649, 7,887.2 um2
   * - Wire length
     - 512,381 um
     - 512,560 um
   * - Power on the workload (estimate)
     - 97.5632 mW
     - 97.5636 mW
   * - Static IR drop
     - 1.89%
     - 1.89%
   * - Line and branch coverage
     - 100% / 100%
     - 100% / 100%
   * - Bench time (``rtl_simulation_s``)
     - 33.6 s
     - 30.1 s

Both bench times were taken with other work on the remaining seven cores (a
CI run during the first, the hand-off during the second); signoff_05 read
24.3 s on a quieter machine. The patched synthesis maps the flattened
design as one network, so its cell count moved by 241 although only 24
registers gained a reset term; ``equiv`` compares register by register.

Views
-----

SHA-256 of the views that ``make eco1-handoff`` built on signoff_06's build,
taken after the release run so that the chip team can tell Release 1.2's
views from later ones:

.. code-block:: text

   ce684dafedf532d83490bd9c6071b1373b03726d5269531d6afe086d48602bb0  kanawha_ldc.ff.lib
   61250d759f943804e2b328ca4650a0cfe33ce227d7ddfcf08ffe9fc650d8fbb9  kanawha_ldc.func.sdc
   26c4685b075bf5937482dd68bc3f326246d69e88325f1fd9fbc40f460e9fb66f  kanawha_ldc.gds
   d4ba586677e24970deefd030d92f073874a336dbd988083dc0a45fdaf71125d3  kanawha_ldc.lef
   d71a692c377a0c7bb8870e17f2651fbcf3d2aab194af64997c1098c3e873ad52  kanawha_ldc.lvs.v
   37ba8a4fae2df82fd8cd3163ed5c61811c3295b455adab6b389fc04235ccb056  kanawha_ldc.shift.sdc
   f20771948e7e60ad339fc3eebb4876f122d1477722d32a41d7062226dfa319a3  kanawha_ldc.spef
   f2f252c5ebdf9c42df3fa46006a2af320eb06254a1656184a6b7335e429f29f3  kanawha_ldc.ss.lib
   2053251686bd285e3887f0e3eaebaf7124d05febac1d2eccea5ecb0992ec93c7  kanawha_ldc.tt.lib
   0bd2cdb7d922e7307aa6c3024236786af5a7b4a507a6797d7f570630d667eb9d  kanawha_ldc.v
