=====================================================
route-final: make signoff from a clean checkout
=====================================================

The final variant is one ``make signoff FLOW_VARIANT=final
SIGNOFF_OUT=build/signoff_final`` in a fresh clone of commit 81428ce (the
frozen RTL of commit c504058, the flow with the clock-tree slew split and
delay-buffer trim), with an empty build folder and 8 threads: synthesis,
floorplan, placement, clock tree, shift-mode hold repair, routing, fill,
final report and GDS, then ``signoff run signoff/jayapura_eq.toml -D
variant=final`` in full and the project's own checks. The run took 52 minutes
to the final report (06:37 to 07:29) and about 25 more for GDS, sign-off and
own checks. Every timing figure touching the memories rests on their
typical-only views and is an estimate.

Stage times (the flow's logs)::

   1_2_yosys         1:41    3_3_place_gp      2:52    4_1_cts     4:13
   5_1_grt           3:18    5_2_route        31:27    6_report    2:43
   5_2_route peak memory 23,457,720 KB

Detailed routing violations by iteration were 13,678, 1,183, 630, 14, 1, 1
and 0. Global routing had no overflow::

   Total          4336737        595706           13.74%             0 /  0 /  0

Clock tree stage (flow log, placement estimates, slow corner)::

   Clock tree: slew repair split 11 nets and resized 14 drivers
   Clock tree: clk latest arrival 405.7 ps, skew 89.0 ps; buffer delaybuf_6_clk (40.7 ps) taken out for 383.2 ps and 76.3 ps
   Clock tree: 5 buffers taken out
   Clock tree: after timing repair
   worst slack max 14.8
   worst slack min 14.8

Verdict: SIGNOFF FAIL, 24 checks passed; slack, clocks, electrical and record
failed. The clocks failure and one each under slack and electrical are pending
rows of the freeze layout that this layout no longer fails, which the command
reports as rows to remove; record failed because the figures moved from the
freeze run's ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command unless noted)
     - freeze
     - final
   * - setup_slack_func_SS_ns
     - 0.01933
     - 0.025701
   * - hold_slack_func_FF_ns
     - -0.00295
     - 0.001965
   * - hold_slack_shift_FF_ns
     - -0.070584
     - -0.002478 (2 of 15,071 endpoints)
   * - clock_slew_ps (typical)
     - 72.101
     - 53.571
   * - electrical slew (worst pin, slow corner)
     - 0.961 ns at a clock-gate SE pin
     - 0.459 ns at a load of a test_mode inverter; 13 to 22 pins over
   * - port_buffers
     - 9 scan_out ports without a buffer
     - pass
   * - ir_drop_pct
     - 1.474
     - 1.511
   * - power_mw
     - 66.90
     - 66.91
   * - cell_area_um2
     - 7,906.0
     - 8,258.3
   * - utilisation_pct
     - 53.63
     - 54.60
   * - drc, lvs, equiv, gatesim, rtl
     - pass
     - pass
   * - Own clock report, clk insertion (slow, memories included)
     - 279.8 to 361.4 ps
     - 279.6 to 338.5 ps
   * - Own clock report, clk skew (slow, memories included)
     - 81.6 ps
     - 58.8 ps
   * - Own layout figures: SLVT, hold-buffer area
     - 4.54%, 2.03%
     - 4.19%, 6.24% (7,069 hold buffers)
   * - Own layout figures: chains
     - 16, 0.23% apart
     - 16 of 434 or 435 flops, one lockup latch

Failing items of the sign-off run::

   fail slew/func/SS: 13 pins over; worst _59592_/A 0.4594 ns (at most 0.32)
   fail slew/func/TT: 14 pins over; worst _55933_/B 0.3288 ns (at most 0.32)
   fail slew/func/FF: 22 pins over; worst _55933_/B 0.346 ns (at most 0.32)
   (the same in shift mode)
   fail hold/shift/FF: -0.002478 ns (at least 0), scan_in[1] to
        input_stage.staging.bank_data[92]$_DFFE_PP_/SI; 2 of 15071 endpoints miss

Diagnosis. The worst slew is on the net of an inverter of ``test_mode``
(``_58862_``, INVx1) whose four loads lie up to 150 µm apart; both modes hold
``test_mode`` by case analysis, so the flow's design repair never saw the
net. The others are the far loads of a 57-load net (``net6673``, BUFx10,
within 27 x 15 µm) whose driver slew is 73 ps and whose routed wire brings its
far pins to 0.327 ns at the slow corner; design repair had judged it on
placement estimates. The flow's own SPEF gives the same 0.327 ns as sign-off
on that pin. The shift hold misses are 2.5 ps at two scan inputs' first flops,
inside the 20 ps margin of the flow's repair on estimates.

The clock fixes of commit 81428ce worked: the typical-corner clock-pin slew
came under its limit (53.6 ps against 60), and the own clock report passed at
every corner and mode (insertion 338.5 ps, skew 58.8 ps at the slow corner).
The functional hold at the memory inputs passed with the 15 ps flow margin.
The shift-mode repair that now times the registers behind clock gates placed
3,793 hold buffers at the clock tree (3,452 endpoints inside the 20 ps
margin), which took the hold buffers from 2.03% to 6.24% of the cell area
(limit under 10%).

The own checks (make own-checks, part of the target) passed: the four-state
reset simulation on the RTL and the routed netlist (each reset alone and both,
no unknown control output), scan shift through all 16 chains on the routed
netlist (every bit arrived), the clock report at three corners in both modes,
and the layout figures.

What came next: commit 8f43c15 repairs the test-control nets in the flow with
a 10% slew margin, and that flow made the signed-off layout
(:doc:`route-final2`). A post-route ECO of this layout was tried and stopped
(:doc:`eco-final`).
