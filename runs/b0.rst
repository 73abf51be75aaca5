=====================================
b0: stepping B0, the base of release 1.2
=====================================

B0 carries release 1.1's function on release 1.0's outline and pins, with 95
groups of spare cells, eight revision cells and headroom in insertion delay and
hold for metal-only changes (the plan, section Stepping B0). It was built twice
from the committed files with 8 threads: a trial build in the working checkout,
stage by stage, and a clean ``make signoff SIGNOFF_ARGS=--release`` of one
commit in a fresh clone (section Clean run).

Clean run of commit 37fdfdf (release 1.2)
==========================================

A fresh clone of commit 37fdfdf with an empty build folder ran
``make signoff SIGNOFF_ARGS=--release`` at 8 threads. It took 77 minutes and
exited 0:

- ``make a0-start`` added a worktree of commit ccfc6bc under ``build/a0/src``
  and built A0 through global placement in 5 minutes.
- B0 went from synthesis to GDS in 47 minutes, detailed routing taking 28.9
  minutes and 24.0 GB. Every database from synthesis to the final DEF and
  netlist is bit for bit the trial build's, so every figure of the trial
  below holds for the release.
- ``make handoff`` built the views and passed its checks, and the abstract,
  the three timing models and the spare list equal those in ``views/b0``.
- The release sign-off run ended in **SIGNOFF PASS** for ``jayapura_eq_b0``
  with 31 checks passing, among them ``lock``, ``frozen`` (4 of 4 items, against
  A0's globally placed database), ``equiv``, ``lvs``, ``drc``, ``rebuilt``,
  ``record`` (21 of 21 figures within their bounds) and ``goals``. Antenna
  (the kit has no rules), levels and faults were not applicable.
- ``make own-checks`` passed: reset X simulation on the RTL and the netlist,
  scan shift through all 16 chains, the clock report in both modes at every
  corner (``clk`` 247.3 to 304.5 ps, skew 57.2 ps, at the slow corner in the
  functional mode), the layout figures (SLVT 10.83%, hold buffers 5.11%,
  chains 0.22% apart, placed utilization 52.84% without the spares), the
  revision check and its fault, and the spare check.

Release 1.2 is declared on commit 37fdfdf. The worst path of each mode from
this run is in ``runs/worst-paths-b0.txt`` and the slow-corner clock report in
``runs/clock-report-b0.txt``.

Trial build
===========

The trial build ran the flow of commit 7a1caff to GDS. Its stages were re-run
where a script changed on the way: global placement three times (a variable of
the floorplan stage, a unit conversion and the supply connections of the
dont_touch cells), detailed placement once more (the revision pairs), and the
clock tree once more after the first clock report (below). Each stage that
the layout keeps ran with the committed scripts. It routed with 0 violations.

.. list-table:: Stage times and peak memory of the trial build
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis
     - 2:02
     - 0.6 GB
   * - Floorplan, macros, taps, grid
     - 0:50
     - 1.0 GB
   * - Global placement with spare cells and scan stitching
     - 2:29
     - 1.7 GB
   * - Placement repair, detailed placement
     - 1:41
     - 1.2 GB
   * - Clock tree and its repair
     - 3:27
     - 1.7 GB
   * - Global route
     - 3:04
     - 2.4 GB
   * - Detailed route
     - 30:15
     - 24.3 GB
   * - Fill, final report, GDS
     - about 6 minutes
     - 2.6 GB

Headroom in the clock tree
--------------------------

On A0 the latest registers arrived at 347.6 ps at the slow corner, 2.4 ps
under the limit. Their clock path is eight buffer stages deep (the port's
root buffer, the register tree's root and six levels down to the leaf), and
each stage took 39 to 52 ps with LVT buffers, for example::

    clkbuf_regs_0_clk/Y     (BUFx8_ASAP7_75t_L)   44.2 ps
    clkbuf_0_clk_regs/Y     (BUFx8_ASAP7_75t_L)   39.0
    clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)  44.3
    clkbuf_2_3_0_clk_regs/Y (BUFx12_ASAP7_75t_L)  49.8
    clkbuf_3_7_0_clk_regs/Y (BUFx12_ASAP7_75t_L)  47.4
    clkbuf_5_30_0_clk_regs/Y (BUFx12_ASAP7_75t_L) 49.3
    clkbuf_leaf_238_clk_regs/Y (BUFx12_ASAP7_75t_L) 51.8
    estimator.lane[4].fetch.read_word[58]/CLK      347.6 ps

No single branch was late: 78 registers lay within 5 ps of the
latest, over several leaves, so the depth of the tree and the speed of each
stage set the figure. B0's tree takes SLVT buffers throughout. The first clock
report on the trial's clock-tree database (placement estimates, clock wires on
M5) still found one sink late: staging bank 0 in the north-west corner, fed
through a 139 µm stage of LVT memory-feed buffers, at 344.4 ps with its
internal delay. With the memory feeds on SLVT buffers too, it came to 322.3 ps
and the latest sink of ``clk`` to 329.8 ps, skew 50.8 ps.

