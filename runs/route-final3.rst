=================================================
route-final3: one make signoff of commit 552702a
=================================================

The final3 variant is the RTL of commit 2c7948e (the frozen RTL with a
register stage in the bridge's response) laid out with the flow of commit
552702a by one ``make signoff`` in a clean clone beside the specification's
lock, with an empty build folder and 8 threads. It took 5,977 s from the
start to the end of the own checks. It was the first run of this issue's
flow changes: memory clock pins hung early by their estimated internal delay,
the core reset synchronizer's second stage clocked one level early, scan
chains ordered by clock group, and pins sorted by name.

Verdict::

   SIGNOFF FAIL jayapura_eq (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed (2 of 2). ``record`` failed because setup moved from
final2's recorded +15.4 ps to +50.3 ps. ``electrical`` failed on slew at one
net::

   fail slew/func/SS: 48 pins over; worst _52304_/A2 0.3534 ns (at most 0.32), _52337_/C 0.3534 ns (at most 0.32)
   fail slew/func/FF: 63 pins over; worst _52304_/A2 0.3683 ns (at most 0.32), _52337_/C 0.3683 ns (at most 0.32)

The net is ``net5455``, 124 loads in a 10 by 12 µm area driven by a
BUFx10 that placement repair had inserted. The global-route repair at a 10%
slew margin (``repair_design -slew_margin 10``, one violation found
elsewhere) left it under its target, so its estimate was at most 0.288 ns,
and routing took it 23% higher. The flow of commit 2763377 raises the margin
to 25% (route-final4).

The own checks passed: the four-state reset simulation (RTL and routed
netlist), scan shift through all 16 chains (442 or 443 flops, 10 lockup
latches), the clock report in both modes at every corner, and the layout
figures. Global routing had no overflow, and detailed routing went from
13,107 violations through 1,384, 643 and 19 to 0.

Stage times (s) and peak memory (MB) from the flow's logs::

   1_synth       19    786    3_3_place_gp    175   1613    4_1_cts    276   1651
   5_1_grt      264   2326    5_2_route      2309  23076    6_report   170   2552

Figures against final2 (sign-off command unless noted):

.. list-table::
   :header-rows: 1

   * - Figure
     - final2
     - final3
   * - setup_slack_func_SS_ns
     - 0.015412
     - 0.050272
   * - hold_slack_func_FF_ns
     - 0.00479
     - 0.009184
   * - hold_slack_shift_FF_ns
     - 0.004341
     - 0.009184
   * - clock_slew_ps (typical, limit 60)
     - 48.249
     - 43.914
   * - electrical
     - pass
     - slew over at 48 pins of one net
   * - clock_skew_ns (shift mode, both trees)
     - 0.107
     - 0.104
   * - power_mw, ir_drop_pct
     - 66.86, 1.509
     - 67.47, 1.513
   * - cell_area_um2, utilisation_pct
     - 8,274.4, 54.65
     - 8,288.1, 54.69
   * - Own clock report, clk insertion (slow, memories with internal delay)
     - 282.9 to 378.3 ps with the delay added (282.9 to 341.6 at 0 ps)
     - 282.8 to 343.7 ps
   * - Own clock report, clk skew (same)
     - 95.4 ps with the delay added (58.7 at 0 ps)
     - 60.8 ps
   * - Hold buffers at the tree, in shift mode, at global route
     - 3,060, 4,069, 20 (7,149, 6.30% of cell area)
     - 1,834, 4,209, 1 (6,044, 5.32%)
   * - SLVT share
     - 4.16%
     - 11.45%

The memory clock pins arrived 218.5 to 271.5 ps (internal delay added: 282.8
to 327.2 ps), inside the registers' 293.6 to 343.7 ps, so the latest ungated
register still sets the insertion delay. Hanging the memories early cut the
functional hold buffers by 1,226, most of them at memory inputs.
