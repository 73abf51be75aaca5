=================================================
route-freeze: the frozen RTL to GDS and sign-off
=================================================

The freeze variant is the layout of the frozen RTL (the RTL of commit
c504058, unchanged since). It ran with the flow as committed at that time
(``make -f flow/flow.mk place do-cts do-route do-finish`` with
FLOW_VARIANT=freeze, 8 threads, in a build folder that kept its earlier
stages), then ``signoff run signoff/jayapura_eq.toml -D variant=freeze
--record --out build/signoff_freeze -j 10`` and ``make own-checks
FLOW_VARIANT=freeze``. The flow fixes of commit f049840 (shift-mode hold
behind clock gates, scan-enable repair after the gate split, scan_out
buffers, wider hold margins) came after this layout and are not in it. The
verdict was SIGNOFF FAIL: 24 checks passed, and every remaining miss is in
``signoff/pending``. Every timing figure touching the memories rests on
their typical-only views and is an estimate.

Detailed routing::

   [INFO DRT-0199]   Number of violations = 13010.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 41:44.90[h:]min:sec. ... Peak memory: 22534792KB.

Violations by iteration were 13,010, 1,359, 665, 19, 4, 4 and 0. Global
routing had no overflow.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command unless noted)
     - base (older RTL)
     - freeze
   * - rtl
     - fail, 137 registers differ
     - pass
   * - setup_slack_func_SS_ns
     - 0.057787
     - 0.01933
   * - hold_slack_func_FF_ns
     - -0.002383
     - -0.00295
   * - hold_slack_shift_FF_ns
     - -0.045425
     - -0.070584
   * - clock_slew_ps (typical)
     - 110.996
     - 72.101
   * - ir_drop_pct
     - 1.472
     - 1.474
   * - power_mw
     - 66.87
     - 66.90
   * - cell_area_um2
     - 7,916 (flow report)
     - 7,906.0
   * - utilisation_pct
     - 53.65
     - 53.63
   * - drc, lvs
     - pass
     - pass
   * - Own clock report, clk skew (slow, memories included)
     - 66.3 ps
     - 81.6 ps
   * - Own clock report, clk insertion (slow)
     - 354.9 ps
     - 361.4 ps
   * - Own layout figures: SLVT, hold-buffer area, chain imbalance
     - 13.96%, 2.12%, pass
     - 4.54%, 2.03%, 0.23%
   * - Utilization of the placed design (before the tree)
     - 52.52%
     - 52.51%

Failing items of the sign-off run::

   fail hold/func/FF: -0.00295 ns, input_stage.stage_data[9]$_DFF_P_/QN to
        input_stage.staging.gen_bank[2].bank.macro/wd_in[9]; 3 of 15049 endpoints miss
   fail hold/shift/FF: -0.070584 ns, ring_node.bridge_wdata[86]$_DFFE_PP_/QN to
        bridge_core.wmem_wdata[86]$_DFFE_PP_/D; 158 of 15071 endpoints miss
   fail slew/func/TT: 72.101 ps (at most 60), equalizer.tag[6]$_DFF_P_/CLK; 9 of 6950 pins over
   fail slew/func/SS: 22 pins over; worst equalizer_gate.gate_copy15/SE 0.9606 ns (at most 0.32)
   fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_out[10], ...

The shift-mode hold miss is the cause that commit f049840 addresses: the
flow's shift repair read libraries in which no clock passes a gate whose test
enable is held at 1, so registers behind gates were untimed in the flow, while
the sign-off command times them. The clock report's skew and insertion misses
come from the ungated registers, which arrive from 313.5 to 361.4 ps, against
279.8 ps for the earliest gated branch; no fix has been tried yet.

The own checks also ran the scan shift simulation (16 chains, every bit
arrived) and the four-state reset simulation (each reset alone and both
together, on the RTL and on the routed netlist, no unknown control output).

.. image:: images/route_freeze_routing.png