.. list-table:: Latest arrivals of ``clk`` at the slow corner, memories with their internal delay (own clock report)
   :header-rows: 1

   * - Layout
     - Ungated registers
     - Latest sink
     - Skew
   * - A0, routed (release 1.0)
     - 298.4 to 347.6 ps
     - 347.6 ps, ungated and lane 1's gated registers
     - 57.4 ps
   * - B0 trial, clock-tree database, LVT memory feeds
     - 281.0 to 329.2 ps
     - 344.4 ps, staging bank 0
     - 63.4 ps
   * - B0 trial, clock-tree database
     - 279.7 to 325.4 ps
     - 329.8 ps
     - 50.8 ps
   * - B0 trial, routed
     - 256.7 to 293.0 ps
     - 304.5 ps, lane 0's second clock-gate copy
     - 57.2 ps

Headroom in hold
----------------

A0's worst shift-mode hold paths at sign-off were tester inputs into late
registers (``scan_in[11]`` to ``estimator.scheduler.inv_sigma2[3]``, +3.0 ps at
the slow corner). A port's budget counts from the register nearest the mean
clock arrival, so an input into a register 31 ps later than that one loses the
31 ps. The shift-mode hold repair had given them 20 ps on placement estimates.
It now repairs the tester inputs to 30 ps. On the trial, the worst shift-mode
hold path is a ring output at the fast corner (+8.9 ps), and no scan input is
among the worst.

Trial sign-off run
==================

``signoff run signoff/jayapura_eq_b0.toml --record`` on the trial layout passed
29 checks with the spare and revision cells in the layout, among them
``equiv``, ``lvs``, ``drc``, ``rtl``, ``gatesim``, ``crossings``,
``rebuilt`` and ``goals``, and failed ``frozen`` on pins alone: against A0's
floorplan database 148 of the 150 pins had moved. The flow places the pins
again after the first global placement, within the floorplan's constraints,
because ORFS drops ``FOOTPRINT_TCL`` after the floorplan stage. Against A0's
globally placed database and against its routed one no pin of B0 differs, so
the ``[frozen]`` start became A0's globally placed database (``make
a0-start``), and ``--only frozen`` then passed (4 of 4 items). The run wrote
B0's 19 figures to ``runs/signoff.csv``.

