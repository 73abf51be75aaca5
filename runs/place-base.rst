===========================================
place-base: trial netlist through placement
===========================================

The complete RTL at six lanes ran through synthesis, floorplan, power grid,
scan swap, global placement, scan stitching, repair and detailed placement
(``make -f flow/flow.mk place place-report flow-images``, FLOW_VARIANT base,
8 threads).

From ``3_place_timing.log``::

   worst slack max 122.8
   tns max 0.0
   estimator.scheduler.tag[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  922.9  800.1  122.8 (MET)

The worst core path starts at the noise tables' first-read flag in the
south-east and ends at the scheduler's tag register. It has 10 cells, and
most of its 800 ps is wire across the core and the buffers on it, not logic
depth, so no RTL change was made for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells (no taps)
     - 50,672
   * - Cell area (no taps)
     - 7,503.6 um²
   * - Utilization
     - 52% (51.8% by the floorplan check)
   * - SLVT share
     - 14.6%
   * - Scan flip-flops
     - 6,949 in 16 chains of 434 and 435
   * - WNS, clk
     - +122.8 ps
   * - WNS, bounded crossings
     - +732.4 ps

The early sign-off run on ``3_place.odb`` gave SIGNOFF PARTIAL with lock,
placement, sdc, constrained and exceptions passing. The floorplan check and
the post-placement check passed.

.. image:: images/place_base_placement.png

The congestion estimate below is RUDY from the placed pins, as nothing is
routed yet. The hot band is under the weight memories, where the pilot copies
fan out to the lanes and the lane sum runs east.

.. image:: images/place_base_congestion.png

Not run at this stage: clock tree, hold, routing.
