=============================================================
b1-spare-trial: release 1.2's spare trial with the B1 route
=============================================================

Release 1.2's spare trial wired every spare type in five groups of B0 and
routed the changed nets with the held-wire step, whose layout failed sign-off
DRC on corner-spacing markers (the b0 run record, section Metal-only trials).
This run repeats the trial with the route of stepping B1 (the plan, section
Stepping B1, Route and Evidence) on a scratch copy of B0's final database. The
router's incremental mode sees every other wire as an ordinary wire and may
move it.

The route ended with 0 violations after one retry on a pin without access
(DRT-1231), and the scratch layout passed the sign-off DRC, LVS, routing and
frozen checks. Group 068, whose buffer output lies under the wire of another
net and which the held-wire step could not reach, is routed. The route also
moved the wires of 123 nets outside the change: every clock net with a
non-default rule and the signal nets beside them, most of them far from the
five groups (section Wires against B0). Sign-off counts 211 rerouted nets
against the 80 that the edit list names. Timing was not run.

The run is ``make b1-spare-trial B1_SPARE_WORK=build/h4/trial``:

1. ``flow/b1_spare_trial.tcl`` writes the edit list and the nets it names,
   from B0's final database.
2. ``make b1-route-edits FLOW_VARIANT=b1_spare`` routes the list on a copy of
   that database.
3. ``make b1-finish FLOW_VARIANT=b1_spare`` writes the final database,
   parasitics and GDS.

.. list-table:: Run folders
   :header-rows: 1

   * - Content
     - Folder
   * - Edit list, named nets, rerouted nets, DRT-1231 pins
     - ``build/h4/trial/``
   * - Layout (``6_1_fill.odb``, ``6_final.*``)
     - ``build/flow/results/asap7/jayapura_eq/b1_spare/``
   * - Route logs (``5_9_b1_route_0.log``, ``5_9_b1_route_1.log``)
     - ``build/flow/logs/asap7/jayapura_eq/b1_spare/``
   * - Router report (``5_route_drc.rpt``), antenna report
     - ``build/flow/reports/asap7/jayapura_eq/b1_spare/``
   * - Sign-off DRC and LVS, configuration ``build/h4/trial.toml``
     - ``build/h4/drc_lvs/``
   * - Sign-off routing and frozen checks
     - ``build/h4/routing_frozen/``
   * - Wire comparison with B0
     - ``build/h4/compare/``

Edits
=====

``flow/b1_spare_trial.tcl`` makes the same choice as the held-wire trial's
``flow/metal_spare_trial.tcl``, but writes an edit list in the format of
``scripts/b1_patch.py`` instead of editing the database. It picks the group
with the most signal pins within 8 µm and the group nearest each quarter point
of the core. Each group's 14 spares are wired as one chain of every type, fed
by three nearby nets (two to four pins, no scan, clock or port pin, driver
within 15 µm) and ending on both flip-flops' D. Group 068 is kept.

Every source net must be fed from the core clock only. The script traces
``clk`` and ``ring_clk`` through the clock buffers, inverters and clock gates
to their 7,333 registers, latches, gates and macros (7,016 on ``clk``, 317
on ``ring_clk``), then walks
each candidate net's logic cone back to registers and ports. A net whose cone
reaches a ``ring_clk`` register, a ring or test port or a reset port is
refused. In the held-wire trial, ``spare_081_sdfh_1`` took
``ring_node.ring_out_valid`` and missed capture hold between the clocks by
15.7 ps at the fast corner. This rule avoids that. At group 081, 157 nearer
nets were refused (130 fed from ``ring_clk`` alone, 27 mixed). No net was
refused at the other four groups, so they keep the three nearest nets, which
the held-wire trial's script also takes.

