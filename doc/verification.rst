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
section on surviving mutants run with ``make assertions``, and the bridge
core's unit bench with ``make bridge-unit``.

Results
=======

The figures below are of stepping C0's RTL, which is B1's RTL with the clock
gates of the weight fetch, revision 0x20 and the noise-table port that
answers ring accesses in time under any element input, and of the bench that
checks it. The bench, coverage and mutant figures come from ``make mutants
THREADS=4`` (``signoff run signoff/jayapura_eq_c0.toml --only
lock,design,bench,coverage,mutants --out build/signoff_mutants -j 4``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Command
   * - RTL lint
     - no warning
     - ``make lint``
   * - Reference model checks
     - 28 of 28 pass
     - ``make model``
   * - Bench, 12 runs
     - all pass, 7.0 s of simulation in all
     - ``make bench``
   * - Line coverage
     - 100% (1000 of 1000)
     - ``make mutants``
   * - Branch coverage
     - 99.3% (287 of 289)
     - ``make mutants``
   * - Mutants, whole design
     - 29 of 30 caught
     - ``make mutants``
   * - Mutants, control logic
     - 17 of 20 caught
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
   * - Bridge core alone, 118 checks
     - all pass, and the mutant of the withdrawn flag fails 5
     - ``make bridge-unit``

The LANES check, the estimator assertions and the reset X simulation were run
again on C0's RTL (``make lanes``, ``make assertions THREADS=4``, ``bash
scripts/reset_xsim.sh --design design.json --out build/own_rtl/reset_xsim``)
and give the results above. ``make assertions-mutants THREADS=4`` on C0's
mended RTL makes each of the three mutations fire its own rule (the pilot hold
and clock gate rules in 12 of 12 runs, the weight read rule in 11 of 12), with
the bench as it now stands.

The revision cells are instances of the kit's TIEHIx1_ASAP7_75t_L and
TIELOx1_ASAP7_75t_L. The sign-off checks take their function from the kit.
Lint, the LANES check and the assertion simulation read the behavioural
models in ``tb/models``, and the reset X simulation reads the kit's own cell
models.

Surviving mutants
=================

Four mutants of the default draw survive. Three are the same on B0, B1 and
C0, and the fourth is in C0's bridge acknowledge (below). No mutant of B1's
default draw falls in the freeze logic, and none of C0's default draw
survives in the new clock gates. The port traces of
each survivor were compared cycle by cycle with and without the mutant in the
workload, ring_traffic, wset_rewrite, core_reset and ring_spacing runs, and
were the same, so no test at the ports can catch them. Each one breaks a rule that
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

The fourth survivor holds ``withdrawn`` off in the bridge acknowledge
(``finish & !withdrawn`` read as ``finish``). The flag keeps the core from
acknowledging a request with the result of an access that it captured under
an earlier request, which needs a ring reset to lower the request and a new
access to raise it again before the old access finishes. A ring access now
finishes within a few core cycles of its capture, and a ring reset holds the
request low for at least 40 core cycles, so no input at the ports reaches that
state. The bridge core's unit bench (``tb/checks/jeq_bridge_unit_tb.sv``,
``make bridge-unit``) drives ``jeq_bridge_core`` alone, with memory
responders that copy the noise-table and weight-port timing and can hold a
completion back. It lowers the request for 20 cycles during a held noise
write and during a held weight read, raises it for a second access, and
checks that only the second access is acknowledged, with its own result. It
also checks a core reset whose first cycle is a weight write's memory cycle
(acknowledged 0x01, carried out, no refusal) and one a cycle earlier (refused
0x03, not carried out). ``make bridge-unit`` runs it on the RTL (118 checks
pass) and on a copy with the mutation, where 5 checks fail. An earlier form
of the flag that core reset also set failed the memory-cycle case with 0x03
for a write that was carried out.

Noise-table port under first elements
=====================================

First elements in consecutive cycles break framing, but the ring's status
rules must still hold. ``+test=protocol_errors`` ends with four noise writes,
to channels 0, 1, 3 and 2, each under a burst of 120 first elements on
channel 2 that starts 5 core cycles before the write's request edge and ends
with a one-element minislot. Each write must be answered 0x01 and read back
with its new value. ``+test=ring_reset`` ends with six trials in which a
noise write is starved by such a burst, a ring reset of 4 ring cycles starts
30 core cycles after its request edge, and a register write of
``WSET_ENABLE`` follows. The burst ends 3 to 53 core cycles after that
write's request edge, and the write must be carried out if and only if its
status says 0x01.

