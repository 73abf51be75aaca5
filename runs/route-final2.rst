================================================
route-final2: the signed-off layout
================================================

The final2 variant is the frozen RTL (commit c504058) laid out with the flow
of commit 8f43c15, which adds to the route-final flow design repair on the
test-control nets and a 10% slew margin (``SLEW_MARGIN``). It ran in a fresh
clone with an empty build folder and 8 threads, stage by stage so that its
detailed routing would not overlap another run's (the machine holds one
detailed route at a time): ``make place-report``, ``make do-cts``, ``make
redo-5_1_grt``, ``make redo-5_2_route redo-5_3_fillcell redo-5_route
redo-5_route.sdc``, ``make do-finish``, ``make redo-gds``, then ``make
signoff-layout`` (the whole sign-off run and the own checks) with
FLOW_VARIANT=final2. The commands of each stage are those that ``make
signoff`` runs. The sign-off run was then repeated with ``--record``
(``signoff run signoff/jayapura_eq.toml -D variant=final2 --record``) after
the pending rows were removed, which wrote ``runs/signoff.csv``. Every timing
figure touching the memories rests on their typical-only views and is an
estimate.

Verdict of the recorded run::

   SIGNOFF PASS jayapura_eq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(lock is not applicable in a clone without the specification's lock folder;
the project's lock step in ``make ci`` runs ``signoff lock`` the same way.)
The first sign-off run of this layout failed only because every row of
``signoff/pending`` failed nothing any more, and because its figures had
moved from the freeze run's ``runs/signoff.csv``.

Stage times (the flow's logs)::

   1_2_yosys     1:41    3_3_place_gp   2:23    4_1_cts    3:14
   5_1_grt       3:34    5_2_route     30:12    6_report   2:15
   5_2_route peak memory 23,792,552 KB

Detailed routing violations by iteration were 13,916, 1,231, 632, 5 and 0.
Global routing had no overflow::

   Total          4336717        596405           13.75%             0 /  0 /  0

Placement (slow corner, placement parasitics): WNS +49.1 ps, TNS 0.

Clock tree stage (flow log, placement estimates)::

   Clock tree: slew repair split 8 nets and resized 14 drivers
   Clock tree: clk latest arrival 392.6 ps, skew 79.1 ps; buffer delaybuf_0_clk (38.2 ps) taken out for 392.6 ps and 79.1 ps
   Clock tree: 3 buffers taken out
   Clock tree: after timing repair
   worst slack max 1.3
   worst slack min 14.9
   Shift hold: after repair
   worst slack min 15.9

Hold buffers: 3,060 at the clock tree (functional mode, both corners), 4,069
in the shift-mode session and 20 at global routing.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command unless noted)
     - final
     - final2
   * - Verdict
     - FAIL
     - PASS
   * - setup_slack_func_SS_ns
     - 0.025701
     - 0.015412
   * - hold_slack_func_FF_ns
     - 0.001965
     - 0.00479
   * - hold_slack_shift_FF_ns
     - -0.002478
     - 0.004341
   * - clock_slew_ps (typical, limit 60)
     - 53.571
     - 48.249
   * - electrical (slew, capacitance, fanout, port buffers)
     - slew over at 13 to 22 pins
     - pass
   * - port_skew_ns
     - 0.0682
     - 0.0751
   * - ir_drop_pct
     - 1.511
     - 1.509
   * - power_mw
     - 66.91
     - 66.86
   * - cell_area_um2
     - 8,258.3
     - 8,274.4
   * - utilisation_pct
     - 54.60
     - 54.65
   * - drc, lvs, equiv, gatesim, rtl, crossings
     - pass
     - pass
   * - Own clock report, clk insertion (slow, memories included)
     - 279.6 to 338.5 ps
     - 282.9 to 341.6 ps
   * - Own clock report, clk skew (slow, memories included)
     - 58.8 ps
     - 58.7 ps
   * - Own layout figures: SLVT, hold-buffer area
     - 4.19%, 6.24%
     - 4.16%, 6.30% (7,149 hold buffers)
   * - Own layout figures: placed utilization (before the tree)
     - not recorded
     - 52.53%

The own checks passed: the four-state reset simulation on the RTL and the
routed netlist (each reset alone and both), scan shift through all 16 chains
on the routed netlist (434 or 435 flops each, one lockup latch in chain 15,
every bit arrived), the clock report at the slow, fast and typical corners in
both modes, and the layout figures. The clock report's memory internal delay
is 0 ps, an estimate.

Excerpts: ``runs/worst-paths-final2.txt`` (the worst path of each mode and
check from the recorded run) and ``runs/clock-report-final2.txt``, both
written by ``scripts/report_excerpts.py``.

Margins that are thin: setup at the slow corner +15.4 ps, functional hold at
the fast corner +4.8 ps and shift hold +4.3 ps, all on the memories'
typical-only views. The setup margin is 10 ps below route-final's; the slew
margin added buffers on the placed design, and the clock-tree stage's
estimate came out at +1.3 ps, against +14.8 ps for route-final.

.. image:: images/route_final2_routing.png
