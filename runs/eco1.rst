==================================
eco1: ECO E1 on the final4 layout
==================================

ECO E1 adds the sticky ``EVENTS`` register at 0x17 and the revision 0x01 in
``ID`` bits 15:8 to the released final4 layout (release 1.0). The RTL, model,
bench and interface changes are the patches in ``eco/e1``. ``make eco1``
synthesizes the patched RTL (variant eco1_ref), finds the netlist patch
(``scripts/eco_netlist_patch.py``), applies it to final4's routed database and
repairs and routes it in two rounds (``flow/eco1.tcl``,
``flow/eco1_route.tcl``, ``flow/eco1_extract.tcl``, ``flow/eco1_repair.tcl``).
The result is layout variant final4_eco1. The plan, section ECO E1, gives the
method.

This record holds two layouts. The **second layout** (two repair rounds and a
clock step) is the current one. Without its clock step, its whole sign-off run
ended in **SIGNOFF PASS** (30 checks), but the project's own clock report
failed on it by a hair: the latest register arrived at 350.0 ps at the slow
corner, against a limit of 350 ps. The clock step (section Clock step) swaps two
clock buffers to SLVT cells of the same size and brings it to 346.4 ps; the
sign-off run (31 checks) and all own checks then pass, also in one clean
``make signoff SIGNOFF_ARGS=--release`` of commit fdc25db through both layouts
(section Clean run). The first layout,
recorded further down, missed setup by 62.9 ps and hold by 2.4 ps.

Clean run of commit fdc25db (release 1.1)
=========================================

A fresh clone of commit fdc25db with an empty build folder ran
``make signoff SIGNOFF_ARGS=--release`` at 8 threads (``FLOW_CORES``), from
11:02 to 14:46, 224.7 minutes in all, exit status 0:

- final4 from synthesis to GDS, its views, its release sign-off run:
  **SIGNOFF PASS** for ``jayapura_eq``, 30 checks (the lock check included;
  frozen, antenna, levels and faults not applicable), every figure equal to
  route-final4's (setup +44.7 ps, hold +3.0 ps). Its routed database is
  bit-identical to that of the clean build of ba7f626 on which the second ECO
  layout was first made. Own checks: PASS.
- The ECO, from the patched sources on: the synthesis of eco1_ref (2.3
  minutes), the netlist patch (1.5 minutes), the ECO stage (3.2 minutes),
  round one's route of every net but the clock nets (42.1 minutes, 23.3 GB
  peak), extraction and repair (3.2 minutes), round two's route of its changed
  nets (DRT-1231 at ``booth[27]/SE`` after 9.2 minutes and at
  ``first_word[1].value[24]/SE`` after 11.7 minutes, then 0 violations after
  22.2 minutes; 22.6 GB peak), the clock step (1.0 minute, the same two swaps
  and 346.4 ps as in section Clock step), finishing steps and stream (3.1
  minutes). The clock step's output database is bit-identical to the one of
  section Clock step.
- The ECO layout's views, then its release sign-off run: **SIGNOFF PASS** for
  ``jayapura_eq_eco1``, 31 checks (``lock``, ``frozen``, ``equiv``, ``slack``,
  ``rebuilt``, ``goals`` and ``record`` among them; antenna, levels and faults
  not applicable). Own checks: **PASS** (reset X simulation on the patched RTL
  and the ECO netlist, scan shift through all 16 chains, clock report with
  insertion 346.4 ps and skew 57.0 ps, SLVT share 11.44%, hold-buffer area
  5.21%, chain imbalance 0.23%).

The sign-off figures of the ECO layout equal those of the last column of the
timing table below. ``signoff run signoff/jayapura_eq_eco1.toml --only slack
--record`` in the same build then renewed the recorded worst hold slack in
``runs/signoff.csv`` (0.00297 to 0.002451 ns, within the record check's bound
before and after).

