Second layout of stepping C0
============================

This layout carries the noise-table mend (plan, section Memories) and the
bridge acknowledge that ignores a withdrawn request, on top of C0's first
layout (runs/c0), and the flow changes that close that layout's misses. It
was built by the committed flow with 8 threads and judged by ``make
signoff-layout SIGNOFF_ARGS=--record``. Every power and IR figure rests on the
memories' views and the specification's memory power, and every timing figure
that touches a memory on its typical-only view, so they are estimates.

Cause and fix
-------------

First elements in consecutive cycles held the noise tables' single port,
because a ring access got it only in a cycle without a first-element read.
Under a burst of about 80 cycles or more the node's status slot passed
first, so a write was reported 0x03 and carried out afterwards, and after a
ring reset the core acknowledged the next request with the starved access's
result. A ring access now takes the port once it has waited a cycle, and the
first-element read that loses the port is held a cycle, with its minislot kept
from the estimator until the entry is in. Under the legal spacing the two never
meet in consecutive cycles, so no estimation start moves: the workload run
still gives its traffic window of 86,919.3 to 91,583.5 ns, 500 elements per
1000 cycles and a latency of 305 cycles. The bridge also records a request
that falls before its access finishes and does not acknowledge that access.

The bench cases of the issue failed on the earlier RTL at 6, 7 and 8 lanes
and pass now (doc/verification.rst, section Noise-table port under first
elements). A first form of the bridge flag was also set by core reset. The
bridge core's unit bench showed that it then refused a weight write that was
carried out in the first reset cycle, so the flag is not reset.

The flow changes, each from a miss of the first layout:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Miss of the first layout
     - Change
   * - Setup -4.0 ps, tap select into the lanes
     - Setup repaired to a 10 ps margin at every repair step
       (``SETUP_SLACK_MARGIN``)
   * - Shift hold -1.8 ps at ``scan_in[14]``
     - Scan inputs repaired to 25 ps over the shift margin, against 10 ps for
       the other tester inputs
   * - 65.7 ps of clock-pin slew at the reset synchronizer
     - The upper net that clocks it is held to the sink slew target, with its
       driver sized up where needed (43.1 ps estimated, no resize needed)
   * - 5 spare flip-flops undecided in ``equiv``
     - Spare groups end chains 0, 1, 3, 5, 7, 9, 11 and 13, so a spare's
       lockup latch feeds only the scan output
   * - Hand-off model of ``ring_out_valid`` 3.3% early
     - Ring output buffers are placed at their pins before design repair

The undecided spares each fed a lockup latch whose output went into a
functional register's scan input. The three spares whose latch fed another
spare were decided. Sign-off's ``equiv`` on the clock-tree database of the
new stitching passed 6 of 6 items in 35 s, against 5 undecided spares on the
old one.

Build
-----

The first attempt stopped at global placement: with the spares last in one
sequence, chain 14 ended on ring registers that all sample the core domain,
which the stitcher refuses. The spare groups are now taken out of the
sequence and appended to their chains. A later attempt stopped in detailed
placement, because the revision-pair step looked for a free slot only in the
last row segment at a height, and macros split the rows. It now searches the
segment that holds each slot. B0's final database, which ``[frozen]`` reads,
was rebuilt from 37fdfdf in the same build folder, since the machine's build
folder had been emptied.

.. list-table:: Stages of the judged build (8 threads)
   :header-rows: 1

   * - Stage
     - Minutes
     - Peak memory (GB)
   * - synthesis
     - 2.2
     - 0.6
   * - floorplan, global placement with spares and stitching
     - 4.6
     - 1.6
   * - resizing and detailed placement
     - 2.9
     - 1.2
   * - clock tree, its repair and the shift-mode hold repair
     - about 8
     - 1.6
   * - global route and its repair
     - 5.0
     - 2.2
   * - detailed route (14,038, 1,555, 1,004, 28, 5, 4, 4, 0 violations)
     - 55.8
     - 23.9
   * - fill, final report and GDS
     - 3.9
     - 2.6

The detailed route took four iterations more than the first layout's, three
of them on the last 4 or 5 violations.

Sign-off
--------