.. list-table:: B0 (trial) beside A0 (release 1.0)
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Setup, functional mode, slow corner
     - +44.7 ps
     - +23.2 ps
   * - Hold, functional mode, fast, slow, typical corner
     - +8.6 ps at the fast corner
     - +9.8, +37.3, +23.1 ps
   * - Hold, shift mode, fast, slow, typical corner
     - +3.6, +3.0 ps (fast, slow)
     - +8.9, +37.3, +22.7 ps
   * - Insertion delay and skew of ``clk``, slow corner (own clock report)
     - 347.6 ps, 57.4 ps
     - 304.5 ps, 57.2 ps
   * - Clock-pin slew, typical corner
     - 45.3 ps
     - 48.8 ps
   * - Logic cells, placed cells
     - 48,638, 58,438
     - 48,778, 60,151
   * - Spare cells
     - none
     - 1,425 in 95 groups, 188.37 µm²
   * - SLVT share, hold-buffer area
     - 11.45%, 5.21%
     - 10.83%, 5.11% (5,967 buffers)
   * - Placed utilization without spares, routed utilization
     - 52.81%, 54.71%
     - 52.84%, 55.29%
   * - Power (workload), static IR drop
     - 67.4 mW, 1.51%
     - 69.2 mW, 1.56%
   * - Scan chains
     - 16 of 442 or 443
     - 16 of 454 or 455

Setup lost 21.5 ps. The worst path is the core reset synchronizer's second
stage into the enables of the equalizer's clock-gate copies, whose clock comes
three stages after the port against the register's six, so a faster tree
leaves it less of the period.

Own checks on the trial
-----------------------

``make own-checks`` passed the reset X simulation on the RTL and the netlist,
the scan shift through all 16 chains, the clock report in both modes at every
corner, the layout figures and the revision check, including its fault: on a
copy of the layout without ``revision_opposite_3`` the check fails with "bit 3:
no opposite cell". The spare check failed at first on all 100 spare
flip-flops, because hold buffers now stand between a spare's QN and the next
link's SI; it follows chain links through buffers now, as the scan check does,
and passes. The scan shift simulation also ran on the stitched placed netlist
(written from ``3_place.odb``) ahead of the clock tree, and passed with chains
of 454 and 455 flip-flops.

.. figure:: images/b0_spares.png
   :width: 100%

   The routed B0 layout, with each spare cell marked in red (``make
   spare-picture``, drawn from the GDS and the spare list).

Metal-only trials
=================

This held-wire step stays in the repository (``flow/metal*.tcl``, the
``metal-*`` targets of ``flow/metal.mk``) as a tried method. No target of the
B1 flow uses it: release 1.3 routes its change with the router's incremental
mode (the b1 run record).

The metal-only route step (the plan, section Stepping B0, Metal-only route)
was tried on scratch copies of B0's routed layout, whose databases equal the
release's. Since the null change on A0, the step runs the router's checker
around the changed nets after the splice and fails on any marker there
(the metal-null-a0 run record, section Rule check after the splice). Neither
trial reached a releasable layout. Each routed to 0 violations in its first
round, kept every other net's wires and passed the splice's checks, and each
was then stopped by the new rule check. A second round, with the marked areas
blocked, did not converge. The commands were, with a scratch flow folder that
holds B0's final files as variant ``b0``::

   make metal-null METAL_WORK_HOME=<flow folder> METAL_BASE_VARIANT=b0 METAL_VARIANT=b0_null
   make metal-spare-trial METAL_WORK_HOME=<flow folder> METAL_BASE_VARIANT=b0 METAL_VARIANT=b0_spare2 METAL_SPARE_SKIP=068
   make metal-reroute METAL_WORK_HOME=<flow folder> METAL_VARIANT=<variant> METAL_SDC=<b0's 6_final.sdc>

Null change
-----------

The pick found 58,525 candidate nets and took one in each of 353 of the 384
bins: 353 nets with 1,403 pins. The first round routed them in 18.8 minutes at
4 threads and 22.2 GB, with 390, 29, 2 and then 0 violations. No changed net
was open and no changed wire overlapped another net or pin. The rule check then
found 56 markers on 27 of the changed nets::

   metal check: 353 changed nets reach 66 tiles of 25 um
   metal check: 66 tiles checked, 56 markers on changed nets, 282 between held nets only (362 s)
   Error: metal_check.tcl, 139 metal check: FAIL, 56 markers on changed nets

