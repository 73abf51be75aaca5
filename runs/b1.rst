=========================================
b1: stepping B1, release 1.3's metal change
=========================================

B1 is B0 after a metal-only change: the counter freeze register ``FREEZE`` at
0x18 and revision 0x11 (the plan, section Stepping B1). The change is a patch
of 29 spare gates and 17 moved pins on B0's final database, routed with the
router's own incremental mode. It was built twice with 8 threads: a trial
build in the working checkout, step by step, and a clean
``make signoff SIGNOFF_ARGS=--release`` of one commit in a fresh clone
(section Clean run).

Clean run
=========

A fresh clone of commit 17619fa with an empty build folder ran
``make signoff SIGNOFF_ARGS=--release`` at 8 threads. It took 104 minutes and
exited 0:

- ``make b0-start`` added a worktree of commit 37fdfdf under ``build/b0/src``
  and built B0 to its final database in 48 minutes. That database is bit for
  bit release 1.2's.
- B1's synthesis, ``make b1-patch`` (the binding equal to
  ``flow/b1_binding.csv``, the goal equal to five times the 59 named nets) and
  the route followed. The route finished in its first attempt, 0 violations
  after 1,249 s of detailed routing (1,277 s and 24.2 GB for the session), 63
  nets rerouted. The final database and DEF are bit for bit the trial
  build's, so every figure of the trial below holds for the release.
- ``make handoff-views`` passed its checks, and the abstract, the three timing
  models and the spare list equal those in ``views/b1``.
