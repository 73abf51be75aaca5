=====================================================
route-final4: clean make signoff of commit 2763377
=====================================================

The final4 variant is the RTL of commit 2c7948e laid out with the flow of
commit 2763377, which adds to route-final3's flow a 25% slew margin in design
repair. It was built by one ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone at ``/work/rel_b``, beside the specification's lock, with an empty
build folder (a link to a fresh folder under ``/var/cache``) and the pinned 8
threads. The run took 5,565 s from synthesis to the end of the own checks and
exited 0. Every timing figure touching the memories rests on their
typical-only views and on their estimated internal clock delay, and is an
estimate.

Verdict::

   SIGNOFF PASS jayapura_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed (2 of 2). ``record`` is not applicable in a run with
``--record``, which wrote ``runs/signoff.csv``. ``rebuilt`` had no view to
check in commit 2763377. The hand-off views of this run were then committed
(commit ccfc6bc) and named under ``[[rebuilt]]``, and ``signoff run
signoff/jayapura_eq.toml --release`` ran on the same layout from a checkout of
ccfc6bc (below).

Stage times (s) and peak memory (MB) from the flow's logs::

   1_synth       14    787    3_3_place_gp    153   1612    4_1_cts    270   1651
   5_1_grt      227   2236    5_2_route      2161  23097    6_report   157   2609

Global routing had no overflow. Detailed routing violations by iteration were
13,267, 1,496, 672, 25, 3, 3 and 0. The clock-tree stage read +7.9 ps of setup
and +15.0 ps of hold on placement estimates.

Repeat build
============

A second clean clone of the same commit (``/work/rel_c``) was built with the
same make targets, stage by stage so that its detailed routing followed the
first build's (the machine holds one detailed route at a time): ``make cts``,
``make redo-5_1_grt``, then ``make redo-5_2_route redo-5_3_fillcell
redo-5_route redo-5_route.sdc``, ``make do-finish`` and ``make redo-gds``.
``make compare-builds`` on the two build folders::

   1_2_yosys.v: equal (identical files)
   ...
   5_2_route.odb: equal (identical files)
   6_final.odb: equal (identical files)
   compare: 22 stages compared, 0 differ or are missing

The final netlists are identical too. The two GDS files differ only in the
date fields of their library and structure headers, and the SPEF files in
their date line. The cause of the earlier difference between builds was the
pin placement script, which sorted port objects (their memory addresses)
rather than port names, so that the pin order changed with the checkout's path
(commit 8dd28aa).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command unless noted)
     - final2
     - final3
     - final4
   * - Verdict
     - PASS (stage by stage)
     - FAIL (electrical, record)
     - PASS (clean make signoff)
   * - setup_slack_func_SS_ns
     - 0.015412
     - 0.050272
     - 0.044732
   * - hold_slack_func_FF_ns
     - 0.00479
     - 0.009184
     - 0.008583
   * - hold_slack_shift_SS_ns, hold_slack_shift_FF_ns
     - not recorded, 0.004341
     - 0.022986, 0.009184
     - 0.003029, 0.003626
   * - clock_slew_ps (typical, limit 60)
     - 48.249
     - 43.914
     - 45.296
   * - electrical
     - pass
     - slew over at 48 pins of one net
     - pass
   * - clock_skew_ns (shift mode, both trees)
     - 0.107
     - 0.104
     - 0.114
   * - power_mw, ir_drop_pct
     - 66.86, 1.509
     - 67.47, 1.513
     - 67.42, 1.513
   * - cell_area_um2, utilisation_pct
     - 8,274.4, 54.65
     - 8,288.1, 54.69
     - 8,296.5, 54.71
   * - Own clock report, clk insertion (slow, memories with internal delay)
     - 282.9 to 378.3 ps
     - 282.8 to 343.7 ps
     - 290.2 to 347.6 ps
   * - Own clock report, clk skew (same sinks)
     - 95.4 ps
     - 60.8 ps
     - 57.4 ps
   * - Hold buffers (tree stage, shift session, global route)
     - 3,060, 4,069, 20
     - 1,834, 4,209, 1
     - 1,792, 4,126, 7
   * - Hold-buffer area (own layout figures)
     - 6.30% (7,149)
     - 5.32% (6,044)
     - 5.21% (5,925)
   * - SLVT share (own layout figures)
     - 4.16%
     - 11.45%
     - 11.45%
   * - Placed utilization before the tree (own layout figures)
     - 52.53%
     - not recorded
     - 52.81%