They were 32 Corner Spacing, 18 Lef58EolKeepOut, 3 Lef58SpacingEndOfLine and 3
Metal Spacing markers, each between a changed wire and a held one. The second
round routed the 27 nets with the 56 areas blocked and went from 169 to 6
violations in seven iterations, then stayed between 6 and 11 up to the
fifteenth, at 10.6 GB. It was stopped there for lack of time, so the null
change on B0 has no finished layout, sign-off DRC, LVS or timing.

Spare trial
-----------

``flow/metal_spare_trial.tcl`` picks five groups on a copy of B0's final
database: the one with the most connected signal pins of other cells within
8 um of its tie cell, and the one nearest each quarter point of the core. In
each group it wires all 14 spare cells into one chain: three nearby signal nets
(two to four pins, no scan, clock or port pin) feed the inverters, gates and
buffer in turn, and the chain ends on both flip-flops' D. Every input leaves
the group's tie net, and every output drives a spare input or a D pin. A spare
flip-flop's QN already drives the next link's SI, so the function does not
change. This gives 60 new nets and 15 existing nets with new loads, so 75 nets
are routed.

.. list-table:: Groups of the spare trial, figures within 8 um of the group
   :header-rows: 1

   * - Group
     - Place (um)
     - Signal pins
     - Logic cell area (um²)
     - Picked as
   * - 050
     - 230.0, 60.5
     - 3,785 (most of 95)
     - 121.8
     - densest
   * - 029
     - 62.3, 44.0
     - 3,077
     - 134.8
     - south-west quarter
   * - 023
     - 196.1, 27.5
     - 3,422
     - 142.3
     - south-east quarter
   * - 068
     - 77.7, 94.5
     - 894
     - 44.3
     - north-west quarter, first run only
   * - 078
     - 77.8, 111.0
     - 28
     - 1.6
     - north-west quarter, in place of 068
   * - 081
     - 212.6, 111.2
     - 590
     - 21.0
     - north-east quarter

The first run (variant b0_spare) ended its 64 iterations with one violation,
after 5.8 minutes and 7.2 GB::

   violation type: Short
     srcs: net:spare_068_sdfh_1_scan net:spare_068_trial_buf_0
     bbox = (80.1270, 94.5360) - (80.1950, 94.5540) on Layer M2

The held scan net from ``spare_068_sdfh_1/QN`` runs on M2 from x 80.136 to
80.658 um at y 94.536 to 94.554 um, straight over the lower bar of
``spare_068_buf_0/Y`` (M1, x 80.173 to 80.385, y 94.527 to 94.545). The base's
router laid it there because Y was open. A spare output can therefore lie
under a held wire, and the metal-only route cannot reach it without moving
that wire. This must be fixed in the base, for example by keeping the spare
pins' M2 tracks free while B0 is routed. The second run left group 068 out
(``METAL_SPARE_SKIP``), and group 078 took its place. It routed in 1.9 minutes
and 5.3 GB with 30, 6, 4, 2, 2 and 0 violations, with no open and no overlap.
The rule check then failed on five Corner Spacing markers, one each on
``spare_029_trial_inv_1``, ``_10031_``, ``spare_023_trial_aoi22_0``,
``spare_050_trial_inv_1`` and ``spare_050_trial_nor2_1``. The second round
routed those five nets in 6.4 minutes and 8.0 GB and ended with one
Lef58EolKeepOut violation between ``spare_050_trial_inv_1`` and the obstruction
that blocked its own marker. No run of either trial stopped on a pin without
an access point (DRT-1231).

