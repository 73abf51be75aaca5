=========================================================
metal-null-a0: the metal-only route step on a copy of A0
=========================================================

The metal-only route step (the plan, section Stepping B0, Metal-only route) was
proved on a scratch copy of the routed A0 layout (release 1.0, final4, from the
clean build of fdc25db) before any B0 layout exists. A null change took the
wires off 320 signal nets spread over the block and routed them again with the
step. Every other net came out with exactly the wires and vias it had, the
router ended with no violation and no changed net is open. In a first run the
insertion delay still rose by 3.2 ps, through one new wire laid beside the
register tree's root; with the step's clock clearance, added for that, the
second run left the insertion delay at final4's 347.6 ps and every hold slack
within 0.9 ps of final4's or better (section Timing). Its layout passed the
sign-off LVS but **failed the sign-off DRC** on six corner-spacing markers
between changed and held wires, a rule that the router does not apply against
special wires (section Sign-off DRC and LVS). The step now checks the router's
rules around every changed net after the splice and fails on any marker there,
which finds those markers (section Rule check after the splice). A second round
that routes the marked nets again with the marker areas blocked exists but has
not yet converged on any trial, so the step still cannot release a metal
change.

How the step works
==================

``make metal-route`` takes a changed database (the routed base with the netlist
edits applied and the changed nets' wires destroyed), the list of changed nets,
the constraints and a new variant, and runs five sessions:

1. ``flow/metal_prepare.tcl`` checks the list against the database (every
   changed net present, a signal net and without a wire; every other net with
   two pins or more routed) and writes its DEF.
2. ``flow/metal_route.tcl`` reads that DEF, turns every net outside the list
   into a special net whose wire becomes special wires, keeps the changed nets
   one track away from clock wires on M4 and above, routes the changed nets
   globally and in detail (4 threads) and stops unless the router reports 0
   violations. It writes each changed net's wire as tokens (paths, points,
   vias, patches) and the block vias that they use.
3. ``flow/metal_splice.tcl`` writes those wires into the changed database by
   the wire encoder, reads each back, and stops on any changed net whose pins
   and wire pieces are not all joined, or on any overlap of a changed wire with
   another net's wire, special wire or pin. It writes ``6_1_fill.odb``.
4. ``flow/metal_check.tcl`` runs the router's checker (``drt::check_drc``) on
   ``6_1_fill.odb``, where every net is a regular net again, tile by tile over
   the area that the changed nets reach, and stops on any marker that touches a
   changed net. It then renames the result ``6_1_fill.odb.drc_failed`` and
   writes the marked nets and places to ``check_blocks.txt``.
5. ``flow/metal_compare.tcl`` dumps the wire of every net (special nets as
   their shapes) from the changed database and from the result, and stops if
   any net outside the list differs.

After a failed rule check, ``make metal-reroute`` takes the wires off the
marked nets in the failed result (``flow/metal_reroute.tcl``) and runs the
five sessions again on those nets alone, with an obstruction over each marker's
area, so that the router takes another way there.

``make metal-finish`` then runs the flow's ``do-6_report`` and ``do-gds`` on the
new variant. ``make metal-null`` picks the nets, runs both and compares the
final database with the base's. ``make metal-null-timing`` extracts both
layouts as ``flow/eco1_extract.tcl`` does, runs the clock report at the slow
corner in the functional mode and reads the worst hold slack in both modes at
both corners, one corner a session.

Commands, with a scratch flow folder that holds a copy of final4's
``6_final.odb``, ``6_final.sdc`` and ``6_final.spef`` under
``results/asap7/jayapura_eq/final4``::

   make metal-null METAL_WORK_HOME=<flow folder> METAL_BASE_VARIANT=final4 METAL_VARIANT=a0_null2
   make metal-null-timing METAL_WORK_HOME=<flow folder> METAL_BASE_VARIANT=final4 METAL_VARIANT=a0_null2

For a real change::

   make metal-route METAL_DB=<changed database> METAL_NETS=<list> METAL_SDC=<base 6_final.sdc> \
     METAL_VARIANT=<variant> [METAL_WORK_HOME=<flow folder>]
   make metal-reroute METAL_SDC=<base 6_final.sdc> METAL_VARIANT=<variant>     (only after a failed rule check)
   make metal-finish METAL_VARIANT=<variant> [METAL_WORK_HOME=<flow folder>]

Null change
===========

