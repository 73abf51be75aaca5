First layout of stepping C0
===========================

C0 is B1's function with ``ID`` bits 15:8 reading 0x20, on a new base whose
clock gates recover power at full load (plan, section Stepping C0). This
record is its first layout, built by the committed flow from commit
9fe3919 with 8 threads and judged by ``make signoff-layout
SIGNOFF_ARGS=--record`` against C0's configuration. It is not signed off.
Every power and IR figure rests on the memories' views and the
specification's memory power, and every timing figure that touches a memory
on its typical-only view, so they are estimates.

Build
-----

The stages ran as ``make cts``, then ``make handoff`` (route, finish, GDS and
the hand-off views), ``make views`` and ``make signoff-layout``, which together
are what ``make signoff`` runs after ``make b0-start``. B0's final database
came from an earlier build of 37fdfdf in the same build folder.

.. list-table:: Stages of the build that was judged (8 threads)
   :header-rows: 1

   * - Stage
     - Minutes
     - Peak memory (GB)
   * - synthesis
     - 1.5
     - 0.6
   * - global placement with spare cells, spare gates and scan stitching
     - 1.9
     - 1.6
   * - resizing and detailed placement
     - 1.8
     - 1.2
   * - clock tree, its repair and the shift-mode hold repair
     - 4.2
     - 1.7
   * - global route and its repair
     - 3.0
     - 2.2
   * - detailed route (14,000, 1,551, 887, 20, 1, 1, 0 violations)
     - 38.7
     - 23.7
   * - fill, final report, GDS and hand-off views
     - about 15
     - 2.6
   * - sign-off run and own checks
     - 21
     - 

The detailed route took 38.7 minutes against B0's 28.9, in two more
iterations (B0 went 13,640, 1,514, 737, 14, 0).

Spare gates
-----------

The first global placement put each region's spare clock gate behind a
tie-low cell on its enable. The placement check then failed::

    Placement check: FAIL 199 unconstrained endpoints, such as {estimator.lane[3].fetch.first_word[3].value[8]$_DFF_P_/SI} ...
    Placement check: FAIL 1 inputs without an input delay or bound, such as {scan_in[0]}

The timer takes the tie's 0 through the gate (``scan_en`` is 0 by case
analysis in the functional mode), so the spare flip-flops had no clock, and
their pins, the chain links after them and the scan input that starts with
them had no timed path. Each gate's enable now comes from a flip-flop on the
ungated clock whose D sits on a tie-high cell, with a tie-low cell beside it
for a metal change. The check then passed, and after the tree the spare
gates' enables have at least 635 ps of slack.

