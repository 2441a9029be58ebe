Mutants, third attempt
======================

The sign-off command draws 30 mutants over all modules and needs 26 caught
(85%). Runs at 2f93bfa and at 056ec9a (after the output-buffer change) both
caught 25, with the same survivors, and 19 of 20 in control logic::

    signoff run signoff/kanawha_ldc.toml --only design,bench,mutants -j 2

This attempt looked for a stimulus at the ports for each survivor and, where
none exists, for a formal proof that the mutated module changes nothing that
the rest of the block reads. The design, the bench and the draw are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Outcome
   * - 7
     - The enable of the clock gate of lanes 8 to 11 has its reset term
       inverted
     - Survives. A group's first product reloads the lanes after the priming
       row has refilled them, so extra clocks outside a pass change no result.
       No proof, since the lanes and the drive update would have to be proved
       as one unit with the gated clock
   * - 17
     - The test enable of the same gate is tied to 1
     - Survives, for the same reason. In scan mode every gate is open in both
       designs
   * - 14
     - The weight table's memory enable is stuck at 1
     - Survives. Table reads happen only while the core is idle, and the word
       is taken one cycle before the next read lands. No proof
   * - 25
     - The drive update takes the group's word offset when ``group_finish``
       is low instead of high
     - Proved equivalent by ``make mutant-proof-25`` in 3 s, a property that
       the kept register equals the offset wherever it is read
   * - 28
     - The ingest's write loses its ``!target_read_enable`` term
     - Survives. Target reads and write-backs never meet, but the proof was
       undecided after 25 minutes in both forms

The command replaces a survivor only where its own proof succeeds, so the
figure stays at 25 of 30, one short of the bar. The proof scripts and their
bad cases (both refuted, at cycles 6 and 5) are described in
``doc/verification.rst``. The row in ``signoff/pending`` stays with this
figure and each survivor's cause.

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - Second attempt
     - Third attempt
   * - Caught over all modules
     - 25 of 30
     - 25 of 30
     - 25 of 30
   * - Survivors with a proof
     - none
     - none
     - 25 (not counted by the command)