The core is cut into 24 by 16 bins. Candidates are routed signal nets of two
pins or more with no port and no clock or supply pin (57,997 nets); in each bin
the one whose mean pin position lies nearest the bin's centre is taken. 320 bins
hold one (the others lie on memories): 320 nets with 1,078 pins, the largest of
36 pins. The first run (variant a0_null, the step run target by target) had
no clock clearance yet::

   metal route: 58672 nets held with 1086890 special shapes, 320 nets to route (31 s)
   [INFO GRT-0018] Total wirelength: 7137 um
   [INFO DRT-0199]   Number of violations = 323.    (iteration 0, 7.6 min)
   [INFO DRT-0199]   Number of violations = 42.     (iteration 1, 8.8 min)
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   metal route: routing session 1241.89 s, peak memory 21330156 kB
   metal route: 320 changed nets checked for opens, 0 open (1 s)
   metal route: 0 overlaps of changed wires with other nets and pins (92 s)
   metal compare: 58674 nets outside the list compared, 0 differ

The final database against final4's, after ``do-6_report`` and ``do-gds``::

   metal compare: 58674 nets outside the list compared, 0 differ

The second run (variant a0_null2) was one ``make metal-null`` with the clock
clearance of one track, on the same 320 nets (the pick is repeatable)::

   metal route: 3103 obstructions keep 1 tracks free beside clock wires on M4 and above
   [INFO DRT-0199]   Number of violations = 322.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   metal route: routing session 1237.36 s, peak memory 21633372 kB
   metal route: 320 changed nets checked for opens, 0 open (2 s)
   metal route: 0 overlaps of changed wires with other nets and pins (72 s)
   metal compare: 58674 nets outside the list compared, 0 differ     (changed database and 6_1_fill.odb)
   metal compare: 58674 nets outside the list compared, 0 differ     (final4's and its 6_final.odb)

Each routing session took 20.6 minutes at 4 threads and 21.3 to 21.6 GB, of
which pin access took 2.9 minutes and the first two iterations of detailed
routing 16.4; the splice and its checks took 1.5 minutes, the comparison 2,
the final report and GDS 3.
The router's first iterations visit every tile that holds a net to route, and
320 nets spread over the block reach nearly all of them, so the null change is
the slow case: the three scan-enable nets of section DRT-1231 routed in 1.9
minutes (3.9 GB), 40 of the null change's nets in 3.2 (4.8 GB). The netlist
written from either result equals final4's.

Checks seen to fail
-------------------

- The comparison, on a copy of the result in which one held net
  (``test_mode_buffered``) had one point moved by 36 nm::

     metal compare: 58674 nets outside the list compared, 1 differ
     metal compare: differs: test_mode_buffered
     Error: metal_compare.tcl, 80 metal compare: FAIL

- The splice, with one routed wire moved up by a row before it was written::

     metal route: open net input_stage.staging.gen_bank\[2\].bank.rdata\[5\], apart from its first pin: wire1 wire2 ...
     metal route: 2 overlaps of changed wires with other nets and pins (83 s)
     Error: metal_splice.tcl, 144 metal route: 1 open nets and 2 overlaps

- The router's count, on 40 of the null change's nets routed with one
  iteration (``METAL_ROUTE_ITERATIONS=1``)::

     metal route: detailed route done, 1 violations (189 s)
     Error: metal_route.tcl, 127 metal route: detailed routing left 1 violations (.../route_drc.rpt)

Timing
======

Both layouts extracted in the same way; ps, slow corner unless named. final4's
figures equal its sign-off figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - final4
     - a0_null (no clock clearance)
     - a0_null2 (clearance of one track)
   * - Insertion delay, clk (clock report)
     - 347.6
     - **350.8**
     - 347.6
   * - Skew, clk, memories included
     - 57.4
     - 60.4
     - 57.4
   * - Hold, functional, slow / fast
     - +29.4 / +8.6
     - +27.7 / +9.3
     - +28.5 / +8.2
   * - Hold, shift, slow / fast
     - +3.0 / +3.6
     - **+1.3** / +2.2
     - +3.7 / +4.7
   * - Setup, functional, slow / fast
     - +44.7 / +249.7
     - +42.6 / +247.3
     - +46.2 / +250.2

No clock wire changed, yet the latest register moved 3.2 ps and the clock
report failed. The root net of the register tree, ``clknet_0_clk_regs``, went
from 13 to 15 fF: the rerouted ``net4746`` now runs beside it, and its coupling
to that net rose from 1.7 to 4.3 fF. The route step therefore puts routing
obstructions one track to each side of every clock wire on M4 and above in its
routing session (``METAL_CLOCK_CLEARANCE``, in tracks; 0 turns it off), so that
a changed net cannot lie next to a clock trunk. Pins of the cells lie below M4,
and the memories' clock pins on M4 have no other pin within a track. With it,
no clock net's capacitance changed by more than 0.16 fF, the root net's fell
from 12.8 to 12.2 fF, and the clock report passed as on final4. Hold in the
functional mode still moved by up to 0.9 ps (slow corner) through data nets
that the rerouted wires now pass: a metal change costs hold margin even where
it does not touch the clock, which the headroom targets of B0 allow for.

DRT-1231
========

On A1 the router stopped on ``booth[27]/SE``,
``first_word[1].value[24]/SE`` and, in a trial, ``product_carry[15]/SI``, all
of released SDFHx1 flip-flops on nets that the round did not change (the
ECO E1 run record, sections Round two and Trial). What was found at those pins:

- The pins. D, SE and SI of SDFHx1 each hold an M2 bar of their own inside the
  cell besides their M1 shapes (SE: 1.02 um long, 18 nm wide), on an M2 track
  (row offsets 225, 45 and 117 nm). The M2 supply rail lies 27 nm from the SE
  bar.
- Pin access itself. ``pin_access`` on the very database that stopped round
  two (``5_6_eco_repaired.odb``) and on A0's global-route database gives every
  pin of the three cells an access point, the same in both (``booth[27]/SE``:
  M1 at 225, 153 nm in the cell), and no pin of the design without one. The
  pins are accessible; the router stops later, while it routes.
- What is special around them. In that database the kept wire of each
  scan-enable net reaches ``booth[27]/SE`` and ``first_word[1].value[24]/SE``
  only in plane: an M2 wire on the bar's own track runs into the bar from the
  next cell, and its VIA23 stands outside the cell (at x 52,029 nm for a cell
  that ends at 52,002). A0 had reached ``booth[27]/SE`` with a VIA23 on the
  bar. 1,291 of the 20,596 D, SE and SI pins of SDFHx1 are joined in plane so
  in that database, while pin access counts only 84 valid planar access
  points in the whole design.
- The neighbours and the supply grid are not the cause: one of the two pins
  has a supply via stack over its bar and the other none, and 21% of all SE
  bars have one.

The likely cause is therefore the kept wire, not the pin: ECO E1's route kept
the wires of nets that it did not change and still routed every net on its
guides, and where the router reworked such a net near one of these pins it
found no access point at the spot where the kept wire joins the pin. That it
struck 2 of the 1,291 in-plane joins is consistent with this but was not
shown; the A1 route was not run again.

The route step cannot meet this case: every net that it does not route is a
special net, whose pins the router never reaches, and a changed net has no
wire left (the preparation stops on a listed net that still has one). The
three scan-enable nets of the A1 pins (``net6667``, ``net6809``,
``net6721``; 102 pins), taken off and routed with the step on A0, routed with
0 violations, and every other net kept its wire. No DRT-1231 appeared in any
run of the step.

Sign-off DRC and LVS
====================

``signoff run signoff/jayapura_eq.toml -D variant=a0_null2 --only drc,lvs`` (the
release 1.0 configuration, from an export of commit ccfc6bc whose build folder
points at the scratch results) passed LVS and **failed DRC**::

   PASS  lvs          7 of 7 items passed, 93 s
   FAIL  drc          3 of 5 items passed, 631 s
         fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (150.65, 43.37) ...
         fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (135.78, 48.23) ...
         note: the deck ran on 79 of the die's 392 windows; --seed draws others

Each of the six markers lies between the end of a changed net's wire and the
end of a held net's wire on the next track (at 150.65, 43.37: ``_47497_``,
changed, and ``_17182_``, held, 8 nm apart along the track and 18 nm across).
The technology LEF gives M2 and M3 a corner spacing of 20 nm
(``LEF58_CORNERSPACING``), and the router checks it between regular wires: its
own ``drt::check_drc`` on the spliced database, where every net is regular
again, reports that marker as ``Corner Spacing`` between the two nets. In the
routing session the held wire was a special wire, and the router did not hold
the changed net to that rule against it, so its count was 0. The step's own
checks therefore do not cover every rule that the router applies between
regular wires. The spliced layout must pass the sign-off DRC before a metal
change is released; a check of the spliced database by ``drt::check_drc``, and
a second routing round that holds the changed nets clear of the marked corners,
were not written. A first try of ``drt::check_drc`` over the whole die used
27.8 GB within 92 s and was terminated (signal 15); it was not repeated on this
shared machine.