Excerpts of this run, written by ``scripts/report_excerpts.py``: the worst
path of each mode in ``runs/worst-paths-final4_eco1.txt`` (from the sign-off
run's timing reports) and the clock report of the slow corner in the
functional mode in ``runs/clock-report-final4_eco1.txt``.

The routed release layout, drawn by ``flow/images.tcl`` from the clean run's
``6_final.odb`` of final4_eco1 and scaled to 800 pixels (ImageMagick
``convert -resize 800x -colorspace Gray``):

.. image:: images/route_final4_eco1_routing.png

Second layout
=============

How it was run
--------------

The clone that had built final4 from an empty build folder at commit ba7f626
(the first layout's clean build, below; its final4 gave SIGNOFF PASS and
figures equal to route-final4's) was advanced to commit 23ce312, whose final4
inputs are unchanged, and ran ``make eco1-handoff`` at 8 threads: the ECO from
the patch on, and the ECO layout's views. The views went into ``views/eco1``
(commit 21fae53), and ``make eco1-signoff-layout SIGNOFF_ARGS=--record`` then
ran the whole sign-off run and the own checks on that layout from commit
21fae53; its figures are in ``runs/signoff.csv`` (commit 281fc99).

A trial of the same method ran before, in the development build from an
earlier state of the scripts (the leaf rule below, but round one's repair on
placement estimates of every net, and a released cell left unlocked). Its
sign-off figures set the goals: 138 cells added, 37,605 nets rerouted, setup
+41.0 ps and hold +4.3 ps, and 1 cell moved, the released cell whose threshold
voltage the repair changed; the stage now keeps such a cell locked. Its own
clock report passed at 349.5 ps.

No single clean ``make signoff`` of one commit through both layouts was run
before the clock step: one was started at commit 21fae53 and stopped during
final4's detailed routing, when the clock report's miss was found. Section
Clean run holds the one of commit fdc25db.

The patch
---------

The same patch as the first layout's (section The patch of the first layout):
108 gates and 5 SDFHx1 flip-flops, 60 nets of the layout reused, 48 released
gates removed.

Clock leaves and chains
-----------------------

Among the qualifying leaves within 20 µm, the one whose sinks arrive latest is
taken. The latest register arrived at 347.6 ps on final4.

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Leaf
     - Distance
     - Sinks arrive by
     - Least hold slack of its sinks
     - Chain, before
   * - ``events[0]``
     - clknet_leaf_274_clk_regs
     - 17.3 µm
     - 337.2 ps
     - 27.5 ps
     - 7, ``estimator.lane[3].fetch.read_word[18]``
   * - ``events[1]``
     - clknet_leaf_142_clk_regs
     - 17.3 µm
     - 333.2 ps
     - 21.1 ps
     - 9, ``estimator.lane[4].fetch.read_word[58]``
   * - ``events[2]``
     - clknet_leaf_144_clk_regs
     - 12.4 µm
     - 328.7 ps
     - 20.9 ps
     - 10, ``estimator.lane[5].fetch.tap_word[84]``
   * - ``events[3]``
     - clknet_leaf_262_clk_regs
     - 17.1 µm
     - 321.4 ps
     - 20.9 ps
     - 8, ``estimator.lane[0].fetch.memory_address[1]``
   * - ``events[4]``
     - clknet_leaf_150_clk_regs
     - 19.1 µm
     - 329.9 ps
     - 30.5 ps
     - 6, ``bridge_core.bridge_rdata[86]``

The chains are 442 and 443 long (scan shift simulation of the ECO netlist).

Round one
---------

Repair on final4's extraction for the released nets and placement estimates
for the others: 6 buffers on 1 net with a slew violation, 4 hold buffers (2
with the scan enable free, 2 with it at 1), no setup violation seen. 123 new
cells. The route (mode keepclock): 55,012 nets lost their wires and were
routed again on their guides, 849 kept theirs (the clock nets and nets without
guides); 13,413 violations after the first pass, then 1,557, 805, 34 and 0;
36.7 minutes of detailed routing, 22.7 GB peak.

Timing of the routed round one, on its extraction (flow's own timing): setup
at the slow corner -23.6 ps into ``core_regs.events[0]``::

   bridge_core.nmem_addr[0]$_DFFE_PP_/QN   526.0  (launch leaf at 343.3 ps)
   _50659_/Y (INVx2)                        679.2
   eco1_g17 .. eco1_g19, eco1_g96           884.3
   eco1_g97/Y (AND4x1)                      977.4
   eco1_g98/Y (AO21x1)                     1103.5
   eco1_g99/Y (AOI21x1)                    1233.1
   core_regs.events[0]$_SDFF_PP0_/D        1244.0  required 1220.4 (capture at 296.9 ps)

The later leaf took 34 ps off the first layout's miss; the x1 gates of the
clear decode driving long wires, which estimates had read as fast, made the
rest. Hold at the fast corner was +8.2 ps.

Round two
---------

Extraction in a session of its own (0.5 minutes), then repair on it, both modes
at the slow and fast corners: 7 slew violations mended with 14 buffers on 7
nets, the one setup endpoint by giving one released cell another threshold
voltage (``_59348_``, AND3x1 R to SL, same width, kept in place), 2 hold
buffers. 17 cells added; 6 of the ECO's own cells moved in legalization. With
the 1,483 released cells within 3 µm, 1,825 nets lost their wires. The flow's
timing after the repair, with the changed nets on estimates: setup +44.6 ps,
hold +8.2 ps.

The route of the changed nets stopped twice on DRT-1231 and then finished:

1. DRT-1231 at ``estimator.lane[0].mac.booth[27]/SE`` (8.7 minutes), the same
   pin as in every attempt of the first layout, though round two changes no
   scan-enable net.
2. With that cell's 5 nets unrouted too: DRT-1231 at
   ``estimator.lane[5].fetch.first_word[1].value[24]/SE`` (10.3 minutes).
3. With both cells' 10 nets unrouted too: 0 violations, 17.3 minutes of
   detailed routing (19.7 minutes in all), 22.6 GB peak.

The cause of DRT-1231 was not found. Both pins are scan enables of released
flip-flops far from the new cells.

Size of the change
------------------

Sign-off's ``frozen`` check (start: final4's routed database; ports, pins, pin
order, outline and clock tree kept, the five new sinks and the clock step's two
buffers excepted) passed, before and after the clock step:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal of the ECO configuration
   * - cells_added
     - 139
     - at most 152
   * - cells_removed
     - 48
     - not bounded
   * - cells_resized
     - 1 (``_59348_``, threshold voltage); 3 after the clock step, whose two
       buffers changed threshold voltage
     - not bounded
   * - cells_moved
     - 0
     - at most 0
   * - nets_rerouted
     - 37,681
     - at most 41,400

Stage times (8 threads): ECO stage 2.7 minutes, round one's routing session
39.5 minutes, extraction 0.5 minutes, repair 2.2 minutes, round two's three
routing sessions 38.7 minutes, finishing steps and stream 2.7 minutes, hand-off
views about 8 minutes, sign-off run 11.6 minutes, own checks about 6 minutes.
The patch and the synthesis of eco1_ref were not run again. The clock step
added 1.1 minutes (section Clock step). Peak memory was that of detailed
routing, 22.7 GB.

Timing before and after
-----------------------

Sign-off figures in ps. final4 from the clean build's sign-off run,
final4_eco1 from the ``--record`` run, and after the clock step from the run of
section Clock step. Memory paths rest on typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - final4
     - final4_eco1, first layout
     - final4_eco1, second layout
     - second layout after the clock step
   * - Setup, functional, slow / typical / fast
     - +44.7 / +200.7 / +249.7
     - **-62.9** / +200.6 / +249.7
     - +44.0 / +198.7 / +247.9
     - +44.0 / +198.7 / +247.9
   * - Setup, shift, slow / typical / fast
     - +3,726.6 / not listed / +4,104.0
     - +3,724.4 / not listed / +4,103.1
     - +3,733.2 / +3,970.4 / +4,109.3
     - +3,733.3 / +3,970.2 / +4,109.9
   * - Hold, functional, slow / typical / fast
     - +29.4 / +21.6 / +8.6
     - +15.6 / +6.4 / **-2.4**
     - +29.4 / +21.9 / +8.5
     - +29.3 / +21.9 / +8.5
   * - Hold, shift, slow / typical / fast
     - +3.0 / +5.0 / +3.6
     - +2.3 / +4.8 / **-2.4**
     - +3.0 / +5.0 / +3.8
     - +2.5 / +4.5 / +4.2
   * - Clock insertion, clk, slow (own clock report)
     - 347.6
     - 349.3
     - **350.0**
     - 346.4
   * - Skew, clk, memories included (own clock report)
     - 57.4
     - 60.0
     - 60.6
     - 57.0
   * - Clock slew (typical)
     - 45.3
     - 46.4
     - 45.2
     - 45.2
   * - Cell area (µm²), placed cells
     - 8,296.5, 58,438
     - 8,305.4, 58,518
     - 8,306.6, 58,529
     - 8,306.6, 58,529

Own checks
----------

``make eco1-own-checks`` on the second layout before its clock step: the four-state reset simulation
on the patched RTL and on the ECO netlist passed, the scan shift through all 16
chains passed (442 to 443 flip-flops, 7,083 in all, none off a chain), SLVT
share 11.44%, hold-buffer area 5.21% (5,931 hold buffers), chain imbalance
0.23% and utilization 54.74% passed. The clock report **failed**: at the slow
corner in the functional mode, the latest register
(``estimator.lane[4].fetch.read_word[58]``, on clknet_leaf_238_clk_regs)
arrives at 350.0 ps, over the limit of 350 ps; skew 60.6 ps is within 80.

Cause: no new flip-flop hangs under that leaf's branch. The clock nets kept
their wires, but round one routed every other net again, and the new wires
beside the tree changed its coupling: the net of ``clkbuf_1_1_0_clk_regs``
went from 10.8 to 11.9 fF, and the three levels below it by 0.2 to 0.5 fF
each, which adds 2.1 to 2.4 ps at every sink of that branch (flat timing of
both layouts, capture path into ``read_word[58]``). Sign-off does not judge
insertion, so its run passed. The clock step (section Clock step) answers this
miss.

Trial: round one routed on its changed nets
-------------------------------------------

To take the insertion miss away, commit f9a831f let round one route its
changed nets first, with the retries of round two. A build of that commit on a
copy of the same final4 and eco1_ref results ran the ECO stage (identical to
the second layout's, 123 new cells and 3,211 nets to route again) and then:

1. DRT-1231 at ``estimator.lane[0].mac.booth[27]/SE``;
2. with that cell's 5 nets unrouted too, DRT-1231 at
   ``estimator.lane[4].mac.product_carry[15]/SI``, the pin of the first
   layout's second attempt;
3. with both cells' 10 nets unrouted too, 0 violations.

Round one's layout then read setup -30.7 ps in round two's timing, and the
latest register (``read_word[58]``) arrived at 350.7 ps at the slow corner,
against 349.7 ps after the second layout's round one and 347.6 ps on final4
(flow timing, slow libraries, each layout's own extraction). The router had
moved the kept clock trunks too: the nets of ``clkbuf_1_1_0_clk_regs`` and
``clkbuf_5_30_0_clk_regs`` carried 12.0 and 32.4 fF on final4, 13.0 and 32.7
fF after the route of every net but the clock nets, and 13.2 and 33.3 fF after
the route of the changed nets. The trial was stopped there, and round one
routes every net but the clock nets again (commit after f9a831f). Holding the
clock wires against the router, as special nets in a scratch session from the
DEF, was not tried.

Release run
-----------

``signoff run signoff/jayapura_eq_eco1.toml --release`` on the second layout
from a checkout of commit 281fc99 (its views, goals and recorded figures)
ended in **SIGNOFF PASS** with 31 checks passed, ``rebuilt``, ``goals``,
``record`` and ``frozen`` among them. The clock report's miss above is not a
check of that run.

Clock step
----------

``flow/eco1_clock.tcl`` (``make eco1-clock``, commit fdc25db) runs after round
two's route. It reads the routed layout with an extraction of its own at the
slow corner in the functional mode and, while the latest register clock pin of
``clk`` arrives after 347.6 ps (final4's figure), swaps to its SLVT twin the
buffer one level above that pin's leaf buffer (the plan, section ECO E1). On the
second layout (the database of round two's route above, in the same build
folder) it made two swaps in 1.1 minutes, extraction included::

   latest register clock pin: 350.0 ps at estimator.lane[4].fetch.read_word[58]/CLK
   swap clkbuf_5_30_0_clk_regs: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
   latest register clock pin: 348.6 ps at estimator.lane[1].mac.product_carry[35]/CLK
   swap clkbuf_0_estimator.lane[1].mac.gate.gated_clk: BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL
   latest register clock pin: 346.4 ps at estimator.scheduler.context_delay[21]/CLK

The flow's timing at the slow corner was the same before and after the swaps
(setup +44.0 ps, hold +29.4 ps). A first try that swapped the latest register's
leaf buffer each time (a probe session, not committed) needed nine leaf buffers
to reach 347.6 ps, since the late registers spread over leaves 228 to 238; one
level up, one buffer drives all of those leaves.

The finishing steps, the stream and ``make eco1-handoff`` then ran from commit
fdc25db's files; the three timing models changed (the LEF abstract did not) and
went into ``views/eco1`` in that commit. ``make eco1-signoff-layout
FLOW_CORES=4`` from a checkout of fdc25db ran the whole sign-off run (34.7
minutes at 4 threads) and the own checks:

- sign-off: **SIGNOFF PASS**, 31 checks passed (``frozen``, ``rebuilt``,
  ``goals`` and ``record`` among them). ``frozen`` first failed on the two
  swapped buffers as changes of the kept clock tree; its ``except`` list now
  names them, with the reason.
- own checks: **PASS**. Clock report at the slow corner, functional mode:
  insertion 346.4 ps (limit 350), skew 57.0 ps (limit 80), memories with their
  estimated internal delay included; reset X simulation, scan shift through
  all 16 chains (442 or 443 flip-flops), SLVT share 11.44%, hold-buffer area
  5.21% and chain imbalance 0.23% as before.

Shift-mode hold at the slow corner moved from +3.0 to +2.5 ps, on the same path
(``scan_in[11]`` into ``estimator.scheduler.inv_sigma2[3]``), whose clocks the
swaps do not touch: sign-off references the scan inputs' delay to the register
nearest the mean clock arrival, the swaps moved the mean by a few tenths of a
picosecond, and the nearest register changed.

First layout (release 1.1 as declared at e8d7978)
=================================================

The first layout placed each flip-flop on the nearest qualifying leaf, repaired
on placement estimates of every net, and routed every net again, clock nets
included. It is kept here as it was recorded.

How it was run
--------------

A clean clone of commit ba7f626 with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record`` at 8 threads. It rebuilt final4, whose
sign-off run gave SIGNOFF PASS with 29 checks passed (the lock check included)
and ``own-checks: PASS``, with every figure equal to route-final4's, so
``runs/signoff.csv`` was unchanged. This is the third clean build of final4
with the same result. The ECO stage was still being written during that build:
the clone was advanced to commit ff2554b before its ECO part began, and to
22a23b0 while its first routing attempt ran, and its ECO part stopped on an
unrouted net (attempt 4 below), which commit 9debdc5 fixes. The ECO part was
then run again in the same build folder from commit 9debdc5 with
``make eco1-signoff ECO1_ROUTE_FIRST=2 SIGNOFF_ARGS=--record``. The final4
stages read none of the files that those commits changed. ``ECO1_ROUTE_FIRST=2``
skips the routing attempt of the changed nets alone, which had stopped on the
same pin in both earlier runs. One clean ``make signoff`` of a single commit
through both layouts was therefore not run.

The patch
---------

Random simulation of the patched netlist and final4's netlist on 1,048,576
patterns found 8 changed endpoints and 5 new ones, exactly those that the
change needs:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Change
   * - ``bridge_core.bridge_rdata[0]`` to ``[4]``
     - the read word takes ``EVENTS`` at 0x17
   * - ``bridge_core.bridge_rdata[8]``
     - the revision bit of ``ID``
   * - ``bridge_core.bridge_status[0]``, ``[2]``
     - 0x17 is answered 0x01, not 0x04
   * - ``core_regs.events[0]`` to ``[4]``
     - new flip-flops

The patch has 108 gates (16 INVx1, 14 OA211x2, 14 AO21x1, 13 NAND2x1, 11
AOI21x1 and 40 others) and 5 SDFHx1 flip-flops, and it reuses 60 nets of the
layout. 48 released gates of the old cones drove nothing afterwards and were
removed. Design repair added 14 buffers on 4 nets (4 slew and 1 capacitance
violation on placement estimates) and hold repair 1 buffer. Sign-off's
``frozen`` check counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal of the ECO configuration
   * - cells_added
     - 128
     - at most 141
   * - cells_removed
     - 48
     - not bounded
   * - cells_resized
     - 0
     - not bounded
   * - cells_moved
     - 0
     - at most 0
   * - nets_rerouted
     - 21,362
     - at most 23,500

The goals were set from this run, with 10% for a different repair. It was
judged against them only in the release run below. ``frozen`` keeps ports, pins,
pin order, outline and the clock tree (the five new sinks excepted), and passed.

Clock leaves and chains
-----------------------

Each new flip-flop hangs on its own leaf of the ungated register tree. The
latest register arrives at 347.6 ps at the slow corner on final4.

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Leaf
     - Sinks arrive by
     - Least hold slack of its sinks
     - Chain, before
   * - ``events[0]``
     - clknet_leaf_261_clk_regs
     - 321.4 ps
     - 22.3 ps
     - 7, ``estimator.lane[3].fetch.read_word[18]``
   * - ``events[1]``
     - clknet_leaf_240_clk_regs
     - 320.1 ps
     - 20.7 ps
     - 9, ``estimator.lane[4].fetch.read_word[58]``
   * - ``events[2]``
     - clknet_leaf_144_clk_regs
     - 328.7 ps
     - 20.9 ps
     - 10, ``estimator.lane[5].fetch.tap_word[84]``
   * - ``events[3]``
     - clknet_leaf_262_clk_regs
     - 321.4 ps
     - 20.9 ps
     - 8, ``estimator.lane[0].fetch.memory_address[1]``
   * - ``events[4]``
     - clknet_leaf_239_clk_regs
     - 319.7 ps
     - 20.1 ps
     - 6, ``bridge_core.bridge_rdata[86]``

The chains are now 442 and 443 long (scan shift simulation of the ECO
netlist). The 39.4 µm link of ``events[4]`` is the longest.

Routing
-------

The ECO stage rerouted 3,622 nets: those of the 128 new cells and of the 2,878
released cells within 3 µm of them. Detailed routing of those nets alone stopped
each time:

1. Development run, in the same session as the edits: DRT-1231 at
   ``estimator.lane[0].mac.booth[27]/SE`` during the first iteration (6.5
   minutes, 20.4 GB), a released flip-flop far from every new cell whose scan
   enable net still had its wires. Removing that cell's four nets and routing
   again in the same session left 2,290 violations that 60 iterations did not
   reduce, on wires of the stopped route.
2. Development run, from the placed database with those four nets rerouted as
   well: 3,799 violations after the first iteration and 455 after the second,
   then DRT-1231 at ``estimator.lane[4].mac.product_carry[15]/SI``.
3. Development run, from the placed database with every wire removed and the
   guides kept: 0 violations, but the design was not fully routed.
4. Clean run: the routing of the changed nets stopped on the
   ``booth[27]/SE`` pin again, and the route of every net reached 0
   violations but left ``net12800`` without wires. That net comes from a hold
   buffer that repair had added outside the incremental global route, so it
   had no guide. Repair now runs inside the incremental global route, and the
   routing stage stops at once on a net without wires or guides.

The recorded run routed every net again on its guides: 13,460 violations after
the first iteration, 0 after the ninth, 31 minutes of detailed routing and
22.95 GB peak. The changed nets alone were therefore never routed to the end,
and the ECO did not keep the released wires. Every clock net was routed again
too, which moved the latest insertion from 347.6 to 349.3 ps.

Stage times of the recorded run (8 threads): synthesis of eco1_ref 4 minutes,
netlist patch about 2 minutes, ECO stage 2 minutes, detailed routing 34
minutes, finishing steps and stream 3.5 minutes, hand-off views 7 minutes,
sign-off run 19 minutes.

Timing before and after
-----------------------

Sign-off figures in ps, final4 from the clean build's sign-off run, final4_eco1
from the ECO's. Memory paths rest on typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - final4
     - final4_eco1
   * - Setup, functional, slow
     - +44.7
     - **-62.9**
   * - Setup, functional, typical
     - +200.7
     - +200.6
   * - Setup, functional, fast
     - +249.7
     - +249.7
   * - Setup, shift, slow / fast
     - +3,726.6 / +4,104.0
     - +3,724.4 / +4,103.1
   * - Hold, functional, slow / typical / fast
     - +29.4 / +21.6 / +8.6
     - +15.6 / +6.4 / **-2.4**
   * - Hold, shift, slow / typical / fast
     - +3.0 / +5.0 / +3.6
     - +2.3 / +4.8 / **-2.4**
   * - Clock insertion, clk, slow (own clock report)
     - 347.6
     - 349.3
   * - Skew, clk, memories included (own clock report)
     - 57.4
     - 60.0
   * - Clock slew (typical)
     - 45.3
     - 46.4
   * - Cell area (µm²), placed cells
     - 8,296.5, 58,438
     - 8,305.4, 58,518

The setup miss (2 endpoints, -74.3 ps in all) is the clear decode into
``core_regs.events[0]``::

   bridge_core.nmem_addr[4]$_DFFE_PP_/QN     0.4612  (launch leaf at 337.9 ps)
   _50645_/Y (INVx1, fanout 10)              0.6020
   eco1_g16 .. eco1_g19, eco1_g96            0.8485
   eco1_g97/Y (AND4x1, fanout 5, 21.2 fF)    0.9756
   eco1_g98/Y (AO21x1, 16.0 fF)              1.1422
   eco1_g99/Y (AOI21x1, 11.1 fF)             1.2695
   core_regs.events[0]$_SDFF_PP0_/D          1.2782  required 1.2153

Three causes add up. The leaf rule that keeps insertion under its limit put
the flip-flop on a leaf 57 ps earlier than the launching register's. The
shared clear decode (``eco1_g97``) drives all five flip-flops, which sit on
leaves up to 17 µm apart. Setup repair ran on placement estimates, where the
stage read +7.9 ps, and so did nothing. The hold miss is the new chain link
from ``events[1]`` into ``read_word[58]``, repaired to 15 ps on placement
estimates and short after the full reroute.

Release run
-----------

``signoff run signoff/jayapura_eq_eco1.toml --release`` on final4_eco1 from a
checkout of commit e8d7978 (the committed views, goals and recorded figures)
ended in SIGNOFF FAIL with 30 checks passed and ``slack`` failed, as above.
``rebuilt`` (the views in ``views/eco1`` against the ones just built),
``goals`` (9 items, the three size bounds among them), ``record`` and
``frozen`` passed. Release 1.1 is declared on that commit with the three
misses open.

Own checks
----------

``make eco1-own-checks`` on final4_eco1 passed (``own-checks: PASS``): the
four-state reset simulation on the patched RTL and on the ECO netlist, the scan
shift through all 16 chains (442 to 443 flip-flops, 7,083 in all, none off a
chain), the clock report at three corners in both modes (clk at the slow
corner: 6,794 sinks, insertion 289.3 to 349.3 ps, skew 60.0 ps, memory pins
with their estimated internal delay), SLVT share 11.44%, hold-buffer area
5.20% (5,926 hold buffers), chain imbalance 0.23% and utilization 54.74%. The
start utilization is final4's placed database, since the ECO placed only its
own cells.

What followed
-------------

The second layout (above) answers the three causes: a later leaf, a repair on
the routed layout's extraction, and routing retries of the changed nets.
