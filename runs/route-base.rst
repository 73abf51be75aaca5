====================================================
route-base: clock tree, routing and GDS of the trial
====================================================

The base variant went through the clock tree, global and detailed routing,
fill and GDS (``make -f flow/flow.mk do-cts do-route do-finish``, 8 threads).
It used the netlist synthesized at the first placement, before the last two
RTL changes (the weight write's done in its own cycle, and separate lane-sum
masks), so it is not the frozen RTL.

The first attempt stopped in detailed routing::

   [ERROR DRT-0255] Maze Route cannot find path of net bridge_core.wmem_wdata\[110\] ...
   Failed to find a path between pin ... and source aps

Every failing worker lay on the pin edge of one of two memories flush with the
north edge. A core height of 134.46 um put their M4 pins 12 nm off the M4
tracks. The core height was changed to 133.92 um, a multiple of 2.16 um (the
least common multiple of the row height and the M4 pitch), and the run was
repeated from the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - Repeated run
   * - Core (um)
     - 268.92 x 134.46
     - 268.92 x 133.92
   * - Setup WNS after the tree, placement parasitics
     - not reached
     - +68.6 ps
   * - Hold buffers at the tree (func, both corners)
     - not reached
     - 2,119
   * - Hold buffers, shift mode
     - not reached
     - 15
   * - Global-route overflow
     - 0
     - 0
   * - Detailed-route violations by iteration
     - stopped in iteration 0
     - 12,617, 1,238, 653, 18, 1, 1, 0
   * - Detailed route time
     - not reached
     - 34.7 min, 22.9 GB peak

From the flow's final report, the cells in the routed block::

   Clock buffer                            920     181.38
   Timing Repair Buffer                   4602     414.64
   Sequential cell                        6950    2533.13
   Multi-Input combinational cell        36525    4504.10

The flow's own IR report (fed over every top strap at the slow corner with
its own power estimate) read 17.7% on VDD. The sign-off command's analysis,
fed at the block's M9 pins with the workload's activity, read 1.47%; that is
the figure against the limit.

.. image:: images/route_base_routing.png
