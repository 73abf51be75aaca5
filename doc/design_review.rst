=========================
Jayapura-EQ design review
=========================

The architecture was reviewed before any design work by reviewers who had no
part in it and worked only from the requirements and the plan. They worked
concrete cases through it and reported only faults they could show, each with
its failing case (R1 to R14). A second review of the bridge across a core
reset added C1 and C2, and the plan of ECO E1 (the revision in ``ID`` and
the ``EVENTS`` register, made on the released layout) added E1 to E5. A review
of the stepping B0 plan added S1 to S9, a review of the stepping B1 plan
added B1-1 to B1-7, and a review of the stepping C0 plan added C0-1 to C0-5.
The
table gives each fault, the fix now in the specification and the run that
covers it. Bench runs are named by their plusargs, and the ECO's runs are
those of its own patched bench and sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Full minislots at the 288-cycle spacing at six lanes. A minislot
       started only after the previous one had issued its last tap, so each
       took 289 cycles, latency grew by one cycle per minislot past 310 at
       the eighth, and throughput fell to 498 per 1000 cycles.
     - high
     - Lanes register their operands at the end of the tap cycle, and the
       next minislot's pilots are copied on that same edge, so its first tap
       follows with no idle cycle. Latency is 305.
     - ``+test=workload`` (latency goal, no drift, estimator never idle
       while a minislot waits), ``+test=short_mixed``
   * - R2
     - A core register write lands on the ring just after ``rst_n`` falls,
       before the ring sees the core in reset. The core carried it out in its
       first cycles after reset, so an access accepted during the reset ran
       after it.
     - high
     - A request that is high and unacknowledged when the core's reset ends
       is answered with a refused acknowledge (0x03) and not carried out. The
       core's reset state is a listed crossing into the ring domain.
     - ``+test=core_reset`` (a write in each ring cycle around the reset, a
       read in the first cycle after it)
   * - R3
     - A weight write packet starts one ring cycle after ``ring_rst_n`` is
       released, while the node is still in reset behind its synchronizer.
       Its first bytes were lost, and the node took a data byte for a header,
       which could write a noise entry that software never wrote.
     - high
     - Packets are separated by an idle ring cycle, and after a ring reset
       the node ignores bytes until it samples ``ring_in_valid`` low.
     - ``+test=ring_reset`` (release in each byte position of a packet)
   * - R4
     - From a random start the lane-sum gate's enable is reset to 0 while
       valid bits behind it are 1. The gated clock gives no edge during reset
       and they later drive ``out_valid``.
     - high
     - The clock-gate wrapper ORs the synchronized reset into the enable, and
       the minimum reset length covers the gate's latch and one clearing
       edge.
     - ``scripts/reset_xsim.sh`` (no control output unknown after reset),
       sign-off gate simulation from random starts
   * - R5
     - Two staging banks side by side with pins east put one bank's 75 pins
       against the other's body, and at eight lanes the first sketch needed
       about 300 µm of width against 278 to 288 µm.
     - high
     - Every memory is in a facing pair with a 14 µm pin channel, and the
       floorplan is drawn for the lane count chosen at the first synthesis
       with every channel in the width budget before the outline is fixed.
     - ``scripts/check_floorplan.py``, global route run with no overflow at
       the chosen lane count
   * - R6
     - Lane 0 reads word 5 in one cycle and a ring write to word 40 takes the
       next. A tap register that loads every cycle took the write cycle's
       read data and used wrong taps for five positions.
     - medium
     - Memory read data go into a register through only a load-enable
       select, captured only in the cycle after a read.
     - ``+test=ring_traffic``, ``+test=wset_rewrite``, bit exact against the
       model
   * - R7
     - Two short register writes back to back. The bridge is busy for
       several ring cycles per access, so the second could not be served and
       a read's data slot right after its address could not be filled.
     - medium
     - The packet format is derived from the handshake. Eight gap bytes put
       every response 4 ring cycles ahead of its slot, one idle cycle between
       packets is enough, and an access that finds the bridge busy is refused
       with 0x03.
     - ``+test=ring_spacing`` (least spacing, reads at the least offset,
       random phase between the clocks)
   * - R8
     - At seven lanes one cycle holds taps of two estimates, so a pair sum
       added them together and four estimates in seven were wrong.
     - medium
     - Every adder of the lane sum carries two partial sums split at the
       estimate boundary. Seven lanes hold all 12 pilots per lane and are
       costed so.
     - ``scripts/check_lanes.sh`` (``+test=vectors`` at ``LANES`` 6, 7 and 8)
   * - R9
     - A first minislot that ends with a pilot has its last output two cycles
       early, and the throughput figure reads 499.8 although nothing slipped.
     - medium
     - Workload minislots end with a data element, the figure is printed to
       three decimals, and latency drift is asserted separately.
     - ``+test=workload`` with the throughput goal of 500
   * - R10
     - Rewriting a set over the ring takes about 150 minislots. Minislots
       that name it mixed old and new words by synchronizer timing, which no
       model can predict.
     - medium
     - Each set has an enable sampled at the first element. A disabled set
       gives zero taps and is counted, and a write to an enabled or in-use
       set is refused with 0x02.
     - ``+test=wset_rewrite`` (disable, rewrite, enable under traffic, and a
       refused write to an enabled set)
   * - R11
     - Memory inputs need 50 ps of hold plus 8 ps of uncertainty. A 40 ps
       early memory clock at the slow corner is about 23 ps at the fast one,
       and 1,164 inputs miss hold by up to 30 ps.
     - medium
     - Memory clock pins hang one tree level above their registers' leaves,
       and up to five hold buffers per memory input are budgeted in the
       channels, about 5% of cell area.
     - Sign-off timing with hold at the fast corner on the routed design,
       hold-buffer area of the clock tree and route runs
   * - R12
     - The denominator adder, the 32-bit leading-zero count and the shift
       take about 22 logic levels, 946 ps against about 825 ps available.
     - medium
     - The step takes two cycles from the reserve, and latency is 305 at six
       lanes.
     - Global placement run, timing at the slow corner
   * - R13
     - A 20 µm channel holding two whole lanes, their hold buffers and 534
       memory pins fills 60 to 90% of its area.
     - medium
     - A channel holds only the memory input, read-data and tap registers
       and the tap selects. Multipliers, lane pilot registers and the lane
       sum sit in the band below.
     - Global placement and global route runs (density and congestion maps)
   * - R14
     - The cell limit of 100,000 lets synthesis reach twice the planned size
       of about 50,000.
     - medium
     - No change. The limit is a ceiling at twice the plan because synthesis
       settings alone move the count by half, and the size is reached by
       setting ``LANES`` at the first synthesis.
     - Synthesis run, cell count recorded in the run table
   * - C1
     - A core reset arrives while the core's acknowledge is high. The reset
       cleared the response registers before the ring side captured them, so
       the ring node took a cleared response as a good one.
     - high
     - The core side's acknowledge and response registers are not cleared by
       a core reset while its synchronized request is high.
     - ``+test=core_reset`` (reset in each ring cycle of the acknowledge),
       ``+test=both_resets``
   * - C2
     - After a core reset a packet at the legal spacing raised a new request
       while the bridge was still finishing the interrupted access, and took
       its stale acknowledge.
     - high
     - The node refuses every core access (0x03) until its request and the
       synchronized acknowledge are both low.
     - ``+test=core_reset`` (a second write swept over ring cycles -4 to +10
       around the release of a core reset that interrupted a first one),
       ``+test=ring_spacing``
   * - E1
     - Routing only the nets that the ECO touched stopped in detailed
       routing on DRT-1231, at a pin that the ECO never touched (earlier
       post-route ECO attempts 3 and 4). The reroute count therefore also
       holds neighbours.
     - high
     - The ECO stage routes again every net of a cell within 3 µm of a new
       cell (not their clock, scan-enable or high-fanout nets, which reach
       far from the change), and the bounds on cells added, cells moved and
       nets rerouted in the ECO's sign-off configuration come from a trial
       run. The cause was not found: the route of round one's changed nets
       stopped on the scan enable of ``estimator.lane[0].mac.booth[27]`` in
       every attempt, even in round two, which changes no scan-enable net.
       Round one therefore routes every net but the clock nets again, and
       round two retries with the nets of each named pin's cell, which
       routed its changed nets on the second attempt.
     - ECO run (runs/eco1, both routing logs), ``frozen`` and ``goals`` of
       the ECO sign-off
   * - E2
     - Without a locked limits file of its own name, nothing binds the ECO's
       sign-off configuration to the block's limits.
     - medium
     - The lock holds the ECO's limits file with the block's limits, and the
       ECO configuration includes it.
     - ``lock`` of the ECO sign-off
   * - E3
     - Five new sinks on one leaf add about 2 to 3 ps at every sink of that
       leaf, enough to pass the 350 ps insertion limit and to eat shift
       hold, and a repair in one mode leaves the other.
     - high
     - Each new flip-flop goes on its own leaf of the ungated register tree,
       one whose sinks arrive at least 10 ps before the latest register and
       have at least 10 ps of hold slack with the scan enable free; among
       those within 20 µm, the latest is taken, so that the new flip-flops
       are not clocked far earlier than the registers that they capture
       from. Hold is repaired with the scan enable free and again with it
       held at 1, on placement estimates and again on the routed layout's
       extraction. The new routes beside the kept clock wires still took the
       latest register from 347.6 to 350.0 ps, under no new sink; the clock
       step swaps clock buffers one level above the latest register's leaf
       to SLVT cells of the same size until it arrives by 347.6 ps (two
       buffers, 346.4 ps on the second layout).
     - ECO run (leaf choice and clock step in its logs), clock report and
       sign-off timing of both modes on the ECO layout
   * - E4
     - Bit 4 of ``EVENTS`` cannot meet its clear in one cycle, because a
       refused write and a register write are both accesses of the bridge.
     - low
     - Stated in the interface, and tested with the refusal and the clear
       one ring cycle apart, in both orders.
     - ``+test=events`` (bit 4)
   * - E5
     - A stale write refused after a core reset sets bit 4 right after the
       reset, so ``EVENTS`` is not 0 then.
     - low
     - Stated in the interface, and the reset test expects 0x10 in
       ``EVENTS`` after such a write.
     - ``+test=events`` (stale write), ``+test=core_reset``
   * - S1
     - B0 keeps pins and outline against A0, but a B0 checkout holds B0's RTL
       and cannot build A0's routed database, so the ``[frozen]`` start is
       missing in a clean ``make signoff``.
     - high
     - ``make a0-start`` builds A0 from the release 1.0 commit in a worktree
       of its own, and the start is A0's globally placed database. The
       floorplan database proved too early: the flow places the pins again
       after the first global placement, within the floorplan's pin
       constraints, so against it 148 of B0's 150 pins moved (trial sign-off
       run), while against A0's placed and routed databases none did.
     - ``frozen`` in the clean ``make signoff`` of B0 (runs/b0)
   * - S2
     - OpenROAD's router moves neighbours and clock trunks whatever their
       wire type, so a null change that asks for no other net changed either
       fails or is loosened until it proves nothing.
     - high
     - The metal-only route step holds every other net as a special net in a
       scratch session from the DEF, routes the changed nets and splices
       their wiring back. The null change compares every other net's wires,
       and insertion and hold are measured again.
     - null change and spare trial on scratch copies of B0 (runs/b0). Not
       passed: both kept every other net's wires, but the router ignores its
       corner and end-of-line rules against special wires, and the rule check
       after the splice stopped both; the fix is open.
   * - S3
     - The first spare set used cells of the flow's don't-use list (xp5
       gates), weaker than the x1 gates that already cost ECO E1 62.9 ps, and
       no spare pin is routed before B1.
     - high
     - Spares are allowed x1 and x2 LVT cells guided by ECO E1's patch
       (plan, section Stepping B0). A trial connects the inputs and outputs
       of every spare type in several groups, one in the densest area, and
       routes them.
     - spare trial, its route and DRC (runs/b0). Not passed: a held wire
       covers a spare output in group 068, and the trial's markers are those
       of S2; both are open.
   * - S4
     - The scan stitching's sweep of unloaded tie cells deletes an opposite
       revision cell, and the floorplan's tie fan-out repair replaces tie
       cells by new ones at their loads. Equivalence, LVS and ``frozen`` all
       pass without them.
     - high
     - The eight revision cells and nets are dont_touch before the tie
       repair, the sweep skips dont_touch cells, and the opposite cells are
       created after the sweep and fixed beside their bits after detailed
       placement.
     - ``make revision-check``, which also runs on a copy of the layout
       without one opposite cell and must fail there
   * - S5
     - A placed database cannot show that equivalence, LVS or the clock
       report accept the spares, and a dont_touch spare flip-flop stops the
       tree builder (ODB-0370).
     - high
     - Spare flip-flops are not dont_touch. Scan shift simulation runs on the
       stitched placed netlist, the clock report on a trial's clock-tree
       database, equivalence and LVS on the first routed B0.
     - the trial build's records of those runs (runs/b0)
   * - S6
     - The plan put A1's shift-hold loss on its routes, but it came with the
       clock step, a threshold swap that a metal-only change cannot use.
     - low
     - The plan's headroom paragraph says so.
     - plan, section Stepping B0
   * - S7
     - SDFHx1 has no Q, so a change that uses a spare flip-flop takes QN,
       which already drives the next link's SI.
     - low
     - The plan's spare paragraph states the inversion and the new loads on
       that net's shift hold.
     - plan, section Stepping B0
   * - S8
     - A1 added 139 cells and routed 37,681 nets again, so the low nibble of
       the revision cannot mean metal-only on stepping A.
     - low
     - The low nibble counts changes on one base, which are metal-only from
       B0 on (interface, revision table).
     - ``+test=events`` (``ID`` reads 0x10), interface revision table
   * - S9
     - Each metal change's configuration differs in its ``[frozen]`` table,
       and the lock check makes every configuration include locked limits of
       its own name.
     - low
     - The limits of each metal change are locked when that change is filed.
     - ``lock`` (B0's configuration includes its own locked limits)
   * - B1-1
     - A patch rebuilt cone by cone gives each of the 96 counter D pins a new
       select, about four a group, so it needs about 24 spare groups reaching
       40 µm from the counters.
     - high
     - The patch is written at the cause: each counter's event is gated once
       where it enters that counter (17 entry pins), and ``EVENTS`` keeps the
       raw event. 29 spare gates in 6 groups.
     - ``equiv`` of B1's layout with B1's synthesis, the binding list
       (``flow/b1_binding.csv``), runs/b1 (patch)
   * - B1-2
     - New reset loads on the reset tree's root slow B0's worst setup path,
       which starts at the core reset synchronizer.
     - high
     - The freeze flip-flop's synchronous reset comes from the leaf of the
       reset buffer tree nearest the counters, through an AO21. The new
       paths are timed at the slow corner before the route.
     - ``make b1-timing``, ``slack`` of B1 (functional mode, slow corner)
   * - B1-3
     - With the RTL at 0x11, the revision check refuses bit 8 and the spare
       check refuses every used spare, and the patch finder would copy a new
       tie cell, which ``base_layers`` refuses.
     - high
     - Bit 8 moves by the edit list to the tie-high cell beside it, and both
       checks read the binding list. Each is run on a wrong binding too,
       where it must fail.
     - ``make revision-check``, ``make spare-check`` (with their failing
       runs), ``frozen`` (``base_layers``)
   * - B1-4
     - Every earlier route of a subset of nets on A0's layout stopped on
       DRT-1231 at pins far from the change, and the ways past it rerouted
       3,334 or 37,681 nets.
     - high
     - On DRT-1231 the route destroys the wires of the net at that pin and
       runs again, within the ``nets_rerouted`` goal, and records the pins.
       A pin found by an earlier run is listed in
       ``flow/b1_access_nets.txt`` and its net is rerouted from the start.
     - runs/b1 (route), ``goals`` (``nets_rerouted``)
   * - B1-5
     - Clock nets held as special wiring bring back the corner-spacing and
       end-of-line escape of B0's held-wire step.
     - high
     - No net is held as special wiring. Clock nets are ordinary wires that
       the router may move, and the clock report and both modes' hold are
       read again after the route.
     - ``drc`` of B1, ``make clock-report``, ``slack``
   * - B1-6
     - The clock-move budget was counted to the 350 ps limit, not to B0's own
       targets (340 ps, and 3.9 ps above the +5 ps hold target in shift mode
       at the fast corner).
     - low
     - The plan budgets against 340 ps and 3.9 ps, and both modes are timed
       again after the route.
     - ``make clock-report``, ``slack`` of B1 (both modes, every corner)
   * - B1-7
     - A freeze bit in ``WSET_ENABLE`` shares the set enables' write, so a
       freeze would disable every weight set, and a B0 driver writing all
       ones would stop every counter.
     - low
     - The freeze is a register of its own at 0x18, which every earlier
       revision refused.
     - ``+test=events``, its freeze part (under traffic with the weight sets
       enabled)
   * - C0-1
     - B1's worst setup path (+23.3 ps) runs from the core reset
       synchronizer into the equalizer gate's enable, because the gate
       wrapper adds the reset to every enable and a gate's clock pin arrives
       about 100 to 160 ps before the registers'. New gates would put more
       copies on that reset net, and a load enable moved from a multiplexer
       select to a gate enable loses that margin.
     - serious
     - The new gates clock registers without reset and leave the reset out
       of their enables, each new enable comes from a flip-flop, and the
       enables are timed against the gate's clock before the RTL lands.
     - ``make gate-timing`` at placement and after the tree, setup at the
       slow corner of the first and second C0 layouts (runs/c0,
       runs/c0-second)
   * - C0-2
     - B1 has 23 ps of skew headroom (57.0 against 80 ps) and 34.7 ps of
       insertion headroom (305.3 against the own 340 ps). A gate in series
       with a unit gate adds 20 to 30 ps, and one gate for all 190 spare
       flip-flops would span half the die and take them off their local
       leaves.
     - serious
     - Every register sits behind one gate level, since the gated words are
       on the ungated clock and the lane pilot registers are left on their
       lane gate. The spare gate is split into eight regions of about 67 by
       67 µm, each with a local tree. The SLVT clock buffers stay.
     - ``make clock-report`` and ``slack`` (hold, both modes, every corner)
       of the first and second C0 layouts, ``make spare-check`` (span of each
       spare gate's flip-flops)
   * - C0-3
     - A gate enable stuck open is invisible at the ports, B1's default draw
       already keeps a gate-enable survivor, and a locked bench cannot answer
       the mutants that new enables create.
     - serious
     - The gating RTL lands before the bench is locked, each gate's enable is
       its registers' own load enable, and the mutant check runs on it at
       the default draw and seeds 2 and 3. A survivor in the new logic gets a
       better test first.
     - ``make mutants`` and the draws at ``--seed 2`` and ``--seed 3``
       (verification document, section Stepping C0), ``+test=ring_traffic``
       and ``+test=wset_rewrite`` (reads of weight words under traffic and
       of every set's word 0)
   * - C0-4
     - The hold buffers are already the smallest allowed buffer, the kit's
       delay cells are on the don't-use list, and lowering margins spends the
       +5 ps hold headroom. The hold-buffer figure counts only the repair's
       own instances.
     - serious
     - B1's breakdown at full load puts the 5,967 hold buffers at 0.50 mW
       (1.3% of the standard cells), so they are left as they are and no
       delay cell is allowed.
     - B1's power record (runs/power-b1), hold-buffer area of C0
   * - C0-5
     - The plan took the memories as a fixed 15.4 mW, while the base run
       records 55.8 mW of macros, because the memory views charge clock
       energy on every edge and the analysis adds the specification's
       figures on top. A gate on a memory clock would show a saving that
       comes from the view.
     - serious
     - The target is the standard cells' power (``power_mw`` less
       ``macro_power_mw``), power and IR are marked as estimates, and no
       gate is put on a memory clock.
     - B1's power record with macro and standard-cell parts on every window,
       the goal ``standard_cell_power_mw`` of C0's configuration