Rule check after the splice
===========================

Three runs of ``drt::check_drc`` on a window of 4 um around the marker at
150.65, 43.37, each on the spliced database with the held net ``_17182_``
represented in a different way, show where the rule is lost (about 5 s and
1.0 GB each):

.. list-table::
   :header-rows: 1

   * - ``_17182_`` as
     - Marker against ``_47497_``
   * - regular wire (as after the splice)
     - Corner Spacing, M2
   * - special wire (as in the routing session)
     - none
   * - routing obstructions over its shapes
     - Corner Spacing, M2

The router therefore applies the corner rule against obstructions, and two
ways of holding the other nets as obstructions were tried in the routing
session. Both failed on memory or convergence, so neither is in the step:

.. list-table::
   :header-rows: 1

   * - Held shapes as obstructions
     - Changed nets
     - Outcome
   * - every held shape (2,222,661 obstructions)
     - 24 nets with markers
     - 19.6 GB after 3.6 minutes, still in the first iteration, terminated (signal 15)
   * - held shapes within 1 um of the changed nets' route guides, kept as special wires too (179,388)
     - the same 24 nets
     - 3 violations left after 64 iterations (two Corner Spacing and one Lef58EolKeepOut against obstructions, at the pins of ``_03424_`` and ``_05612_``), 20 minutes, 12.3 GB
   * - the same, on B0's null change (651,765)
     - 353 nets
     - 1,275 violations after the first iteration against 390 without, 29.6 GB, stopped

