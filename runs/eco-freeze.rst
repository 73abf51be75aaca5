=====================================================
eco-freeze: post-route hold repair, stopped (failed)
=====================================================

A post-route ECO on the freeze layout was tried as a scripted stage: remove
the fill of ``5_route.odb``, lock every existing cell, and repair shift-mode
hold with constraints/shift.sdc and the corrected library copies at a margin
of 20 ps, then repair functional hold, buffer the clock-gate SE pins and the
scan_out ports, and route the touched nets incrementally.

Only the first session ran, on placement-estimated parasitics at the fast
corner. It was stopped after about 3,750 repair iterations because it was not
converging:

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - When stopped
   * - Worst shift hold slack
     - -69.7 ps
     - -37.7 ps
   * - Total shift hold slack
     - -7,458 ps
     - -2,199 ps
   * - Cell area added
     - none
     - +1.5%

A margin of 20 ps on every endpoint pulled in 4,604 endpoints against the 158
that sign-off lists, and the worst endpoint (bridge_core.wmem_wdata[5])
stayed at -37.7 ps from about iteration 120 while buffers went in elsewhere.
Why repair stopped there was not looked into. The functional session, the
incremental routing and the sign-off check on the result never ran, so no
database was written and the script was not kept.

The next attempt should repair only the endpoints that sign-off lists, with
a small margin and a cap on the buffers, or route a layout made with the
committed flow, whose shift-mode repair already sees the registers behind
clock gates.
