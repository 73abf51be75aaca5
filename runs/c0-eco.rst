Setup ECO on C0's second layout
===============================

C0's second layout (runs/c0-second) met setup by +6.7 ps at the slow corner,
short of the plan's 10 ps margin. The flow now ends the route stage with a
setup ECO on the routed database (``make do-setup-eco``, run by ``make
route``), and this record is that stage run on the second layout's route,
followed by ``make redo-finish``, ``make redo-gds``, ``make handoff-views``
and ``make signoff-layout SIGNOFF_ARGS=--record``. The global and detailed
routes are the second layout's. Every timing figure that touches a memory
rests on its typical-only view, and every power and IR figure on the
memories' views, so they are estimates.

Cause
-----

All five endpoints under 10 ps were bits of the bridge's read-data register,
on one path from ``bridge_core.nmem_addr[6]`` through the noise-read select.
Global routing had put that path at +20.7 ps, and it lost 14 ps to the
extracted wires, while the global-route repair stopped at its 10 ps margin
on the equalizer gate enables (+10.3 ps). The read-data select is one
OA21x2 in RVT (``_56333_``) that drives two buffers with 41 loads between
them::

     3    9.6287    0.0640    0.0523    0.9962 v _56333_/Y (OA21x2_ASAP7_75t_R)
    26   31.1653    0.0685    0.0666    1.0628 v place4162/Y (BUFx5_ASAP7_75t_L)
    15   16.8536    0.0418    0.0743    1.1371 v place4159/Y (BUFx5_ASAP7_75t_L)

Fix
---

The stage extracts the routed wires with the final report's rules and times
the functional mode at the slow corner. While the worst path is under 12 ps
(``ECO_SETUP_TARGET``, 2 ps over the plan's margin), it tries each cell of
the path in SLVT, keeps the swap that gains most, and takes it back if worst
hold falls under its starting value. A threshold swap keeps the cell's
footprint, pins and wires, so nothing moves and no net is routed again. On
this route one swap was enough::

    Setup ECO: before, setup 6.7 ps at bridge_core.bridge_rdata[47]$_SDFFCE_PP0P_/D, hold 8.4 ps
    Setup ECO: _56333_ OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_SL, bridge_core.bridge_rdata[47]$_SDFFCE_PP0P_/D from 6.7 to 29.4 ps
    Setup ECO: after 1 swaps, setup 29.4 ps at bridge_core.bridge_rdata[47]$_SDFFCE_PP0P_/D, hold 8.4 ps (22 s)

The stage's own extraction gave the same +6.7 ps before the swap and +29.4 ps
after it as sign-off. The select's faster edge also speeds the two buffers
behind it (18.4 ps in the select and 4.3 ps in the first buffer), so the
whole group of read-data bits gains about 23 ps. Extraction
and the ECO took about 3 minutes with 4 threads. The hand-off models, the
abstract and the spare list are unchanged (``make views`` left
``views/c0`` as it was), since the path is inside the core.

Sign-off
--------

``make signoff-layout SIGNOFF_ARGS=--record`` on the ECO layout:

``SIGNOFF PASS`` with 30 checks passed and ``antenna``, ``levels``,
``faults`` and ``record`` not applicable, and every own check passes::

    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS jayapura_eq_c0: 30 passed; not applicable: antenna, levels, faults, record

The bench in this run is the one with the checks for the review draws'
survivors (doc/verification.rst, section Survivors of the review draws), and
the mutant check's default draw leaves the same four survivors. The worst
paths are in ``runs/worst-paths-c0-eco.txt``, where the select now reads::

     3    9.6287    0.0474    0.0339    0.9781 v _56333_/Y (OA21x2_ASAP7_75t_SL)
    26   31.1653    0.0678    0.0623    1.0403 v place4162/Y (BUFx5_ASAP7_75t_L)

Every other recorded figure equals the second layout's: the clock tree,
skew (63.9 ps) and insertion (304.5 ps) are the same, and power on the
traffic window is 86.296 mW with 30.417 mW in the standard cells, so the
power record of C0 by window (runs/power-c0), made before the swap, stands.


.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - C0 second layout
     - After the setup ECO
   * - setup, slow corner
     - met; plan +10 ps
     - +6.7 ps
     - +29.4 ps
   * - hold, functional (fast, slow, typical)
     - own target +5 ps
     - +9.6, +34.4, +23.0 ps
     - +9.6, +34.4, +23.0 ps
   * - hold, shift (fast, slow, typical)
     - own target +5 ps
     - +9.1, +34.4, +23.0 ps
     - +9.1, +34.4, +23.0 ps
   * - standard-cell power, traffic window
     - at most 33.66 mW
     - 30.42 mW
     - 30.42 mW
   * - SLVT share
     - at most 25%
     - 6.95%
     - 6.95% (one cell more)
   * - clock-pin slew, typical corner
     - at most 60 ps
     - 45.7 ps
     - 45.7 ps

A clone of commit c55fee2 with an empty build folder ran ``make route`` (8
threads, synthesis to the setup ECO). It made the same swap, and its
``5_route.odb`` is byte for byte the one judged here, as are its synthesis
netlist, placed, clock-tree, global-route and detailed-route databases. Its
finish, GDS and sign-off were not run.

Not done: the layout picture (runs/images/c0_second_spares.png) was not drawn
again, since a threshold swap changes no shape that it shows.
