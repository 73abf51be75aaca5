====
Runs
====

Each row is one flow run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 10% on the memories and 30 ps of setup
uncertainty. Every figure rests on the memories' typical-only views, so it is
an estimate. Before the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC count
     - Cell area (um²)
     - Record
   * - synth-trial
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 7,270.7
     - :doc:`synth-trial`
   * - place-trial
     - detailed placement
     - +96.5
     - 0
     - not run
     - not run
     - not run
     - 7,485
     - :doc:`place-trial`
   * - place-base
     - detailed placement
     - +122.8
     - 0
     - not run
     - not run
     - not run
     - 7,503.6
     - :doc:`place-base`

   * - route-base
     - GDS, sign-off run
     - +57.8
     - 0
     - -62.9 (shift), -2.4 (func, FF)
     - 0
     - 0
     - 7,914.8
     - :doc:`route-base`, :doc:`signoff-base`

   * - route-freeze
     - GDS, sign-off run
     - +19.3
     - 0
     - -70.6 (shift), -3.0 (func, FF)
     - 0
     - 0
     - 7,906.0
     - :doc:`route-freeze`

   * - eco-freeze
     - stopped in hold repair
     - not timed
     - not timed
     - -37.7 (shift, estimate)
     - not run
     - not run
     - +1.5%
     - :doc:`eco-freeze`

   * - route-final
     - GDS, sign-off run (make signoff)
     - +25.7
     - 0
     - -2.5 (shift), +2.0 (func, FF)
     - 0
     - 0
     - 8,258.3
     - :doc:`route-final`

   * - eco-final
     - stopped in detailed routing
     - not timed
     - not timed
     - -1.8 (shift, before repair)
     - not run
     - not run
     - not recorded
     - :doc:`eco-final`

   * - route-final2
     - GDS, SIGNOFF PASS
     - +15.4
     - 0
     - +4.3 (shift), +4.8 (func, FF)
     - 0
     - 0
     - 8,274.4
     - :doc:`route-final2`

   * - route-final3
     - GDS, SIGNOFF FAIL (slew)
     - +50.3
     - 0
     - +9.2 (shift, FF), +9.2 (func, FF)
     - 0
     - 0
     - 8,288.1
     - :doc:`route-final3`

   * - route-final4
     - GDS, SIGNOFF PASS (clean make signoff)
     - +44.7
     - 0
     - +3.0 (shift, SS), +8.6 (func, FF)
     - 0
     - 0
     - 8,296.5
     - :doc:`route-final4`
   * - eco1 (final4_eco1), first layout
     - routed, ECO E1 on final4
     - -62.9
     - -74.3
     - -2.4
     - not reported
     - 0
     - 8,305.4
     - :doc:`eco1`
   * - eco1 (final4_eco1), second layout
     - routed, ECO E1 on final4 in two repair rounds
     - +44.0
     - 0
     - +3.0
     - not reported
     - 0
     - 8,306.6
     - :doc:`eco1`
   * - eco1 (final4_eco1), second layout with its clock step; clean run of
       fdc25db (release 1.1)
     - routed, ECO E1 on final4, two clock buffers to SLVT
     - +44.0
     - 0
     - +2.5
     - not reported
     - 0
     - 8,306.6
     - :doc:`eco1`
   * - b0-trial, stepping B0 (spare and revision cells, SLVT clock tree)
     - GDS, sign-off run (frozen failed on A0's floorplan start, then passed
       against A0's globally placed database)
     - +23.2
     - 0
     - +8.9
     - 0
     - 0
     - 8,504.4
     - :doc:`b0`
   * - b0, clean run of 37fdfdf (release 1.2)
     - GDS, release sign-off run (SIGNOFF PASS, 31 checks)
     - +23.2
     - 0
     - +8.9
     - 0
     - 0
     - 8,504.4
     - :doc:`b0`
   * - b1-trial, stepping B1 (counter freeze, metal-only change on B0)
     - GDS, sign-off run (SIGNOFF PASS, 30 checks, frozen base_layers)
     - +23.3
     - 0
     - +8.8
     - 0
     - 0
     - 8,504.4
     - :doc:`b1`
   * - b1, clean run of 17619fa (release 1.3)
     - GDS, release sign-off run (SIGNOFF PASS, 31 checks)
     - +23.3
     - 0
     - +8.8
     - 0
     - 0
     - 8,504.4
     - :doc:`b1`
   * - b1_spare, release 1.2's spare trial with the B1 route (scratch copy of B0)
     - GDS, sign-off DRC, LVS, routing and frozen (pass; timing not run)
     - not run
     - 
     - not run
     - 0
     - 0
     - 8,504.4
     - :doc:`b1-spare-trial`
   * - b1 at full load, release 1.3's layout measured on three windows of the workload run
     - sign-off power and IR only
     - not run
     - 
     - not run
     - 
     - 
     - 8,504.4
     - :doc:`power-b1`
   * - c0, first layout of stepping C0 (clock gates, revision 0x20)
     - GDS and sign-off (FAIL: slack, clocks, equiv; own checks pass)
     - -4.0
     - -6.6
     - -1.8 (shift, fast)
     - 0
     - 0
     - 8,038.3
     - :doc:`c0`
   * - c0, second layout of stepping C0 (noise-table mend, flow fixes for the first layout's misses)
     - GDS and sign-off (PASS, 30 checks; own checks pass)
     - +6.7
     - 0
     - +9.1 (shift, fast)
     - 0
     - 0
     - 8,104.8
     - :doc:`c0-second`
   * - c0 setup ECO, one SLVT swap on the second layout's route
     - GDS and sign-off (PASS, 30 checks; own checks pass)
     - +29.4
     - 0
     - +9.1 (shift, fast)
     - 0
     - 0
     - 8,104.8
     - :doc:`c0-eco`
   * - c0 by window, the second layout measured on three windows of the workload run
     - sign-off power and IR only
     - not run
     - 
     - not run
     - 
     - 
     - 8,104.8
     - :doc:`power-c0`

Cell areas exclude taps and macros. Routed figures are the sign-off
command's, from extracted parasitics at the slow corner (setup) and the worst
corner (hold). The routed cell area is the flow's final report less taps,
fill and ties. The synthesis figure is before the scan
swap.
