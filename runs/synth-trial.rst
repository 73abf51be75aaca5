===========================
synth-trial: lane count
===========================

The first full synthesis ran on the RTL at six lanes (FLOW_VARIANT trial,
``make -f flow/flow.mk synth``), with the flow settings of the committed
configuration: the slow corner, LVT, RVT and SLVT, no adder map, no ABC pass
before mapping, and DFFHQx4 barred.

From ``synth_stat.txt``::

   standard cells 55,013 (BUF 4,328, DFFHQN 6,985, ICGx1 9), macros 14
   standard-cell area 7,270.7 um2, macro area 11,235.8 um2
   LVT 14.0%, RVT 70.1%, SLVT 15.8% of cells

The plan sets the lane count between 6 and 8 to come nearest 50,000 cells.
Six lanes already gives more than 50,000, and each further lane adds about
2,800 cells and a weight memory, so LANES stays at 6. A later synthesis of a
settled copy of the RTL gave 52,007 cells (3,810 of them buffers), which is
the count the floorplan was first sized from.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Distance from 50,000
   * - 6 (synthesized)
     - 52,007
     - +2,007
   * - 7 or 8 (not synthesized)
     - above 52,007
     - larger
