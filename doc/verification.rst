============
Verification
============

The self-checking testbench drives Jayapura-EQ at its ports only and checks
every output word, every ring status byte and every read-data slot against a
scoreboard written from the specification. Its twelve runs are listed in the
design review table by their plusargs. The ``vectors`` run also checks the
outputs against words computed by the bit-exact reference model
(``model/jayapura_eq_model.py``), so the model and the scoreboard are held to
each other.

You run the bench, coverage and mutants with ``make mutants``, and the bench
at LANES 6, 7 and 8 with ``make lanes``. The estimator assertions of the
section on surviving mutants run with ``make assertions``.

Results
=======

The figures below are of stepping B0's RTL and bench as of commit f8360c1,
which is the RTL of release 1.1 with ID bits 15:8 taken from the revision
cells.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Command
   * - RTL lint
     - no warning
     - ``make lint``
   * - Reference model checks
     - 24 of 24 pass
     - ``make model``
   * - Bench, 12 runs
     - all pass, about 3.7 s of simulation in all
     - ``make mutants``
   * - Line coverage
     - 100% (976 of 976)
     - ``make mutants``
   * - Branch coverage
     - 98.9% (277 of 280)
     - ``make mutants``
   * - Mutants, whole design
     - 29 of 30 caught
     - ``make mutants``
   * - Mutants, control logic
     - 18 of 20 caught
     - ``make mutants``
   * - LANES 6, 7 and 8
     - all 12 runs pass at each value
     - ``make lanes``
   * - Estimator assertions, 12 runs from three starts
     - no assertion fires, all 36 runs pass
     - ``make assertions``
   * - Estimator assertions against the three mutations
     - each mutation fires its own assertion
     - ``make assertions-mutants``
   * - Reset X simulation on the RTL
     - no unknown output after either reset, alone or together
     - ``bash scripts/reset_xsim.sh``

The revision cells are instances of the kit's TIEHIx1_ASAP7_75t_L and
TIELOx1_ASAP7_75t_L. The sign-off checks take their function from the kit.
Lint, the LANES check and the assertion simulation read the behavioural
models in ``tb/models``, and the reset X simulation reads the kit's own cell
models.

Surviving mutants
=================

Three mutants of the default draw survive. The port traces of each were
compared cycle by cycle with and without the mutant in the workload,
ring_traffic, wset_rewrite, core_reset and ring_spacing runs, and were the
same, so no test at the ports can catch them. Each one breaks a rule that
holds only inside the estimator.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Mutant
     - Why it is invisible at the ports
     - Rule it breaks
   * - Sign bit of lane 0's second pilot register inverted at its output
     - The inverted output also feeds the register's hold path, so the stored
       bit flips at every lane clock. Lane 0 reads that register only in odd
       tap cycles, when the bit is back at its true value. At LANES 8 the
       lane reads it in every third cycle, and the same fault gives wrong
       outputs in 10 of the 12 runs.
     - A lane pilot register changes only on the edge that copies a
       minislot's pilots to the lanes, and then holds pilot (j + n · LANES)
       mod 12 in register n of lane j.
   * - Lane clock-gate enable stuck at 1
     - The lanes are clocked in every cycle. The pilot registers still load
       only at the start of a minislot, and the operand and product registers
       are reloaded before they are used, so only clock activity changes.
     - Every lane's clock-gate enable is low while the core is out of reset,
       no complete minislot waits and no estimate is in flight.
   * - Weight prefetch condition stuck at 1
     - An extra read of the word after a minislot's last one lands in
       registers that are overwritten before their next use. The set being
       read is in use, so no ring write can meet it. A ring weight access
       waiting for a free cycle is delayed by one core cycle, which the fixed
       status slot hides.
     - A minislot of M = ⌈12L / LANES⌉ estimation cycles reads words 0 to
       ⌈M / 6⌉ − 1 of its set from every lane's weight memory, once each and
       in order. It reads none when M is 2 or less or its set is disabled.

The three mutants still survive the sign-off mutant check. The test written
for them is a checker (``tb/checks/jeq_estimator_assertions.sv``) that is
bound into ``jeq_estimator`` and asserts each rule of the table. You run it
with ``make assertions``, which builds the bench with the checker and runs
its 12 runs from a start of zeros and from two random starts. The target
fails if an assertion fires or a run fails. It takes about a minute and a
half, most of it the Verilator build.

``make assertions-mutants`` applies each of the three mutations to a copy of
the RTL under ``build/assertions`` and passes only if every mutation makes
its own assertion fire. The pilot and clock-gate assertions fire in all 12
runs, and the weight-read assertion in the 11 runs that estimate a minislot.
It takes about four minutes.

The checker cannot be part of the bench, so it is kept out of the bench's
file list. The sign-off design check fails a bench that binds into the
design or names a signal through ``dut``, and the mutant check simulates each
mutant in a flattened copy of the design in which only the memory, clock-gate
and tie-cell instances keep their names. With the checker added to the bench
list, the design check failed and the three mutants still survived. They are
within the allowance of the mutant check, which needs 26 of the 30 mutants
over the whole design and 14 of the 20 in control logic.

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

Event register
==============