On the RTL before the noise-table mend both checks failed at 6, 7 and 8
lanes, for example::

    MISMATCH at 38850.624 ns: noise write 0/110 under first elements on channel 2 from cycle 39342: status 0x03, expected 0x01
    MISMATCH at 37365.850 ns: WSET_ENABLE write of 1001 after a ring reset, first elements from cycle 37648 until 3 cycles after its request edge: answered 0x01, but WSET_ENABLE reads 0001, expected the new 1001

With the noise-table port alone mended, the ring-reset trials pass whatever
the bridge acknowledge does, because the starved write finishes long before
the ring reset ends. That part of the mend rests on the unit bench above.

Uncovered code
==============

.. list-table::
   :header-rows: 1

   * - Place
     - Reason
   * - Ring node, byte counter saturation
     - Needs a packet of 32 bytes or more; the longest packet has 28.
   * - Weight fetch, tap slot past the sixth
     - The slot counter never exceeds five.

Both places are defensive code that no legal stimulus reaches. The test-mode
arm of the reset synchronizer is reached by the core resets in test mode at
the end of ``+test=core_reset`` (section Clock gates of stepping C0). The
node's refusal of an access that meets a bridge still finishing an access
interrupted by a core reset is reached by a sweep in ``+test=core_reset``:
the second access's command byte is moved over ring cycles -4 to +10 around
the release of ``rst_n``, and the run requires at least one refusal as busy.

Event register
==============

The ``events`` run checks the revision (0x20 on C0) in ``ID`` and the
``EVENTS`` register, which came with ECO E1 (interface document, section Core
registers). It sets each bit with one event of its class, clears single bits
while the others stay set, writes the counters, ``WSET_ENABLE``, ``FREEZE``
(0x1E, which leaves bit 0 at 0) and bits 31:5 to show that they clear
nothing, and checks that 0x19 is refused with 0x04. The scoreboard keeps
``EVENTS`` beside the counters, so every run compares it in its status
register reads. The second part of the run checks the counter freeze, as the
section Counter freeze describes.

The cycle in which a register write acts cannot be seen at the ports, so the
clear in the same cycle as an event is found by a sweep. For each of bits 0 to
3 an event is placed at each core cycle from 8 cycles before the first core
edge after the ring edge that captures the clearing write's last data byte, and
every placement is run twice with the same timing: once clearing the class's
counter and once clearing its bit. That ring edge is kept between 0.1 and 0.7
of a core cycle after a core edge, so both runs see the same number of core
edges. A counter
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
bit, and read 0x20 from stepping C0 on (0x11 on B1). The scoreboard expects
the revision in every read of ``ID``, which the ``ring_traffic``, ``protocol_errors``,
``ring_spacing`` and ``events`` runs make. A copy of B1's RTL with the
revision set back to 0x10 fails these four runs and passes the other eight.
The mutant check can place no mutant in ``jeq_revision``, because the module
holds no operator, constant or register, only kit cells, which the check
keeps as instances with the kit's function. A copy of the RTL in which a
plusarg inverts any revision bit at its cell's output was therefore built
once on B0, with revision 0x10, and run with each of the eight bits inverted
in turn.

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

Two review draws, ``signoff run signoff/jayapura_eq_b0.toml --only mutants
--seed 2`` and the same with ``--seed 3``, leave survivors in release 1.0
logic that the bench does not catch. They are the survivors that the same
draws left on the ECO E1 sources and on B0, and none is in logic that ECO E1,
the revision cells or the counter freeze added. On B1 the figures are the
same as on B0 (``--out build/h1/mutants_seed2`` and
``build/h1/mutants_seed3``). The seed 3 draw places one mutant in the freeze
gate (``count_event[3]`` stuck at 1 where ``FREEZE`` gates it), which
``ring_spacing`` catches. These survivors were open weaknesses of the bench.
The same survivors on C0, and the checks that now catch four of them, are in
the section Clock gates of stepping C0.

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

Counter freeze
==============

The counter freeze of stepping B1 (interface document, section Counter
freeze) is checked in the second part of the ``events`` run. It is not a run
of its own, because the sign-off design check allows twelve runs at most and
refused a thirteenth (``fail bench/runs: 13 runs (at most 12)``).

The scoreboard holds ``FREEZE`` beside the counters. An event while bit 0 is
1 sets its ``EVENTS`` bit and updates ``LAST_REFUSED`` as usual, but no
counter. The cycle in which a ``FREEZE`` write acts cannot be seen at the
ports, so a counted event between the start and the end of the access that
changes bit 0 is a fault of the stimulus. While the counters are frozen the
scoreboard lets you read and clear them under traffic, since the result no
longer depends on when events come.

