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
