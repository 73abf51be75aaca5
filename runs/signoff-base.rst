=================================================
signoff-base: first whole sign-off run (base)
=================================================

``signoff run signoff/jayapura_eq.toml --out build/signoff_full -j 8`` ran on
the routed base variant (see the record route-base), followed by the
project's own checks. The verdict was SIGNOFF FAIL. Both modes and the slow,
typical and fast corners were judged. Every timing figure touching the
memories rests on their typical-only views and is an estimate.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, sdc, constrained, exceptions, goals.

.. list-table::
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause
   * - rtl
     - 137 of 7268 registers' next states differ from the RTL
     - the layout was made from an older netlist than the committed RTL
   * - slack, hold/func/FF
     - -0.002383 ns, input_stage.stage_data[19] to a staging bank's wd_in[19]; 4 of 15049 endpoints miss
     - memory input hold at the fast corner after extraction (review R11)
   * - slack, hold/shift (SS, TT, FF)
     - -0.062941 ns, scan_in[9] to estimator.lane_sum.est_h_q[10]/SI; 105 of 15071 endpoints miss at SS
     - scan inputs reach the first scan flops through one buffer, with a 0 ns minimum input delay
   * - clocks, slew/func/TT and slew/shift/TT
     - 111 ps (at most 60), ring_node.response_data[43]/CLK; 27 of 6950 pins over
     - the pins are on the ring node's gated clock, whose first branch (76 registers) also shows the widest spread, 57.9 ps; not yet diagnosed further
   * - electrical, slew (every mode and corner)
     - equalizer_gate.gate_copy15/SE 1.163 ns (at most 0.32)
     - the test-enable pins of the clock-gate copies hang on a scan-enable net with no buffering of its own; not yet diagnosed further
   * - electrical, port_buffers
     - 8 ports meet logic with no buffer or pad between: scan_out[10], ...
     - the stitched chain ends drive scan_out directly
   * - record
     - runs/signoff.csv has no row for jayapura_eq
     - no run was made with --record yet

Figures from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup_slack_func_SS_ns
     - 0.057787
   * - hold_slack_func_FF_ns
     - -0.002383
   * - hold_slack_shift_SS_ns
     - -0.062941
   * - clock_latency_ns (mean, slow)
     - 0.2997
   * - ir_drop_pct
     - 1.472
   * - power_mw
     - 66.87 (macros 55.76)
   * - logic_cells
     - 48,369
   * - utilisation_pct
     - 53.65

The project's own checks on the same layout: the scan shift simulation passed
on all 16 chains (434 or 435 flops each); the four-state reset simulation
passed for each reset alone and both together on the RTL and on the routed
netlist; the clock report failed at the slow corner in the functional mode:
skew over every ``clk`` sink with the memory clock pins was 66.3 ps (limit
80), but the largest insertion delay was 354.9 ps against 350 ps. The memory
clock pins arrived at 299.7 to 321.3 ps, with each macro's internal delay
taken as 0 ps (an estimate). The clock-tree slew at every pin was at most
117.1 ps at the slow corner; the constraints set no clock-path slew limit.