The checks run with weight sets 0 and 1 enabled and set 3 disabled. The
traffic repeats six slots at the legal spacing of 288 cycles: a 40-element
minislot on set 0, a stray element, a 40-element minislot on set 1, an
overrun, a minislot with 13 pilots and a one-element minislot on set 3. Every
event class then comes at least once in six slots.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Check
   * - Register
     - Before traffic, ``FREEZE`` reads 0 after reset, writes of 0xFFFFFFFE,
       0xFFFFFFFF and 0x2 are answered 0x01 and read back 0, 1 and 0, and a
       read and a write of 0x19 are refused with 0x04.
   * - Counting
     - Six slots are counted and ``EVENTS`` is cleared.
   * - Frozen under traffic
     - ``FREEZE`` is set 20 cycles after a first element. While eleven more
       slots arrive (156 elements), every counter reads its value from
       before the freeze. A weight write to the enabled set 0 is refused
       with 0x02, ``LAST_REFUSED`` reads it and ``REFUSED_WRITES`` does not
       change. ``MINISLOTS`` is cleared and reads 0 then and twice more over
       the next 1152 cycles. Afterwards ``EVENTS`` reads 0x1F.
   * - Freeze cleared under traffic
     - ``FREEZE`` is cleared 20 cycles after a first element, and every
       counter counts the events of the next five slots and a refused write.
   * - Clear meeting an event
     - For each of the counters 0x11 to 0x14, the clear trial of the
       ``events`` run finds the first event offset that the counter keeps
       unfrozen, which is the cycle of the clear. With ``FREEZE`` set, the
       trial is repeated at that offset and two on either side. The counter
       must read 0 each time, and ``EVENTS`` must show the event.
   * - Core reset
     - A core reset of the minimum length hits while frozen, with 22 outputs
       in flight. ``FREEZE``, every counter and ``WSET_ENABLE`` then read 0,
       and six more slots are counted.

At six lanes every counter keeps an event from offset 11 unfrozen, and reads
0 frozen at offsets 9 to 13. The run passes at LANES 6, 7 and 8.

Broken by hand
--------------

No mutant of the default draw falls in the freeze logic. Each rule was
therefore broken by hand in a copy of B1's RTL, which was built with the
bench and run with all 12 runs. Every copy failed, and every failing run
ended in ``BENCH FAIL`` at a mismatch.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Runs that fail
   * - A clear loads the raw event, as on B0
     - ``events`` (counter 0x11 reads 1 at offset 11)
   * - A counter counts the raw event
     - ``events``
   * - ``FREEZE`` resets to 1
     - every run but ``ring_spacing``
   * - A core reset leaves ``FREEZE`` as it was
     - ``events``
   * - ``FREEZE`` reads back 0
     - ``events``
   * - 0x18 not decoded (refused with 0x04)
     - ``events``
   * - ``FREEZE`` takes data bit 1
     - ``events``
   * - ``FREEZE`` written by every register write
     - every run but ``ring_spacing``
   * - ``EVENTS`` set by the gated event
     - ``events``
   * - ``LAST_REFUSED`` not updated while frozen
     - ``events``
   * - Revision 0x10
     - ``ring_traffic``, ``protocol_errors``, ``ring_spacing``, ``events``

The check on the stimulus was seen to fail once as well. With the write
moved from 20 to 260 cycles after a first element, the run reports ``bench
stimulus is ambiguous: event of counter 1 while FREEZE is being written`` and
ends in ``BENCH FAIL``.

Clock gates of stepping C0
==========================

Each lane's read word, tap word and four first-tap words sit behind clock
gates whose enables are their own load enables (``read_pending``,
``datapath_ready`` and ``first_load``), so an enable stuck open or closed
changes what the words hold. The mutant check ran on the gating RTL at the
default draw and at seeds 2 and 3, with the bench as it stood then
(``--out build/c0_draw1``, ``build/c0_draw2`` with ``--seed 2`` and
``build/c0_draw3`` with ``--seed 3``).