The ``events`` run checks revision 0x10 of stepping B0 in ``ID`` and the
``EVENTS`` register, which came with ECO E1 (interface document, section Core
registers). It sets each bit with one event of its class, clears single bits
while the others stay set, writes the counters, ``WSET_ENABLE`` and bits 31:5
to show that they clear nothing, and checks that 0x18 is still refused with
0x04. The scoreboard keeps ``EVENTS`` beside the counters, so every run
compares it in its status register reads.

The cycle in which a register write acts cannot be seen at the ports, so the
clear in the same cycle as an event is found by a sweep. For each of bits 0 to
3 an event is placed at each core cycle from 8 cycles before the first core
edge after the clearing write's request edge, and every placement is run
twice with the same timing: once clearing the class's counter and once
clearing its bit. The request edge is kept between 0.1 and 0.7 of a core cycle
after a core edge, so both runs see the same number of core edges. A counter
may keep or lose an event of its clearing cycle, but a counter that keeps the
event was cleared no later than the event, so the bit must keep it too. The
run fails if the bit loses an event that the counter kept, if the bit or the
counter loses an event at a later placement than one it kept, or if the bit
keeps events from more than one placement before the counter. At six lanes
the bit and the counter both keep the event from offset 11 for all four
classes, so the event in the cycle of the clear is reached and kept.

Bit 4 cannot meet its clear in one cycle. The run sends a refused weight
write and a clear of bit 4 one idle ring cycle apart, in both orders, and
expects the bit clear after the first order and set after the second. It then
saturates ``FRAMING_ERRORS`` with 65536 stray elements, clears bit 0 and
checks that one more stray element sets it again.

Two core resets hit mid-traffic. A reset of the minimum length cuts a full
minislot while the one before it still gives outputs, and ``EVENTS`` and
every counter then read 0. A long reset then holds a noise write whose request
rose half a core cycle after ``rst_n`` fell. That write is refused as stale
once the reset ends, and the first reads after the reset show it in
``REFUSED_WRITES``, ``LAST_REFUSED`` and bit 4 of ``EVENTS`` (0x10). The
``core_reset`` run expects the same after each write of its release sweep,
and every reset check that takes ``REFUSED_WRITES`` from the design also
requires bit 4 to agree with it.

Broken by hand
--------------

No mutant of the default draw or of the two review draws below falls in the
sticky bits of ``EVENTS`` or their clear. Each rule of the register was
therefore broken by hand in a copy of the ECO E1 sources, whose ``EVENTS``
logic stepping B0 keeps unchanged, and each copy failed the bench: a clear
that wins over an event of its cycle, no event while a counter is saturated,
no core reset of ``EVENTS``, a clear by any register write, a clear on a read
of 0x17, bit 4 never cleared, the read data shifted by one bit and a stale
write that is not counted.

Revision cells
--------------

``ID`` bits 15:8 come from eight tie cells in ``jeq_revision``, one for each
bit, and read 0x10. The scoreboard expects 0x10 in every read of ``ID``, which
the ``ring_traffic``, ``protocol_errors``, ``ring_spacing`` and ``events``
runs make. The mutant check can place no mutant in ``jeq_revision``,
because the module holds no operator, constant or register, only kit cells,
which the check keeps as instances with the kit's function. A copy of the RTL
in which a plusarg inverts any revision bit at its cell's output was
therefore built once and run with each of the eight bits inverted in turn.

.. list-table::
   :header-rows: 1

   * - Bit inverted
     - Runs that fail
     - Runs that pass
   * - none
     - none
     - all 12
   * - each of bits 0 to 7
     - ``ring_traffic``, ``protocol_errors``, ``ring_spacing``, ``events``
     - the other 8

Each failing run reports a mismatch at its first ``ID`` read and ends in
``BENCH FAIL``. With bit 0 inverted the ``events`` run reports ``MISMATCH at
15226.159 ns: register 0x00: expected 0x4a451006, got 0x4a451106``.

Review draws
------------

Two review draws on stepping B0, ``signoff run signoff/jayapura_eq_b0.toml
--only mutants --seed 2`` and the same with ``--seed 3``, leave survivors in
release 1.0 logic that the bench does not catch. They are the survivors that
the same draws left on the ECO E1 sources, and none is in logic that ECO E1
or the revision cells added. These are open weaknesses of the bench.

.. list-table::
   :header-rows: 1

   * - Draw
     - Whole design
     - Control logic
   * - seed 2
     - 25 of 30 caught, under the bar of 26
     - 19 of 20 caught
   * - seed 3
     - 28 of 30 caught
     - 19 of 20 caught

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Draw
     - Survivor
   * - seed 2
     - Equalizer symbol adder tree, bit 14 of a partial-product row stuck at 1
   * - seed 2
     - Core reset synchronizer, ``test_mode`` stuck at 0 (the bypass arm that
       coverage also misses)
   * - seed 2
     - Ring node's view of the core reset stuck at 0
   * - seeds 2 and 3
     - ``equalizer_busy`` stuck at 0 in the equalizer clock-gate enable
   * - seed 2
     - Ring node, ``accepted`` stuck at 1 in the data-byte strobe
   * - seed 2
     - Scheduler, reset value of ``product_pending`` inverted
   * - seed 3
     - Lane 1 clock gate, test enable inverted
   * - seed 3
     - Ring node command check, the case match of the core-register target
       stuck at 1