- The release sign-off run ended in **SIGNOFF PASS** for ``jayapura_eq_b1``
  with 31 checks passing, among them ``lock``, ``frozen`` (10 of 10 items
  against B0's final database), ``equiv``, ``lvs``, ``drc``, ``rebuilt``,
  ``goals`` and ``record`` (21 of 21 figures within their bounds). Antenna
  (the kit has no rules), levels and faults were not applicable.
- ``make own-checks`` passed: reset X simulation on the RTL and the netlist,
  scan shift through all 16 chains, the clock report in both modes at every
  corner, the layout figures, the revision check with the binding list and
  its two failing runs, and the spare check with the binding list and its
  failing run.

Release 1.3 is declared on commit 17619fa.

Trial build
===========

The trial build's start is B0's final database of the release 1.2 clean run
(commit 37fdfdf), copied into the worktree folder that ``make b0-start`` uses.
The clean run builds that database again from the commit.

Patch
-----

``make b1-patch`` reads B0's final netlist and database and writes the edit
list, the binding list and the list of nets that the patch names. It finds
these event sources and entry pins:

.. list-table::
   :header-rows: 1

   * - Counter
     - Event source in B0's netlist
     - Entry pins
   * - 0x10 ``MINISLOTS``
     - ``input_stage.nt_rd_en`` QN (synthesis merged the event register with
       it)
     - 3
   * - 0x11 to 0x14
     - the four event registers' QN in ``input_stage``
     - 2, 1, 2, 2
   * - 0x15 ``REFUSED_WRITES``
     - ``_20031_``, the one net that reaches exactly that counter,
       ``EVENTS`` bit 4 and ``LAST_REFUSED``
     - 4

The patch is 29 gates in 6 groups (037, 038, 039, 049, 050, 060): one
``SDFHx1``, 8 ``INVx2``, 7 ``NOR2x1``, 5 ``AO21x1``, 4 ``NAND2x1`` and 4
``OA211x2``. ``flow/b1_binding.csv`` lists each with every connection. The
freeze flip-flop is ``spare_049_sdfh_1``, 5.0 µm from the counters' centre,
and its reset comes from leaf net ``net4910`` of the core reset tree through
``spare_050_ao21_0``. The patch names 59 nets, so the ``nets_rerouted`` goal
is 295.

A sign-off equivalence run on the edited netlist before any route
(``--only equiv``, 28 s) passed 6 of 6 items against B1's synthesis. The same
run on B0's unedited database failed, as it must: 100 of 7,198 registers'
next states differ (96 counter bits, status bits 0 and 2, read data bits 0
and 8), and ``core_regs.freeze`` has no partner.

Timing before the route
-----------------------

``make b1-timing`` times the paths through the patch at the slow corner on
placement estimates. The first binding gave -45.8 ps of setup at
``bridge_core.bridge_rdata[0]/D``, because the read-back AO21 sat behind
B0's read-data logic, the critical path of the response register, and its
spare lay 21.9 µm away. The patch now lets a NAND2 take the place of the
inverter that ends that logic, and gates that feed a register choose their
spare first:

.. list-table::
   :header-rows: 1

   * - Through the patch, slow corner, placement estimates
     - First binding
     - Final binding
   * - Setup, functional mode
     - -45.8 ps (``bridge_rdata[0]``)
     - +14.7 ps (``bridge_rdata[0]``)
   * - Hold, functional mode
     - +61.1 ps
     - +61.1 ps
   * - Setup and hold, shift mode
     - +4,078 ps, +61.1 ps
     - +4,077.6 ps, +61.1 ps

Route
-----

.. list-table:: Route attempts of the trial build
   :header-rows: 1

   * - Attempt
     - Result
   * - 1, first binding
     - stopped by hand when the binding changed
   * - 2, final binding
     - DRT-1231 at ``equalizer.reciprocal_unit.refined_carry[5]$_DFF_P_/D``
       in the third pass, after 1,134 s; the in-session retry did not find
       the pin in its log and stopped
   * - 3, that pin's net destroyed from the start
     - stopped by hand in its second pass to try the fill (below)
   * - 4, fill removed while routing, no net added
     - DRT-1231 at the same pin after 1,165 s
   * - 5, fill removed, that pin's net destroyed from the start
     - **0 violations** after 5 passes (496, 281, 276, 1, 0), 1,279 s of
       detailed routing, 1,308 s for the session, 24.3 GB

The first pass reports 496 violations, mostly M1 and M2 spacing, with the fill
in or out, so the fill is not their cause. They lie along the rerouted nets,
several of which are address and tie nets with many pins. The pin that stopped
attempts 2 and 4 lies in the equalizer, away from every changed net's cell
box, so the router reached it by tearing up a neighbour net,
``equalizer.reciprocal_unit.refined_tree[22]``. That net is listed in
``flow/b1_access_nets.txt`` and rerouted from the start. Attempt 3 is the
only one with the net listed and the fill in, and it was stopped before it
ended, so whether the net alone is enough was not measured. The make recipe
now runs each retry in a fresh session and reads the stopping pin from that
session's log.

The route destroyed and rerouted 64 nets (``build/b1/rerouted.txt``): 35
with wires and 28 new ones, and the refined-tree net. Sign-off's
``nets_rerouted`` figure counts every net whose wires differ from B0's: 195,
so the router moved 131 neighbours. The bound is 295. ``flow/metal_compare.tcl``
finds 133 nets outside the list whose encoded wires differ (a few differ only
in the order of their encoding), and 91 of them are clock nets: as in the spare
trial (:doc:`b1-spare-trial`), the router wrote the clock nets that carry a
non-default rule again all over the die, far from the change. Why it takes
them up was not established. The clock report and both modes' hold were
therefore read again on B1 (section Sign-off of the trial layout).

Masks
-----

``make b1-masks`` compares the two streams layer by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Differing polygons
     - Layer
     - Differing polygons
   * - M1
     - 253
     - V1
     - 705
   * - M2
     - 1,101
     - V2
     - 1,566
   * - M3
     - 1,125
     - V3
     - 779
   * - M4
     - 521
     - V4
     - 327
   * - M5
     - 196
     - V5
     - 85
   * - M6
     - 55
     - V6
     - 26
   * - M7
     - 13
     - 
     - 

B1 changes M1 to M7 and V1 to V6. M8, M9, V7, V8 and every layer below M1
are unchanged, as are the cells. The M1 difference is 0.048 µm² of pin-access
shapes. The comparison finds 0 differing layers of B0 against itself and 11
against release 1.2's held-wire spare trial, where it must find some.

Sign-off of the trial layout
----------------------------

``make signoff-layout SIGNOFF_ARGS=--record`` on the trial layout ended in
SIGNOFF PASS for ``jayapura_eq_b1`` with 30 checks passing. ``frozen`` passed
10 of 10 items: ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline``, ``clock_tree`` and the layers M8, M9, V7 and V8, each with 0
changes. Its figures give 1 cell added and 1 removed, although
``base_layers`` found 0 changes and the start's and final's instance lists
are equal name for name; the cause of those two figures was not traced.
``equiv`` proved 7,198 of 7,198 registers, ``lvs`` and ``drc`` passed (0 rule
violations of 258 rules; the deck runs on 79 of the die's 392 windows, and two
more draws, ``--only drc --seed 2`` and ``--seed 3``, passed as well), and ``goals`` passed with ``nets_rerouted`` 195 of at
most 295. Every own check passed, the revision check and the spare check with
the binding list and their failing runs on a wrong binding included.

.. list-table:: B1 against B0 (sign-off and own checks; memory paths are estimates)
   :header-rows: 1

   * - Figure
     - B0 (release 1.2)
     - B1 (trial)
     - Own target
   * - Setup, functional, slow
     - +23.2 ps
     - +23.3 ps
     - 
   * - Hold, functional, fast / slow / typical
     - +9.8 / +37.3 / +23.1 ps
     - +9.8 / +37.1 / +23.1 ps
     - +5 ps
   * - Hold, shift, fast / slow / typical
     - +8.9 / +37.3 / +22.7 ps
     - +8.8 / +37.1 / +21.6 ps
     - +5 ps
   * - Insertion delay ``clk``, slow (memories included)
     - 304.5 ps
     - 305.3 ps
     - 340 ps
   * - Skew ``clk``, slow
     - 57.2 ps
     - 57.0 ps
     - 
   * - Clock-pin slew
     - 48.8 ps
     - 48.8 ps
     - 
   * - IR drop, power (workload, typical)
     - 1.56%, 69.2 mW
     - 1.56%, 69.2 mW
     - 
   * - Wire length
     - 353,236 µm
     - 354,143 µm
     - 

The shift-mode hold at the fast corner is the ring output ``ring_out_data[6]``
(+8.76 ps against +8.94 on B0), and the functional one the staging memory's
write data (+9.75 ps). The worst paths of each mode are in
``runs/worst-paths-b1.txt`` and the slow-corner clock report in
``runs/clock-report-b1.txt``, both from this run.

.. image:: images/b1_spares.png

Routed layout of B1 with the free spare cells in red and the 29 used ones in
cyan (``make spare-picture``).

Spare trial
===========

The spare trial of release 1.2, run again with this route on a scratch copy
of B0, is recorded in :doc:`b1-spare-trial`.

The shift hold at ``spare_081_sdfh_1/D``
========================================

Release 1.2's held-wire spare trial measured -15.7 ps of shift-mode hold at
``spare_081_sdfh_1/D`` at the fast corner. A probe of that evidence layout
settled it:

- In the shift mode the flip-flop's SE is held at 1 by case analysis, so it
  captures SI. OpenSTA still times D, because the ``SDFHx1`` view gives D a
  hold check without a condition beside the two that SE turns off.
- The path is real in a capture cycle. The trial had wired
  ``ring_node.ring_out_valid``, a ring-clock register, to a core-clock spare
  flip-flop, and the gated ring tree arrives 66.6 ps before that leaf of the
  register tree. With ``scan_en`` at 0 on the one tester clock the slack is
  the same -15.7 ps. Neither constraint set has a capture mode, and the
  functional one turns off hold between the two clocks, so this D check is the
  only check of that capture hold.
- Sign-off sees it: ``signoff run --only slack`` on that layout failed
  ``hold/shift/FF`` at -15.7 ps and ``hold/shift/TT`` at -5.0 ps on this path.

The new spare trial therefore wires only nets of the core clock into the
spare flip-flops. B1's own patch feeds its flip-flop from core registers only.

Not run
=======

- Gate-level simulation of B1's netlist beyond sign-off's ``gatesim`` and the
  own reset X and scan simulations.
- A route with the refined-tree net listed and the fill left in.
- A stricter test of spare pins than ``covered_pins`` and ``overlaid_pins``:
  whether another net's wire takes every access point of a pin.