The first routed layout then stopped sign-off's netlist readers::

    ERROR rtl  yosys exited with 1: final.v:241431: ERROR: Cannot add cell `\spare_gate_0_enable'
    because a signal with the same name was already created at final.v:21161

The enable flip-flop and its output net had the same name. The net is now
``spare_gate_N_open``, and the layout was built again from global placement.
The new final netlist equals the first one's except for that net name, and
only the new layout's figures are used below.

Gate enables
------------

``make gate-timing`` times every gate's enable at the slow corner with
placement parasitics (review row C0-1). At placement, with ideal clocks, the
new gates' enables have at least 733 ps of slack. After the tree, with
propagated clocks, they keep at least 504 ps (lane 1's tap gate, from the
shared ``datapath_ready``), the first-word gates at least 595 ps and the spare
gates at least 635 ps. The tightest enables are still the older ones that
carry the core reset: the copies of ``equalizer_gate`` at 0.5 ps and up.

Sign-off
--------

The sign-off run ends in ``SIGNOFF FAIL`` with 27 checks passed and
``equiv``, ``slack`` and ``clocks`` failed::

    FAIL  slack   setup/func/SS: -0.003989 ns, estimator.scheduler.tap_slot[0]$_SDFFCE_PP0P_/QN to
                  estimator.lane[0].mac.one_operand[4]$_DFF_P_/D; 2 of 15692 endpoints miss
                  hold/shift/FF: -0.001796 ns, scan_in[14] to equalizer.inv_sigma2[7]$_DFF_P_/SI
    FAIL  clocks  slew/func/TT: 65.702 ps (at most 60), core_reset_sync.second_stage$_DFF_P_/CLK
    ERROR equiv   registers: 5 of 7172 registers' next states are undecided: spare_045_sdfh_1,
                  spare_047_sdfh_1, spare_048_sdfh_1, spare_090_sdfh_1, spare_094_sdfh_1
    PASS  goals   standard_cell_power_mw 30.181 (at most 33.66)
    PASS  frozen  ports, pins, pin_order, outline: 0 changes against B0's final database

``power``, ``ir``, ``drc`` (the release draw of 79 windows), ``lvs``,
``routing``, ``gatesim``, ``rtl``, ``crossings``, ``bench``, ``coverage`` and
``mutants`` pass. The equivalence check proves every output, clock and reset
and every functional register. The five undecided registers are spare
flip-flops whose output feeds the lockup latch that ends their region's chain
part. Three more spare flip-flops sit ahead of a lockup latch and were
decided. The cause was not traced.

The setup miss runs from the scheduler's ``tap_slot``, which selects the tap
in every lane through three buffer levels (51, 33 and 17 loads), into a
lane's Booth operand register on the lane gate. The reset synchronizer's
clock pin hangs one level above its leaf buffer, as on B1, and its net now
reaches 65.7 ps of slew at the typical corner. Neither is in the new gates'
paths.

Before and after
----------------

Power and IR are on the traffic window at the typical corner for both. B1's
figures are from its power record and its release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - B1 (release 1.3)
     - C0 first layout
   * - standard-cell power, traffic window
     - at most 33.66 mW (B1 less 10%)
     - 37.40 mW
     - **30.18 mW (-19.3%)**
   * - power, traffic window
     - 
     - 93.31 mW
     - 86.05 mW
   * - clock tree (instances)
     - 
     - 10.28 mW
     - 6.86 mW
   * - registers (instances)
     - 
     - 10.82 mW
     - 8.27 mW
   * - combinational logic (instances)
     - 
     - 15.49 mW
     - 14.46 mW
   * - weight fetch, registers and logic
     - 
     - 4.53 mW
     - 1.47 mW
   * - spare cells
     - 
     - 0.25 mW
     - 0.01 mW
   * - clock gates
     - 
     - 0.05 mW (36)
     - 0.08 mW (86)
   * - static IR drop, traffic window
     - at most 3%
     - 1.58% VDD, 1.52% VSS
     - 1.55% VDD, 1.37% VSS
   * - setup, slow corner
     - met; plan at least +10 ps
     - +23.3 ps
     - **-4.0 ps**
   * - hold, functional (fast, slow, typical)
     - own target +5 ps
     - +9.8, +37.1, +23.1 ps
     - +10.1, +35.2, +19.7 ps
   * - hold, shift (fast, slow, typical)
     - own target +5 ps
     - +8.8, +37.1, +21.6 ps
     - **-1.8**, +12.7, +5.6 ps
   * - clock-pin slew, typical corner
     - at most 60 ps
     - 48.8 ps
     - **65.7 ps**
   * - skew, memory clock pins included
     - at most 80 ps
     - 57.0 ps
     - 71.4 ps
   * - insertion delay, slow corner
     - at most 350 ps; own target 340 ps
     - 305.3 ps
     - 317.6 ps
   * - hold-buffer area
     - under 10%
     - 5.11% (5,967)
     - 5.01% (5,523)
   * - SLVT share
     - at most 25%
     - 10.83%
     - 7.21%
   * - standard-cell area (sign-off)
     - 
     - 8,504 um²
     - 8,038 um²
   * - hand-off model against flat timing
     - 2 ps or 3%
     - pass
     - **ring_out_valid, fast corner: 173.1 ps against 179.1 ps (3.3%)**

The saving is 7.2 mW, more than the 6 mW expected. The weight fetch lost
3.1 mW of its 4.5 mW, the clock tree 3.4 mW and the registers 2.5 mW. The
logic fell by 1.0 mW, because synthesis no longer builds the 2,448
recirculating multiplexers in front of the gated words (about 5,000 fewer
cells after placement). The spare cells fell from 0.25 to 0.01 mW.
Whole-run power and the idle phase were not measured on C0.

Clock tree
----------

The own clock report at the slow corner (``runs/clock-report-c0.txt``) gives
insertion delays of 246.2 to 317.6 ps over the 7,061 sinks of ``clk``, the
memory clock pins with their estimated internal delay included, so skew is
71.4 ps against the 80 ps limit and insertion 317.6 ps against the own 340 ps.
The latest group is lane 0's tap gate (310.6 to 317.6 ps). Each spare gate's
flip-flops sit within 10 ps of each other (2.9 to 9.6 ps), on trees of their
own below the gate. Review row C0-2 expected the headroom to shrink: skew
rose by 14.4 ps and insertion by 12.3 ps over B1, and the headroom left for a
later metal change is 8.6 ps of skew and 22.4 ps of insertion. The shift
mode's slowest and fastest sinks differ by 82.4 ps at the fast corner, for
which the specification sets no limit.

Hand-off
--------

``make handoff`` built every view and then failed its own comparison of the
timing models with flat timing::

    compare_liberty: FAIL corner fast: ring_out_valid output_max to ring_clk: model 173.12 ps, flat 179.07 ps

The model re-evaluates the output driver with a lumped load, which came out
5.95 ps (3.3%) early on this long ring output, over the 3% tolerance. The
views under ``views/c0`` are those of this layout, as ``make views`` copied
them.

What is open
------------

- Setup at the slow corner (-4.0 ps, the tap select into the lanes), shift
  hold at the fast corner (-1.8 ps), the reset synchronizer's clock-pin slew
  (65.7 ps), the undecided spare flip-flops in ``equiv`` and the hand-off
  model of ``ring_out_valid`` are misses of this layout.
- Skew headroom is down to 8.6 ps (71.4 against 80 ps).
- The four misses that sign-off judges stand in ``signoff/pending`` with their
  figures. A run of ``--only slack,clocks,equiv`` with those rows reports each
  of the three checks as OPEN.
- The power figures rest on the memories' views and the specification's
  memory power, and were taken on the traffic window only.
- ``drc`` ran on the release draw of 79 windows only.