.. list-table:: Groups and source nets
   :header-rows: 1

   * - Group
     - Place (µm)
     - Picked as
     - Source nets (driver distance, µm)
   * - 050
     - 230.0, 60.5
     - densest (3,785 pins within 8 µm)
     - ``_26870_`` (0.1), ``_26958_`` (0.4), ``_26956_`` (0.5)
   * - 029
     - 62.3, 44.0
     - south-west quarter
     - ``_42537_`` (0.5), ``_42534_`` (0.6), ``_42535_`` (0.7)
   * - 023
     - 196.1, 27.5
     - south-east quarter
     - ``_29222_`` (0.5), ``equalizer.power_tree[0]`` (0.7), ``_29387_`` (0.7)
   * - 068
     - 77.7, 94.5
     - north-west quarter
     - ``_25240_`` (0.7), ``_10159_`` (0.9), ``_10038_`` (1.0)
   * - 081
     - 212.6, 111.2
     - north-east quarter
     - ``_12021_`` (13.9), ``_12016_`` (14.3), ``_12022_`` (14.6)

The list creates 60 nets (``spare_NNN_trial_CELL``) and connects 205 pins. It
names 80 nets: the 60 new ones, the 15 source nets and the five tie nets
``spare_NNN_low``, which keep only their driver. The script stops if a group's
flip-flops are not on the core clock, or if an input is left on its tie net. It
was seen to fail on a copy of B0 with ``spare_081_sdfh_1/CLK`` moved to a
ring-clock leaf net::

   Error: b1_spare_trial.tcl, 283 b1 spare trial: spare_081_sdfh_1 is not clocked from clk

Route
=====

The route ran with 8 threads. The first attempt stopped on a pin far from the
groups, in the equalizer at (228.3, 95.3) µm, 31.6 µm from group 081. It is
the same pin on which B1's own route stops::

   [ERROR DRT-1231] Pin equalizer.reciprocal_unit.refined_carry\[5\]$_DFF_P_/D does not have access point
   b1 route: attempt 0 stopped on DRT-1231 at equalizer.reciprocal_unit.refined_carry\[5\]$_DFF_P_/D

The trial starts without B1's list of such pins, so it found this one itself.
The second attempt destroyed the wire of the net at that pin
(``equalizer.reciprocal_unit.refined_tree[22]``) as well, and finished::

   b1 route: wires of 21 nets destroyed
   b1 route: detailed route 1266 s
   b1 route: 97073 fill cells placed again as in B0
   b1 route: 81 nets rerouted

.. list-table:: Route attempts
   :header-rows: 1

   * - Attempt
     - Violations after iterations 0, 1, 2, ...
     - Result
     - Time
     - Peak memory
   * - 0
     - 333, 273
     - stopped on DRT-1231 in iteration 2
     - 1,150 s
     - 24,206,492 kB
   * - 1
     - 333, 273, 272, 1, 0
     - finished, 0 violations
     - 1,295 s
     - 24,473,844 kB

The route took 40.8 minutes in all, and the whole target took 44 minutes with
the finish. ``5_route_drc.rpt`` is empty and the antenna check found 0 net
and 0 pin violations. Most of the 333 violations in iteration 0 were metal
spacing (93 on M1, 177 on M2), and they stayed up to iteration 2. The rest
were 21 shorts, 27 end-of-line keep-outs and 11 others. Iteration 3 cleared
them all but one M2 spacing marker, which iteration 4 cleared. Where they lay
was not recorded.

The route's own list of rerouted nets holds 81: the 80 that the edit list
names and ``equalizer.reciprocal_unit.refined_tree[22]``. Sign-off counts
more, because the router also moved other nets (section Sign-off checks).

Sign-off checks
===============

``signoff run build/h4/trial.toml --only drc,lvs --out build/h4/drc_lvs -j 4``
ran on the scratch layout. The configuration is B1's with ``variant =
"b1_spare"``, without the goal and rebuilt sections::

   PASS  lvs          7 of 7 items passed, 95 s
   PASS  drc          3 of 3 items passed, 646 s
         note: the deck ran on 79 of the die's 392 windows; --seed draws others
         note: 33460 markers lie in 16 rules that stock blocks break too, and are not judged

The sampled windows hold groups 050, 029, 023 and 081 and the DRT-1231 pin,
but not group 068. In the held-wire trial the same deck found five
corner-spacing markers in groups 050, 029 and 023.

