Power of B1 at full load
========================

Release 1.3 (stepping B1, commit 17619fa) was measured with sign-off's power
and ir checks on three windows of the workload run: the traffic window from
its FIGURE ``traffic_start_ns`` (86,919.3 ns) to its FIGURE ``traffic_end_ns``
(91,583.5 ns), the idle phase before the traffic window (power-on and ring
programming, core idle), and the whole run that every earlier release signed
off. The layout is the one that the clean release run of 17619fa built, and
its whole-run figure equals that run's sign-off figure to the last digit.
Power and IR are estimates that rest on the memories' views (see Memories
below).

Commands, from a checkout of 17619fa with that release run's build folder::

    signoff run signoff/measure/b1_traffic.toml --only power,ir --out .../traffic -j 4
    signoff run signoff/measure/b1_idle.toml --only power,ir --out .../idle -j 4
    signoff run signoff/jayapura_eq_b1.toml --only power,ir --out .../whole -j 4
    python3 scripts/power_breakdown.py --netlist .../b1/6_final.v --instances .../power/instances.tsv --report .../report.json

``make b1-power`` repeats the three runs and the breakdowns (the measurement
configurations are committed under ``signoff/measure``); with ``B1_BUILD``
unset it first rebuilds release 1.3 in a worktree. The three runs above were
made directly and ``make b1-power`` itself was not run.

Sign-off figures
----------------

Typical corner, functional mode, clk at 0.9766 ns, ring_clk at 10 ns, 100% of
206,239 pins annotated. Standard cells are ``power_mw`` less
``macro_power_mw``.

.. list-table:: B1 by window (mW, IR in % of 0.7 V)
   :header-rows: 1

   * - Figure
     - Traffic
     - Idle
     - Whole run
   * - ``power_mw``
     - 93.306
     - 67.932
     - 69.203
   * - ``macro_power_mw``
     - 55.906
     - 55.752
     - 55.759
   * - standard cells
     - **37.400**
     - 12.180
     - 13.443
   * - ``internal_power_mw``
     - 62.497
     - 47.979
     - 48.712
   * - ``switching_power_mw``
     - 13.487
     - 2.574
     - 3.121
   * - ``leakage_power_mw``
     - 1.923
     - 1.979
     - 1.970
   * - ``clock_power_mw``
     - 10.325
     - 7.114
     - 7.276
   * - ``sequential_power_mw``
     - 11.076
     - 4.928
     - 5.242
   * - ``combinational_power_mw``
     - 16.000
     - 0.137
     - 0.925
   * - IR drop, VDD
     - 1.583 (11.1 mV)
     - 1.558 (10.9 mV)
     - 1.559 (10.9 mV)
   * - IR drop, VSS
     - 1.522 (10.7 mV)
     - 1.367 (9.6 mV)
     - 1.375 (9.6 mV)

At full load the standard cells take 2.8 times their whole-run average, and
the whole block 93.3 mW against the 69.2 mW that release 1.3 signed off. The
static IR drop at full load is 1.58% on VDD and 1.52% on VSS, within the
specification's 3%, so release 1.3 meets the limit at full load too. The worst
point is at ``memory_clock_driver_13`` on the east edge in both windows, with
the supplies fed over their 12 pin shapes on M9.

Memories
--------

The 14 memories take 55.9 mW of the 93.3 mW. Each one's view charges 1.345 pJ
on every rising and every falling edge of its clock pin, whether or not the
memory is enabled, which at 1.024 GHz is 2.75 mW for each memory, and states a
leakage of 128.9 uW. That is 40.5 mW for the 14, almost the same on every
window. The analysis adds the specification's 1.5 mW for each of the six
256x128 memories and 0.8 mW for each of the eight 256x32 memories, 15.4 mW,
on top. The memories' part therefore follows the views and the specification,
not their activity, and it is why the target is set on the standard cells.

Breakdown on the traffic window
-------------------------------

From ``power/instances.tsv`` (its memory rows hold the view's 40.5 mW, without
the 15.4 mW added by the specification), by cell class:

.. list-table:: Standard cells by class (mW)
   :header-rows: 1

   * - Class
     - Cells
     - Traffic
     - Idle
     - Whole run
   * - combinational logic
     - 44,221
     - 15.487
     - 0.133
     - 0.896
   * - registers
     - 7,083
     - 10.817
     - 4.683
     - 4.996
   * - clock tree
     - 1,361
     - 10.277
     - 7.100
     - 7.259
   * - hold buffers
     - 5,967
     - 0.501
     - 0.003
     - 0.028
   * - spare cells
     - 1,425
     - 0.246
     - 0.246
     - 0.246
   * - clock gates
     - 36
     - 0.048
     - 0.014
     - 0.017
   * - scan-only (lockup latches, scan port buffers)
     - 42
     - 0.025
     - 0.001
     - 0.002

The clock tree counts every buffer built by the tree builder, the dummy loads
and the memory clock drivers. Registers and logic by unit, on the traffic
window (a cell without a hierarchical name is given the unit of the cells
that it drives):

.. list-table:: Registers and logic by unit, traffic window (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Power
   * - MAC lanes
     - 12,604
     - 8.034
   * - equalizer (without the reciprocal)
     - 14,256
     - 7.990
   * - weight fetch of the lanes
     - 10,887
     - 4.528
   * - reciprocal
     - 3,264
     - 1.953
   * - lane sum
     - 2,548
     - 1.780
   * - bridge, core side
     - 2,082
     - 0.534
   * - input stage
     - 1,884
     - 0.494
   * - scheduler
     - 946
     - 0.477
   * - core registers, output stage, noise tables, ring node, other
     - 2,833
     - 0.511

The largest register groups on the traffic window are the weight fetch's
words, all on the ungated core clock:

.. list-table:: Largest register groups, traffic window
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Power (mW)
     - Load
   * - ``estimator.lane[*].fetch.first_word[*].value``
     - 960
     - 1.234
     - on a ring write of a set's word 0
   * - ``estimator.lane[*].fetch.read_word``
     - 768
     - 1.100
     - once every six cycles in traffic
   * - ``estimator.lane[*].fetch.tap_word``
     - 720
     - 0.981
     - once every six cycles in traffic
   * - ``estimator.lane[*].mac.product_sum``, ``product_carry``
     - 492
     - 1.063
     - every cycle, on the lane gate
   * - ``estimator.lane[*].mac.pilot_register[*].value``
     - 288
     - 0.331
     - once a minislot, on the lane gate
   * - ``bridge_core`` words (``bridge_rdata``, ``memory_word``, ``wmem_wdata``)
     - 384
     - 0.495
     - on ring accesses only

The tree's leaf buffers take 4.73 mW on the traffic window, and 3.16 mW of
that drives the clock pins of the three weight-fetch groups and the 190 spare
flip-flops (the leaf's power shared by its sinks). In the idle phase the
clock tree and the registers' clock pins are 11.8 of the 12.2 mW.

What follows for C0
-------------------

- The clock side (clock tree 10.3 mW and registers 10.8 mW) is more than half
  of the standard cells at full load, and its largest part is the 2,448
  weight-fetch flip-flops that take every clock edge and load rarely.
- The hold buffers are 0.50 mW (1.3%), so they are not worth work.
- The spare cells are 0.25 mW, all in the clock pins of the 190 spare
  flip-flops.
- Data switching (15.5 mW of logic) sits in the MAC lanes, the equalizer and
  the reciprocal, which compute on every valid element.

Not run: timing and the other sign-off checks were not repeated on this
layout, since it is release 1.3's and unchanged.
