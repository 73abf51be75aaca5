==================================================
eco-final: post-route ECO on route-final, stopped
==================================================

The ECO stage (``make eco FLOW_VARIANT=final ECO_MODE=shift
ECO_VARIANT=final_eco``) was started on the route-final layout to repair its
slew misses and its two shift-mode hold misses. It never finished, no ECO
database was signed off, and the signed-off layout (:doc:`route-final2`) needed
no ECO. What ran:

1. First attempt (commit 3e259a1): before repair, the session read shift hold
   at -1.8 ps on the flow's extracted parasitics, against -2.48 ps at sign-off
   (a test of the session on the freeze layout in the functional mode had read
   setup +19.3 ps and hold -2.9 ps, as sign-off did).
   Design repair found 2 slew violations (the log does not name
   them) and left the 57-load net that sign-off failed, and hold
   repair inserted 3 buffers. It was stopped in detailed routing to add the
   flow's slew margin to design repair.
2. Second attempt (commit 292a559, margins added): the same 2 violations,
   and the 57-load net still left; stopped before detailed routing ended. On
   the flow's SPEF that net's far pins read 0.327 ns, as at sign-off, so
   design repair had judged it on its own estimate.
3. Third attempt (commit 214ad81, nets within 10% of the slew limit split
   by location): found ``net6673`` (57 loads, 29 moved behind a copy of its
   driver) and the test_mode net, 7 more slew violations in design repair
   (10 buffers), 3 hold buffers, 27 nets to route again. Detailed routing
   went from 487 to 296 violations in two iterations and then stopped::

      [ERROR DRT-1231] Pin estimator.lane\[1\].fetch.first_word\[3\].value\[24\]$_DFFE_PP_/SI does not have access point

   The split net had also kept its old wire, which still reached the moved
   pins.

Commit dc427f6 answers both: every net whose pin count changed loses its
wire, new cells are placed a site from their neighbours, the nets of cells
within 1 um of a new or resized cell are routed again, and on DRT-1231 those
within 3 um are, once. That commit was first tried only with a stand-in
router (a dry run that went through both paths: 16 new or resized cells, 747
and 3,575 nets).

Later attempts, each on route-final's layout in shift mode with the real
router:

4. Flow of commit ac3aaa4, reroute reach 1 µm: 747 nets routed again went
   from 2,149 to 390 violations and then stopped with the same DRT-1231 at
   ``first_word[3].value[24]/SI``. The retry at 3 µm (3,575 nets) went from
   14,070 to 1,756 violations in two iterations, and was then stopped to
   free memory for the clean builds (one detailed route takes about 23 GB of
   the machine's 47).
5. Flow of commit 2d7441b, reroute reach 3 µm from the start
   (``ECO_REROUTE_MICRONS=3``): 3,334 nets, no DRT-1231, 4,439 violations
   after the first iteration, stopped for memory in the second.
6. A functional-mode ECO on route-final3's slew miss was started and
   stopped before routing, when the 25% slew margin was chosen instead, so
   that one clean ``make signoff`` could pass without an ECO
   (:doc:`route-final4`).

7. Flow of commit fd027d8 (the 25% slew margin of final4), reroute reach
   3 µm, once memory was free: design repair at the new margin found 58 slew
   violations on the placement-style estimate (91 buffers in 57 nets) and
   hold repair 5 buffers, and the legalisation of those 98 cells then
   stopped the stage before routing::

      [WARNING DPL-0005] Overlap check failed (1).
       ring_node.response_data\[97\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) overlaps _90370_ (INVx2_ASAP7_75t_R)
      [ERROR DPL-0033] detailed placement checks failed.

   The ECO takes the flow's slew margin, which is now set for layouts built
   with it, and the overlap between two cells that the ECO had locked was not
   looked into.

The stage has therefore still not routed a layout to the end, and that stays
open. With the reach of 3 µm the router no longer stopped on DRT-1231.

The flow changes of commit 8f43c15 (test-control nets in design repair, a
10% slew margin) made the route-final2 layout pass without this stage.