.. list-table::
   :header-rows: 1

   * - Draw
     - Whole design
     - Control logic
     - Mutants in the new gate logic
     - Survivors
   * - default
     - 29 of 30 caught
     - 18 of 20 caught
     - 4, all caught
     - the three of B1's default draw
   * - seed 2
     - 25 of 30 caught, under the bar of 26
     - 19 of 20 caught
     - 3 caught, 1 set aside (a gate's test enable stuck at 0)
     - the six of B1's seed 2 draw, all in older logic
   * - seed 3
     - 28 of 30 caught
     - 19 of 20 caught
     - 4 caught, 1 survives
     - lane 3's ``first_word[0]`` gate with its clock inverted (new), and
       ``equalizer_busy`` stuck at 0 and a ring node case match stuck at 1
       (older)

The seed 2 draw missed the bar with the same six survivors that it left on
B1, none of them in the gates. Checks added since catch four of the eight
survivors of the two draws, and the other four change nothing at the ports
(section Survivors of the review draws below).

The new survivor inverts the clock of one first-tap gate, so the set's first
taps load half a cycle early, from the same write data, which the bridge holds
through the write. The early value could show only if that set's first tap
were read in the same cycle, and the bridge refuses a weight write to a set
that is enabled or in use, so no traffic at the ports can see it. The mutant
check could not prove it harmless, because it cuts the gates out of its
proof. It stays listed as a survivor.

Two checks were added because faults in the gates, applied by hand to a copy
of the RTL one lane at a time, escaped the bench in some lanes:

- ``ring_traffic`` now reads weight words of every lane in turn, at random
  words, while 24 full minislots run on set 0, and fails as a stimulus fault
  if fewer than 12 reads fall within the traffic (21 do). A tap gate stuck
  open lets a ring word into the tap word between its loads, and a read gate
  with its clock inverted overwrites the read word half a cycle early. Before
  the change these were caught only in lanes 0, 2 and 4 and in lane 4.
- ``wset_rewrite`` writes a random word to lane 0's unused word 63 and then
  reads word 0 of every set in every lane before the first-word traffic. A
  first-tap word that also loads on a read then takes the bridge's word, and
  the first output is wrong. Before the change this was caught only in
  lanes 0 and 1.

With both checks every one of those faults fails the bench in every lane.
One hand fault still passes: the read gate's enable stuck open. Every user
of the read word takes it in the cycle right after it loads, so a reload in
the cycles between changes nothing at the ports. The other hand faults
(first-word enables stuck open, per set and all four, the lane match and the
address compare stuck, the tap gate's clock inverted, both enables stuck
closed) were already caught. These trials were run on a copy of the RTL
outside the repository, and are not repeated by any make target.

Survivors of the review draws
-----------------------------

Each survivor of the seed 2 and seed 3 draws was worked through against the
interface document. Four of them change what the ports show, and each is now
caught by a check at the end of one run.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Survivor
     - Run
     - Check
   * - Ring node command check, the case match of the core-register target
       stuck at 1 (seed 3)
     - ``+test=protocol_errors``
     - The mutant takes a command with the reserved target, index 0 and
       bits 4:3 at 0 as a noise access of channel 0, which answers 0x01 and
       writes the entry. The run now sends bad command bytes of every target
       (the reserved target with and without an index or bits 4:3, a core
       register with index 1, 4 or 7, noise channels 4 and 7, bits 4:3 on
       the weight and noise targets), requires 0x04 for each, and then reads
       back every register, noise entry and weight word that one of them
       could reach. The ring monitor checks a reserved-target packet's bytes
       as those of a register access.
   * - Ring node's view of the core reset stuck at 0 (seed 2)
     - ``+test=core_reset``
     - Four accesses (a register write, a noise write, a weight write and a
       register read) whose request edges fall well inside a core reset of
       about 900 ns must be refused with 0x03 by the node itself, so none is
       counted. With the mutant the first write's request waits through the
       reset and the core then refuses it as stale, so ``REFUSED_WRITES``,
       ``LAST_REFUSED`` and ``EVENTS`` read 1, 0x0001 and 0x10 after the
       reset instead of 0.
   * - Core reset synchronizer, ``test_mode`` stuck at 0 (seed 2)
     - ``+test=core_reset``
     - With ``test_mode`` at 1 the synchronizer is bypassed, so a core reset
       acts from the first edge that samples ``rst_n`` low and ends at the
       first edge that samples it high. The run resets twice in test mode,
       each time at the minimum length while a minislot gives outputs, and
       requires ``out_valid`` at 0 from the second edge of the reset. A
       one-element minislot at the first edge after the release must be
       taken, and one at the last edge of the reset ignored. With the mutant
       the first is ignored too, so its word never comes and ``MINISLOTS``
       reads 0.
   * - Equalizer symbol adder tree, bit 14 of a partial-product row stuck
       at 1 (seed 2)
     - ``+test=arith_extremes``
     - The stuck bit adds 2\ :sup:`15` to the product of the imaginary
       numerator and the reciprocal when the three partial-product bits that
       it meets are 0, 0 and 1. One step of ``out_q`` is 2\ :sup:`35` of that
       product, so the change shows only when the product lies less than
       2\ :sup:`15` below a rounding half-way point, which a random word
       does with a chance of 2\ :sup:`-20` before the bit condition. The
       run now ends with a minislot on set 1 whose twelve data elements,
       taps and noise entry give such products with those bits, and every
       word is checked against the scoreboard.

The checks were added to existing runs, so the bench keeps its 12 runs. Each
mutation was applied by hand to a copy of the RTL outside the repository and
built with the bench at six lanes. Each copy fails its run and ends in
``BENCH FAIL``, and the RTL itself passes every run at LANES 6, 7 and 8
(``make lanes``).

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Mutation by hand
     - Run
     - First mismatch
   * - Reserved target taken as a core register's command
     - ``+test=protocol_errors``
     - ``read with the reserved target: status 0x01, expected 0x04``, then
       the write's status and noise entry 0/100 (3 mismatches)
   * - ``core_in_reset`` tied to 0 in the ring node
     - ``+test=core_reset``
     - ``register 0x15: expected 0x0, got 0x1``, then ``LAST_REFUSED`` and
       ``EVENTS`` (3 mismatches)
   * - ``test_mode`` tied to 0 at the core reset synchronizer
     - ``+test=core_reset``
     - ``1 expected outputs missing after 4000 cycles``, then ``MINISLOTS``
       and ``DISABLED_SET`` read 0 (22 mismatches)
   * - Bit 14 of row 1 forced to 1 where it meets row 2 in the first
       carry-save adder of the imaginary symbol tree
     - ``+test=arith_extremes``
     - ``minislot 18 position 0: expected i=dd33 q=fde5 scale=0fb tag=01,
       got i=dd33 q=fde6 scale=0fb tag=01``, and ``out_q`` one step high in
       all 12 words

The other four survivors change nothing at the ports. Each was also applied
by hand, and the ports' traces (every output word with its cycle and every
ring output byte) were compared with those of the RTL in all 12 runs. They
were the same in every run, so the bench has no check for them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Survivor
     - Why it is invisible at the ports
   * - ``equalizer_busy`` stuck at 0 in the equalizer clock-gate enable
       (seeds 2 and 3)
     - After a tap cycle T, ``equalizer_busy`` is high in cycles T+5 to T+14
       while the estimate passes the equalizer, and ``datapath_busy`` is high
       in cycles T+1 to T+15. Estimates come only from tap cycles, and a core
       reset clears both, so the gate's enable is the same in every cycle.
   * - Scheduler, reset value of ``product_pending`` inverted (seed 2)
     - The flag only opens the lane clock gates, which a core reset holds
       open anyway, so the mutant adds one lane clock edge, the first after
       the internal reset ends. No minislot is ready then, so the pilot
       registers keep their value, and the operand and product registers are
       loaded again in a minislot's tap cycles before the lane sum takes
       them. It is the default draw's lane gate enable stuck at 1, for one
       cycle.
   * - Ring node, ``accepted`` stuck at 1 in the data-byte strobe (seed 2)
     - The request edge still needs ``accepted``, so only the write-data
       register changes. It also loads the data bytes of packets that the
       node refused, and those of packets for other nodes after a served
       write. An accepted write loads its whole payload itself before its
       request edge, and the core copies the register within three core
       cycles of that edge, while the first data byte of a later packet
       comes at least five ring cycles after it. Only a core reset holds the
       capture back longer, and the core then refuses the access as stale
       without using its data.
   * - Lane 3's ``first_word[0]`` gate with its clock inverted (seed 3)
     - The set's first taps load half a cycle early from the same write
       data, and a set whose first taps are read is enabled or in use, so a
       write to it is refused (above).

These four stay survivors of the sign-off mutant check. With the new checks
the draws give the figures below (``--out build/bench_survivors/draw1``,
``draw2`` with ``--seed 2`` and ``draw3`` with ``--seed 3``).

.. list-table::
   :header-rows: 1

   * - Draw
     - Whole design
     - Control logic
     - Survivors
   * - default
     - 29 of 30 caught
     - 17 of 20 caught
     - the four of the section Surviving mutants, as before
   * - seed 2
     - 28 of 30 caught, over the bar of 26
     - 19 of 20 caught
     - ``equalizer_busy``, ``accepted`` and ``product_pending``
   * - seed 3
     - 28 of 30 caught
     - 20 of 20 caught
     - ``equalizer_busy`` and lane 3's ``first_word[0]`` gate
