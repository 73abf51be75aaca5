=================================
place-trial: outline from 52%
=================================

The first outline, 282.42 by 141.21 um of core, was sized from the synthesized
area plus 20% for scan, repair, the clock tree and hold buffers, at 52%
utilization. Global placement on it reported 46.8%: repair added far less
than the allowance, so the core was larger than the plan's starting point.

The core was redrawn at 268.92 by 134.46 um (die 273.24 by 138.78 um), still
2.0 to 1, with the same macro pairs and pin edges. The placed design then sat
at 52%.

From the placed timing report (FLOW_VARIANT trial, a settled copy of the
RTL)::

   worst slack max 96.5
   tns max 0.0
   worst clk path: core_regs.wset_enable[0] -> bridge_core.bridge_rdata[60], 14 cells

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline
     - Redrawn outline
   * - Core (um)
     - 282.42 x 141.21
     - 268.92 x 134.46
   * - Utilization at placement
     - 46.8%
     - 52%
   * - WNS (ps)
     - not timed
     - +96.5

The scan swap (6,946 flip-flops to SDFHx1), the 16 chains of 434 and 435 flops
with one DLLx1 lockup latch, and the scan-enable repair (186 buffers) were in
this run.