final2's clock figures here are its clock report read again with the memory
internal delay added (it was signed off with 0 ps).

Own checks (``own-checks: PASS``): the four-state reset simulation on the
RTL and the routed netlist, scan shift through all 16 chains (442 or 443
flops, 10 lockup latches, every bit arrived), the clock report at the slow,
fast and typical corners in both modes (the functional slow corner held to the
limits), and the layout figures (chains 0.23% apart, no flop off a chain).

Clock report excerpt, slow corner, functional mode (the full excerpt is
``runs/clock-report-final4.txt``)::

   estimator.lane[0].fetch.memory.macro/clk         fakeram_256x128  clk          259.1     64.3    323.4
   estimator.lane[3].fetch.memory.macro/clk         fakeram_256x128  clk          227.9     64.3    292.2
   input_stage.staging.gen_bank[1].bank.macro/clk   fakeram7_256x32  clk          276.2     52.7    328.9
     clock          sinks  min insert  max insert      skew
     clk             6789       290.2       347.6      57.4
     ring_clk         313       232.6       292.9      60.3

The memory pins arrive with their internal delay between 291.7 and 328.9 ps,
inside the registers' 298.4 to 347.6 ps. The latest sinks are ungated
registers and the registers behind lane 1's clock gate, so the insertion delay
is 2.4 ps under its limit, not set by the memories.

Worst paths
===========

``runs/worst-paths-final4.txt`` holds the worst path of each mode and check.

* Setup, functional mode, slow corner, +44.7 ps: the scheduler's tap slot to a
  lane's operand register (``estimator.scheduler.tap_slot[1]`` to
  ``estimator.lane[3].mac.two_operand[4]``). The bridge's read-back path of
  final2 (+15.4 ps) is gone with the register stage, and the clock gates'
  enables, which came next, rose from +1.6 to +29.7 ps at the clock-tree stage
  (trials t1b and t1c, placement estimates) once the core reset
  synchronizer's second stage was clocked one tree level early. Setup now keeps 4.6% of the period.
* Hold, functional mode, fast corner, +8.6 ps: staging data into a staging
  memory (``input_stage.stage_data[19]`` to ``gen_bank[2]``).
* Hold, shift mode, +3.0 ps (slow) and +3.6 ps (fast corner): a scan input
  port to its first register (``scan_in[11]``).

Shift-mode hold repair
======================

Ordering the chains by clock group, with a lockup latch at each of the 10
crossings, did not lower the shift-mode hold repair: 4,126 buffers against
4,069 on final2, with 128 more registers. On the trial t1's clock-tree
database, 1,880 of the 3,621 scan inputs of ungated registers had 15 to 20 ps
of hold slack at the fast corner before repair and 4 had less (gated
registers were not timed in that check), so the count comes from the 20 ps
shift-mode hold margin rather than from the chain order. The margin stays: the
shift hold slack at sign-off is +3.0 ps with it. The total hold-buffer area
fell from 6.30% to 5.21%, because the memory clocks, now early, need fewer
buffers at the memory inputs.

Release run
===========

``signoff run signoff/jayapura_eq.toml --release --out build/signoff_release
-j 8`` in the clone, checked out at commit ccfc6bc (the final4 views under
``[[rebuilt]]`` and this run's ``runs/signoff.csv``), judged the same final4
layout and its ``make handoff`` views::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jayapura_eq: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0 is commit ccfc6bc.

What was not run or is open
===========================

* The post-route ECO stage has not routed a layout to the end
  (:doc:`eco-final`).
* The memory internal delay is an estimate, and the timing analysis times
  each memory from its pin with the kit's typical-only arcs.

.. image:: images/route_final4_routing.png