``make signoff-layout SIGNOFF_ARGS=--record`` ends in ``SIGNOFF PASS``, with 30
checks passed and ``antenna``, ``levels``, ``faults`` and ``record`` not
applicable. ``signoff/pending`` is gone, since none of its four rows failed
any more (a run with them reported each as "nothing fails under the pending
row: remove the row")::

    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       13 of 13 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS jayapura_eq_c0: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` finds 0 changes to ports, pins, pin order and outline against B0's
final database. The mutant check leaves four survivors of the default draw,
three of them older and the fourth in the bridge acknowledge, which only the
unit bench reaches. Every own check passes: reset X simulation on the RTL and
the netlist, scan shift through all 16 chains, the clock report in both modes
at every corner, the layout figures, the revision check and the spare check,
each check's fault included.

Before and after
----------------

Power and IR are on the workload run's traffic window at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - C0 first layout
     - C0 second layout
   * - standard-cell power, traffic window
     - at most 33.66 mW
     - 30.18 mW
     - 30.42 mW
   * - power, traffic window
     - 
     - 86.05 mW
     - 86.30 mW
   * - static IR drop
     - at most 3%
     - 1.55% VDD, 1.37% VSS
     - 1.55% VDD, 1.38% VSS
   * - setup, slow corner
     - met; plan +10 ps
     - -4.0 ps
     - +6.7 ps
   * - hold, functional (fast, slow, typical)
     - own target +5 ps
     - +10.1, +35.2, +19.7 ps
     - +9.6, +34.4, +23.0 ps
   * - hold, shift (fast, slow, typical)
     - own target +5 ps
     - -1.8, +12.7, +5.6 ps
     - +9.1, +34.4, +23.0 ps
   * - clock-pin slew, typical corner
     - at most 60 ps
     - 65.7 ps
     - 45.7 ps
   * - skew, memory clock pins included
     - at most 80 ps
     - 71.4 ps
     - 63.9 ps
   * - insertion delay, slow corner
     - at most 350 ps; own target 340 ps
     - 317.6 ps
     - 304.5 ps
   * - SLVT share
     - at most 25%
     - 7.21%
     - 6.95%
   * - hold-buffer area
     - under 10%
     - 5.01% (5,523)
     - 5.55% (6,168)
   * - standard-cell area
     - 
     - 8,038 um²
     - 8,105 um²
   * - placed utilization without the spares
     - 52% start
     - 51.57%
     - 51.62%
   * - scan chains
     - 16, within 10%
     - 456 or 457
     - 457 or 458, 7,319, 53 lockup latches
   * - hand-off model against flat timing
     - 2 ps or 3%
     - ring_out_valid 3.3% early
     - pass
   * - hand-off constraints against the mode's
     - 3 ps
     - pass
     - 0.00 ps (one file per mode and corner)

The worst setup path now runs from the bridge's captured address through the
register read multiplexer into the response register
(``runs/worst-paths-c0-second.txt``). The setup margin of 10 ps held at every
repair step and came out at 6.7 ps after extraction, short of the plan's
+10 ps. The layout has 6,168 hold buffers against the first layout's 5,523;
where the 645 more were added was not traced.

The own clock report at the slow corner (``runs/clock-report-c0-second.txt``)
gives insertion delays of 240.6 to 304.5 ps over the 7,073 sinks of ``clk``,
so the headroom for a later metal change is 16.1 ps of skew and 35.5 ps of
insertion.

Hand-off
--------

``make handoff-views`` built every view. The timing models now match flat
timing within the tolerance at every corner, ``ring_out_valid`` included. The
stand-alone constraints, one file per mode, failed the own comparison in the
shift mode::

    check_sdc: FAIL corner fast: in_channel[0] setup to scan_clk: 4585.50 ps here, 4589.35 ps in the mode's constraints
    check_sdc: 144 failures

Each port budget of the file counted from one register, the one nearest the
mean clock arrival at every corner, while sign-off picks the nearest at each
corner alone, and in the shift mode that register's fast-corner arrival was
3.85 ps off the fast corner's own pick (tolerance 3 ps). The hand-off now
writes one file per mode and corner, each from a session with that corner
alone. On the same layout every port slack under each file equals the
mode's own at its corner (0.00 ps of difference at all six), and ``make
handoff-views`` passes. The layout, models and spare list are unchanged by
that.

What is open
------------

- Setup is met with 6.7 ps, not the plan's 10 ps.
- Power was measured on the traffic window only.
