============
Verification
============

The self-checking testbench drives Jayapura-EQ at its ports only and checks
every output word, every ring status byte and every read-data slot against a
scoreboard written from the specification. Its eleven runs are listed in the
design review table by their plusargs. The ``vectors`` run also checks the
outputs against words computed by the bit-exact reference model
(``model/jayapura_eq_model.py``), so the model and the scoreboard are held to
each other.

You run the bench, coverage and mutants with ``make mutants``, and the bench
at LANES 6, 7 and 8 with ``make lanes``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Bench, 11 runs
     - all pass, about 2.3 s of simulation in all
     - ``make mutants``
   * - Line coverage
     - 100% (964 of 964)
     - ``make mutants``
   * - Branch coverage
     - 98.9% (270 of 273)
     - ``make mutants``
   * - Mutants, whole design
     - 29 of 30 caught
     - ``make mutants``
   * - Mutants, control logic
     - 18 of 20 caught
     - ``make mutants``
   * - LANES 6, 7 and 8
     - every run passes at each value
     - ``make lanes``

Surviving mutants
=================

Three mutants of the default draw survive. The port traces of each were
compared cycle by cycle with and without the mutant in the workload,
ring_traffic, wset_rewrite, core_reset and ring_spacing runs, and were the
same, so no test at the ports can catch them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it is invisible at the ports
   * - Sign bit of lane 0's second pilot register inverted at its output
     - The inverted output also feeds the register's hold path, so the stored
       bit flips at every lane clock. Lane 0 reads that register only in odd
       tap cycles, when the bit is back at its true value.
   * - Lane clock-gate enable stuck at 1
     - The lanes are clocked in every cycle. The pilot registers still load
       only at the start of a minislot, and the operand and product registers
       are reloaded before they are used, so only clock activity changes.
   * - Weight prefetch condition stuck at 1
     - An extra read of the word after a minislot's last one lands in
       registers that are overwritten before their next use. The set being
       read is in use, so no ring write can meet it. A ring weight access
       waiting for a free cycle is delayed by one core cycle, which the fixed
       status slot hides.

Uncovered code
==============

.. list-table::
   :header-rows: 1

   * - Place
     - Reason
   * - Reset synchronizer, test-mode bypass arm
     - ``test_mode`` is held at 0 in every bench run. Scan mode is tested by
       the scan shift simulation instead.
   * - Ring node, byte counter saturation
     - Needs a packet of 32 bytes or more; the longest packet has 28.
   * - Weight fetch, tap slot past the sixth
     - The slot counter never exceeds five.

The last two places are defensive code that no legal stimulus reaches. The
node's refusal of an access that meets a bridge still finishing an access
interrupted by a core reset is reached by a sweep in ``+test=core_reset``:
the second access's command byte is moved over ring cycles -4 to +10 around
the release of ``rst_n``, and the run requires at least one refusal as busy.