The router's checker over the whole die, group 068 included, and the
comparison with B0's final database were run as well, with the same
configuration (``--only routing,frozen --out build/h4/routing_frozen``)::

   PASS  frozen       10 of 10 items passed, 80 s
   PASS  routing      6 of 6 items passed, 234 s
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

``frozen`` found 0 changes in base_layers (cells and fill), ports, pins, pin
order, outline, clock tree cells and M8, M9, V7 and V8. It gives
``nets_rerouted`` = 211, close to the 81 nets of the route's list plus the 131
that the router wrote again outside it (section Wires against B0), so the
figure counts moved neighbours too. That is 2.6 times the 80 named nets,
within the plan's five times (400).

Wires against B0
================

The wires of every net in B0's and the trial's ``6_final.def`` were compared
as sets of segments, vias and patches by a scratch script
(``flow/metal_compare.tcl`` compares the
encoded wires and finds 131, eight of which differ only in the order of
their encoding). Of the 59,515 nets outside the 81 rerouted ones, 123 have
different wires:

.. list-table:: Nets moved outside the change
   :header-rows: 1

   * - Kind
     - Nets
     - Within 10 µm of a group
   * - Clock nets with a non-default rule (``CTS_NDR_*``)
     - 79
     - 11
   * - Other clock nets (leaves)
     - 4
     - 0
   * - Signal nets
     - 40
     - 3
   * - All
     - 123
     - 14

The router wrote every one of B0's 87 clock nets with a non-default rule
again: 79 came out with other wires and 8 with the same ones. They are the
upper levels of every clock tree: the nets of both clock ports, the outputs
and root nets of all 36 clock gates (``eq_clk*``, the six lanes'
``gated_clk*``, ``capture_clk*``, ``node_clk*``), the first levels of the
register tree and the ``ring_clk`` delay chain. They lie all over the die, up
to 86 µm from the nearest group. The
signal nets that moved lie near those clock wires, for example eight near
(145, 47) µm beside the root of ``clk``. Each moved net kept about its length
(109 of the 123 within 0.5 µm, at most 2.4 µm longer or shorter).

Near the groups, the router moved the wire of ``spare_068_sdfh_1_scan`` off
the output of ``spare_068_buf_0``, the pin that the held-wire step could not
reach, so group 068 is wired. The held-wire trial left all of these nets
unchanged. Why the incremental route takes up every net with a non-default
rule was not established. The spacing violations that stayed from iteration
0 to 2 suggest that the router, with its double spacing, finds markers in
B0's own clock wiring and clears them by routing those nets again.

Against the held-wire trial
===========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Held-wire trial (b0_spare2, b0_spare3x, group 078 for 068)
     - B1 route (b1_spare)
   * - Nets named, rerouted by the route's list
     - 80, 75
     - 80, 81
   * - ``nets_rerouted`` of sign-off
     - not run
     - 211
   * - Route
     - 1.9 min, 5.3 GB, 4 threads
     - 40.8 min in two attempts, 24.5 GB, 8 threads
   * - DRT-1231 retries
     - none
     - 1
   * - Router violations at the end
     - 0
     - 0
   * - Other nets with different wires
     - 0 of 59,518
     - 123 of 59,515 (83 clock)
   * - Group 068
     - not reachable
     - wired
   * - Sign-off DRC, LVS
     - **fail** (5 markers), pass
     - pass (79 windows, 068 not among them), pass
   * - Sign-off routing, frozen
     - not run
     - pass, pass
   * - Shift hold, fast corner
     - **-15.7 ps** at ``spare_081_sdfh_1/D``
     - not run

Not run or not checked
======================

- No timing. The clock roots and clock-gate nets moved, so the insertion
  delay, skew and hold in both modes must be measured again on any layout of
  this route. The core-clock rule rests on the structure of the netlist, not
  on a timing run.
- The sign-off DRC sampled 79 windows and missed group 068. No other seed was
  run. The router's checker covers group 068 but holds the clock nets to the
  LEF's spacing only, not to their non-default rule.
- No other sign-off check (equivalence, timing, antenna, power grid) was run
  on the scratch layout. The function is unchanged by construction, since the
  spare outputs drive only spare inputs and spare D pins.
- The scratch layout is not a release and nothing of it is kept.