To measure what the check does not, the first round of the second run was
repeated (variant b0_spare3, with the same five markers) and finished
regardless as variant b0_spare3x. That layout is not releasable.
``make metal-compare`` found every one of the 59,518 nets outside the 80 touched
ones (the 75 routed nets and the five tie nets left with their driver alone)
with the wires that B0 has. ``signoff run`` of B0's configuration, with
``[files]`` pointed at the scratch layout in a copy outside the repository
(``--only drc,lvs``), passed LVS and failed DRC on five corner-spacing markers::

   PASS  lvs          7 of 7 items passed, 82 s
   FAIL  drc          3 of 5 items passed, 208 s
         fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (229.78, 61.46) in jayapura_eq, (196.77, 27.60) in jayapura_eq; stock blocks have none
         fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (230.43, 61.19) in jayapura_eq, (63.31, 44.39) in jayapura_eq, (195.51, 27.69) in jayapura_eq; stock blocks have none
         note: the deck ran on 79 of the die's 392 windows; --seed draws others

Four of them are markers that the rule check had reported. The fifth, between
``net5332`` and ``equalizer.power_tree\[0\]``, was missed by the check because
it read a marker's sources as a Tcl list, which drops the backslashes of an
escaped name, so the net did not match the changed list. With that fixed, the
check finds ten markers on that layout, this one among them. On A0's null
change it finds 36 where the first version found 35. B0's null change was
counted by the first version only, so its 56 may be too few.

Both layouts were extracted in the same way, and the clock report and the worst
hold slack were read at one corner a session, as ``make metal-null-timing``
does. B0's own figures from this measurement equal its sign-off figures.

.. list-table:: Metal-only trials on B0
   :header-rows: 1

   * - Figure
     - B0
     - Null change (b0_null)
     - Spare trial with group 068 (b0_spare)
     - Spare trial with group 078 (b0_spare2, b0_spare3x)
   * - Nets routed
     - none
     - 353 (1,403 pins)
     - 75
     - 75
   * - Routing session, first round
     - none
     - 18.8 min, 22.2 GB
     - 5.8 min, 7.2 GB
     - 1.9 min, 5.3 GB
   * - Router violations, first round
     - 0
     - 0
     - **1** (short at ``spare_068_buf_0/Y``)
     - 0
   * - Rule check, markers on changed nets
     - none
     - **56** (first version)
     - not reached
     - **5** (first version), **10** (fixed)
   * - Second round
     - none
     - **6 to 11** violations after 15 iterations, stopped
     - not run
     - **1** violation after 64 iterations
   * - Other nets' wires against B0
     - none
     - not compared
     - not compared
     - 59,518 compared, 0 differ
   * - Sign-off DRC, LVS
     - pass, pass
     - not run
     - not run
     - **fail** (5 markers), pass
   * - Insertion delay and skew of ``clk``, slow corner
     - 304.5 ps, 57.2 ps
     - not run
     - not run
     - 304.5 ps, 57.2 ps
   * - Hold, functional mode, fast and slow corner
     - +9.8 ps, +37.3 ps
     - not run
     - not run
     - +9.8 ps, +37.3 ps
   * - Hold, shift mode, fast and slow corner
     - +8.9 ps, +37.3 ps
     - not run
     - not run
     - **-15.7 ps**, +6.2 ps, both at ``spare_081_sdfh_1/D``

The spare trial left the clock tree and the functional hold as they were, but
its new path into ``spare_081_sdfh_1/D`` misses hold in the shift mode at the
fast corner. Its cause was not looked at. A real change that uses a spare
flip-flop must therefore be timed in both modes before it is routed.

What failed or went unchecked:

- No trial ended in a releasable layout. The rule check caught the markers
  that the router misses against special wires, but its second round did not
  converge, so the step still cannot release a metal change.
- The null change on B0 was not finished, compared, signed off or timed.
- The spare trial's layout was finished and judged in spite of its markers, as
  an evidence run only.
- Group 068 cannot be reached, because a held wire covers a spare output pin.
  The other 94 groups were not looked at for the same case.
- The sign-off DRC samples 79 of 392 windows, so a pass there does not cover
  every changed net. Only the rule check looks at all of them. The sign-off
  ``routing`` check, which runs the router's checker over the whole die, was
  not run on either trial.