The step keeps the held nets as special wires and checks the rule after the
splice instead (``flow/metal_check.tcl``). In the spliced database every net is
regular again, so the router's checker sees every rule between a changed wire
and a held one. A check of the whole die took 27.8 GB, and one window grows
with its area (4 um 3.6 s, 20 um 8.4 s, 40 um 22.7 s, 60 um 40.2 s and
11.5 GB), so the check runs on tiles of 25 um, each only over the part that the
changed nets reach plus 0.5 um, with 1 um more around it. Shapes cut at a
window's edge give false markers there, so only markers inside the tile's own
part count. A marker that touches a changed net fails the step, and the check
then writes the nets and places for ``make metal-reroute``. Markers between two
held nets are counted and reported but do not fail it, since the comparison
holds those wires to the base.

The check failed as it must on the result of a0_null2, the layout that failed
the sign-off DRC::

   metal check: 320 changed nets reach 63 tiles of 25 um
   metal check: 63 tiles checked, 35 markers on changed nets, 317 between held nets only (337 s)
   metal check: marker Corner Spacing on M3 at (135.7740, 48.2320) - (135.7920, 48.2350):net:_22615_ net:_47497_
   metal check: marker Corner Spacing on M2 at (150.6520, 43.3620) - (150.6550, 43.3800):net:_17182_ net:_47497_
   Error: metal_check.tcl, 139 metal check: FAIL, 35 markers on changed nets; result moved to .../6_1_fill.odb.drc_failed

Its 35 markers are 30 Corner Spacing, 3 Lef58EolKeepOut, 1
Lef58SpacingEndOfLine and 1 Metal Spacing, on 23 changed nets, and include
both places that the sign-off DRC named; the sign-off deck had looked at 79 of
the 392 windows. The check took 5.6 to 6.0 minutes and 4.6 GB. That first
version read a marker's sources as a Tcl list, which drops the backslashes of
an escaped net name, so a changed net such as ``a\[0\]`` went unmatched (found
on B0's spare trial). With that fixed, the same layout gives 36 markers on
changed nets and 316 between held nets only. A second round
on A0 (23 nets, 35 areas blocked) went from 185 to 6 violations in seven
iterations at 9.1 GB and was stopped to leave the memory to B0's trials; it was
not completed on A0. The trials on B0 are in the B0 run record, section
Metal-only trials.

Not run
=======

The spare trial waits for the B0 layout. The antenna check of the changed nets
is reported, not enforced, since a diode would change base layers.
