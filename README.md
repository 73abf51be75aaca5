# Jayapura-EQ

Jayapura-EQ is the per-minislot channel estimator and MMSE equalizer of a
headend upstream OFDMA receiver. It takes one minislot at a time (8
subcarriers by up to 18 symbols of 12-bit I/Q elements, pilots flagged),
estimates the channel at every element from the minislot's pilots with a
precomputed Wiener filter in six complex MAC lanes, and sends the equalized
symbol conj(h)·y/(|h|²+σ²) and its LLR scale |h|²/σ² for each data element to
the demapper. It is one flat ASAP7 block at 1.024 GHz with about 50,000
standard cells and 14 SRAM macros. A 100 MHz register ring writes the Wiener
weights and the noise tables.

![Routed layout of C0's second build, spare cells in red](runs/images/c0_second_spares.png)

Release 1.3 (stepping B1, commit 17619fa) is still the release and is
**signed off**. Main holds stepping C0: B1's function with `ID` bits 15:8
reading 0x20, on a new base that recovers power at full load, with B0's ports,
pins and outline so that it drops into B1's place, and with ring accesses to
the noise tables answered in time whatever the element input. C0 is not
released. Its second layout, with the setup ECO that now ends the route
stage, is **signed off**: `make signoff-layout SIGNOFF_ARGS=--record` ends in
SIGNOFF PASS with 30 checks passed and no pending row (runs/c0-second.rst,
runs/c0-eco.rst).

Release 1.3 was measured at full load (runs/power-b1.rst). On the workload
run's traffic window, 16 full minislots at the 288-cycle spacing, it takes
93.3 mW, against the 69.2 mW that it signed off as the whole run's average,
and its standard cells take 37.4 mW of that. Its static IR drop at full load is
1.58% on VDD and 1.52% on VSS, within the specification's 3%, so release 1.3
meets the IR limit at full load.

Every timing figure that touches the memories rests on their typical-only
views and on an estimate of their internal clock delay, and every power and IR
figure on the memories' views and the specification's memory power, so those
figures are estimates.

## Stepping C0

C0's configuration (`signoff/jayapura_eq_c0.toml`) includes the specification's
C0 limits, which take power and static IR on the traffic window, and holds the
standard cells (`power_mw` less `macro_power_mw`) on that window to at most
33.66 mW, 10% under B1's 37.40 mW, as the goal `standard_cell_power_mw`.
`[frozen]` keeps ports, pins, pin order and outline against B0's final
database, which `make b0-start` builds from commit 37fdfdf.

- **B1 at full load** (runs/power-b1.rst): power and IR on the traffic window,
  the idle phase and the whole run, broken down by class and by unit
  (`scripts/power_breakdown.py`). The clock tree (10.3 mW) and the registers
  (10.8 mW) are more than half of B1's standard cells at full load, and the
  largest part is the weight fetch's 2,448 flip-flops on the ungated clock,
  which load rarely. Hold buffers take 0.50 mW and are left alone.
- **Revision 0x20** in the RTL's revision cells, the model, the bench's
  expected `ID` and the interface document.
- **Clock gates** (plan, section Stepping C0). Each lane's read word
  (enable `read_pending`), tap word (`datapath_ready`) and four first-tap
  words (`first_load`, decoded a cycle ahead into flip-flops) sit behind gates
  fed from `clk`, without a reset term, since none of them is reset. The 190
  spare flip-flops sit behind eight regional gates, closed by a flip-flop whose
  D is on a tie-high cell and opened by `scan_en` in shift; a metal-only change
  opens a region's gate by moving that D to the tie-low cell beside it.
- **Noise-table port** (plan, section Memories). A ring access that has waited
  a cycle for the noise tables' port takes it ahead of a first-element read,
  which is held a cycle and keeps its minislot from the estimator until the
  entry is in. First elements in consecutive cycles no longer hold a ring
  access past its status slot, and under the legal spacing no output or
  estimation start moves. The bridge does not acknowledge an access whose
  request fell before it finished. On B1 and earlier such a burst can leave a
  noise write reported 0x03 and carried out (interface document, section
  Revisions).
- **Bench**: the revision, two checks for the clock gates (`ring_traffic`
  reads weight words of every lane under traffic, `wset_rewrite` reads every
  set's word 0), and the noise-port cases in `protocol_errors` (noise writes
  under 120 first elements in consecutive cycles) and `ring_reset` (a starved
  noise write cut by a ring reset, then a register write checked against its
  status). Both cases fail on the earlier RTL. The bridge core also has a unit
  bench (`make bridge-unit`), which holds memory completions back across ring
  and core resets and catches the one mutant of the bridge acknowledge that
  no port can reach. `tests/cases/` is unchanged since release 1.3
  (doc/verification.rst).
- **Second C0 layout** (runs/c0-second.rst), built by the committed flow from
  the mended RTL and judged by `make signoff-layout SIGNOFF_ARGS=--record`.
  Its flow repairs setup to a 10 ps margin and scan inputs to 25 ps over the
  shift hold margin, holds the reset synchronizer's early clock net to the
  sink slew target, places the ring output buffers at their pins, and ends
  chains with the spare groups, so that each miss of the first layout
  (runs/c0.rst) is closed. Its sign-off run ends in SIGNOFF PASS, with 30
  checks passed (`frozen` with 0 changes against B0, `equiv` with every
  register decided, `slack`, `clocks`, `power`, `ir`, `goals`, `drc` and
  `lvs` among them), and every own check passes.
- **Setup ECO** (runs/c0-eco.rst, `flow/setup_eco.tcl`). The route stage ends
  by extracting the routed wires and swapping cells of the slow corner's worst
  paths to SLVT until they reach 12 ps, keeping a swap only if worst hold does
  not fall. A threshold swap moves no cell and no wire. On the second layout
  one swap, the bridge's read-data select, took setup from +6.7 to +29.4 ps,
  and the sign-off run on the result passes with every other figure
  unchanged.

Targets of C0's second layout after the setup ECO against release 1.3, from
the sign-off run and the own checks of that layout
(`runs/worst-paths-c0-eco.txt`, `runs/clock-report-c0-second.txt`, whose
clock tree the ECO left as it was):

| Target | Limit | C0 second layout | B1 (release 1.3) | Met |
| --- | --- | --- | --- | --- |
| Standard-cell power, traffic window | at most 33.66 mW (10% under B1) | 30.42 mW | 37.40 mW | yes |
| Static IR drop, traffic window | at most 3% per rail | 1.55% VDD, 1.38% VSS | 1.58%, 1.52% | yes |
| Standard-cell power, idle phase and whole run | none | 5.12 and 6.40 mW (runs/power-c0.rst) | 12.18 and 13.44 mW | not a limit |
| Core clock, setup at the slow corner | met; plan +10 ps | +29.4 ps (+6.7 before the setup ECO) | +23.3 ps | yes |
| Hold, functional mode | met; own target +5 ps at every corner | +9.6 (fast), +34.4 (slow), +23.0 ps (typical) | +9.8, +37.1, +23.1 ps | yes |
| Hold, shift mode | met; own target +5 ps at every corner | +9.1 (fast), +34.4 (slow), +23.0 ps (typical) | +8.8, +37.1, +21.6 ps | yes |
| Clock-pin slew, typical corner | at most 60 ps | 45.7 ps | 48.8 ps | yes |
| Core skew, SRAM clock pins included | at most 80 ps | 63.9 ps | 57.0 ps | yes |
| Insertion delay, slow corner | at most 350 ps; own target 340 ps | 304.5 ps | 305.3 ps | yes |
| Equivalence with the synthesized netlist | proved | proved | proved | yes |
| SLVT share of cells | at most 25% | 6.95% | 10.83% | yes |
| Hold-fix buffers | under 10% of cell area | 5.55% (6,168) | 5.11% (5,967) | yes |
| Throughput, latency | 500 per 1000 cycles, 310 cycles | 500.000, 305 | 500.000, 305 | yes |
| Scan chains | 16, balanced within 10% | 457 or 458 (0.22%) | 454 or 455 | yes |
| Utilization of the placed design | 52% start | 51.62% without the spares | 52.84% | yes |
| DRC and LVS | no error beyond a stock block's | pass | pass | yes |
| Drop-in | ports, pins, pin order and outline of B0 | 0 changes | 0 changes | yes |

Skew, insertion, SLVT share, hold-buffer area, chain balance and placed
utilization come from the project's own checks, the rest from `signoff`.

Open:

- The mutant draws at seeds 2 and 3 catch 28 of 30 on the mended C0 RTL,
  where seed 2 had missed its bar (25 of 30) before the bench caught four of
  their survivors. The other survivors, among them a first-tap gate's clock
  inverted, change nothing at the ports. A read gate's enable stuck open,
  tried by hand, escapes the bench for the same kind of reason. The default
  draw leaves four survivors, the fourth in the bridge acknowledge, which the
  unit bench catches (doc/verification.rst).
- The power work on the layout and release 1.4 follow, from a bench that is
  locked as it stands.

## Releases

Each release rebuilds from its own commit, in a clean checkout with an empty
`build/`, with the command given here. Main builds only C0, which is not
released, and it builds B0, the start that C0's `[frozen]` check reads, from
release 1.2's commit in a worktree under `build/b0`.

| Release | Stepping | `ID` [15:8] | Commit | Command | Record |
| --- | --- | --- | --- | --- | --- |
| 1.0 | A0, layout final4 | 0x00 | ccfc6bc | `make signoff SIGNOFF_ARGS=--release` | runs/route-final4.rst |
| 1.1 | A1, final4 after ECO E1 | 0x01 | fdc25db | `make signoff SIGNOFF_ARGS=--release` (builds A0, then A1) | runs/eco1.rst |
| 1.2 | B0, layout b0 | 0x10 | 37fdfdf | `make signoff SIGNOFF_ARGS=--release` (builds A0's start, then B0) | runs/b0.rst |
| 1.3 | B1, layout b1 (metal-only change on B0) | 0x11 | 17619fa | `make signoff SIGNOFF_ARGS=--release` (builds B0 from 37fdfdf, then B1) | runs/b1.rst |

## Release 1.3 (stepping B1)

B1 is B0 with the counter freeze, a change requested after the RTL freeze and
made in the RTL, model, testbench and interface document like any change. The
files named in this section (B1's patch script, binding list, route step,
configuration and views) are at commit 17619fa; main no longer carries them.
While `FREEZE` bit 0 is 1 none of the six counters at 0x10 to 0x15 counts, a
write to a counter still clears it, and `EVENTS` and `LAST_REFUSED` still
follow their events. Software sets it, reads the counters as one snapshot and
clears it (doc/interface.rst). 0x18 was refused in every earlier revision.

- **Patch at the cause** (`scripts/b1_patch.py`, `make b1-patch`). Each
  counter's event is gated once where it enters that counter (17 entry pins
  found in B0's netlist), and the register adds its decode, write and keep
  terms, one spare flip-flop and the read-back, status and write-accept terms
  at the response registers. That is 29 gates in 6 groups, bound to the
  nearest free spare of their master by a generated and committed binding
  list, `flow/b1_binding.csv`; `make b1-patch` fails if a new run gives
  another. The freeze flip-flop's reset comes from a leaf of the core reset
  tree, not its root. Revision bit 8 moves to the tie-high cell beside its
  tie-low cell by the same edit list.
- **Route** (`flow/b1_route.tcl`, `make b1-route`): `global_route
  -start_incremental`, the edits, the changed nets' wires destroyed,
  `global_route -end_incremental` and `detailed_route` on a copy of B0's
  final database, with the fill taken out and placed again exactly as in B0.
  Every other wire is an ordinary wire, so the router applies every rule
  against it and may move it. On DRT-1231 make runs the route again with the
  net at the stopping pin destroyed too; the one such net found so far is
  rerouted from the start (`flow/b1_access_nets.txt`). B0's held-wire step
  (`flow/metal*.tcl`) stays as a tried method that no B1 target uses.
- **Size of the change.** Sign-off's goal on `nets_rerouted` is five times the
  59 nets that the patch names, 295; B1 reroutes 195. B1 changes M1 to M7 and
  V1 to V6 (`make b1-masks`).
- **Checks.** `make revision-check` and `make spare-check` read the binding
  list, so they expect the moved bit and the used spares, and each runs on a
  wrong binding too, where it must fail. The spare list
  (`views/b1/spare_cells.csv` at 17619fa) gains each spare's use and binding and the
  pins over which B0 routed another net (0 in plane, 2,456 on the layer
  above, in all 95 groups).

## Release 1.2 (stepping B0)

B0 is the RTL frozen at commit c504058 (six lanes), with the bridge's response
register of commit 2c7948e, the ECO E1 patch merged into the RTL, model,
testbench and interface document, and the revision cells. The outline is a
core of 268.92 x 133.92 um in a die of 273.24 x 138.24 um, as on A0.

- **Revision cells.** Each `ID` bit 15:8 is one tie cell instantiated in the
  RTL (`rtl/jeq_revision.sv`), with the opposite tie cell fixed beside it
  (`revision_opposite_N`). A metal change moves a bit's net from one to the
  other. `make revision-check` holds all eight pairs to the RTL's bits.
- **Spare cells.** 95 groups of 15 cells (two `SDFHx1`, two `INVx2`, two
  `NAND2x1`, two `NOR2x1`, `AOI21x1`, `AOI22x1`, `AO21x1`, `OA211x2`,
  `XOR2x1`, `BUFx4` and a `TIELOx1`), 1,425 cells and 188 um2 (2.2% of the
  standard-cell area), on a grid of 16.8 by 16.7 um, added after global
  placement (`flow/spare_cells.tcl`). 97.6% of the rows lie within 15 um of a
  group. The spare flip-flops are on the ungated clock tree and in the scan
  chains. `views/b0/spare_cells.csv` lists every spare cell; `make spare-check`
  checks them.
- **Headroom.** B0's own targets beside the limits are insertion delay at most
  340 ps at the slow corner and hold at least +5 ps in both modes at every
  corner, since a metal-only change can swap no cell. The clock tree now uses
  SLVT buffers, and the shift-mode hold repair gives the tester inputs 10 ps
  more margin (the plan, section Stepping B0).
- **Drop-in.** Sign-off's `frozen` check keeps ports, pins, pin order and
  outline against A0's globally placed database, which `make a0-start` builds
  from commit ccfc6bc in a worktree under `build/a0`. The LEF abstract has A0's
  outline and all 150 pins unchanged.
- **Metal-only route.** `make metal-route` routes only the nets that a change
  names, with every other net held as special wiring, splices their wires into
  the changed database, and checks opens, overlaps, that no other net's wires
  changed, and the router's rules around every changed net (`flow/metal.mk`).
  `make metal-null` (a null change of about 350 nets) and `make
  metal-spare-trial` (every spare type wired in five groups) are its trials.
  Its layouts failed sign-off DRC on corner-spacing markers, because the
  router applies neither that rule nor end-of-line against special wiring;
  release 1.3 routes with the router's incremental mode instead
  (runs/b0.rst, section Metal-only trials).

## Targets of B1

B1's figures come from the trial layout's sign-off run and its own checks
(runs/b1.rst, section Sign-off of the trial layout). The clean run of commit
17619fa rebuilt B0's and B1's databases bit for bit, so they hold for the
release. B0's come from release
1.2's clean run of commit 37fdfdf (runs/b0.rst). The worst path of each mode
is in `runs/worst-paths-b1.txt` and the slow-corner clock report in
`runs/clock-report-b1.txt`.

| Target (specification) | Limit | B1 | B0 (release 1.2) | Met |
| --- | --- | --- | --- | --- |
| Core clock, setup at the slow corner | 976.5625 ps period | WNS +23.3 ps | +23.2 ps | yes |
| Hold, functional mode | met; own target +5 ps at every corner | +9.8 ps (fast), +37.1 ps (slow), +23.1 ps (typical) | +9.8, +37.3, +23.1 ps | yes |
| Hold, shift mode | met; own target +5 ps at every corner | +8.8 ps (fast), +37.1 ps (slow), +21.6 ps (typical) | +8.9, +37.3, +22.7 ps | yes |
| Clock-pin slew, typical corner | at most 60 ps | 48.8 ps | 48.8 ps | yes |
| Core skew, SRAM clock pins included with their internal delay | at most 80 ps | 57.0 ps | 57.2 ps | yes |
| Insertion delay, same sinks, slow corner | at most 350 ps; own target 340 ps | 305.3 ps | 304.5 ps | yes |
| Throughput | at least 500 elements per 1000 cycles | 500.000 | 500.000 | yes |
| Latency | at most 310 cycles at six lanes | 305 | 305 | yes |
| SLVT share of cells | at most 25% | 10.83% | 10.83% | yes |
| Hold-fix buffers | under 10% of cell area | 5.11% (5,967) | 5.11% (5,967) | yes |
| Static IR drop | at most 3% per rail | 1.56% whole run; 1.58% at full load (runs/power-b1.rst) | 1.56% | yes |
| Scan chains | 16, balanced within 10% | 16 of 454 or 455 | 16 of 454 or 455 | yes |
| Cells | about 50,000 (ceiling 100,000) | 60,151 placed, as B0 | 48,778 logic cells, 60,151 placed | yes |
| Utilization of the placed design | 52% start | 52.84% without the spares (B0's placement) | 52.84% | yes |
| DRC and LVS | no error beyond a stock block's | pass | pass | yes |
| Size of the change | `nets_rerouted` at most 295 (5 x 59 named nets) | 195 | | yes |

Skew, insertion, SLVT share, hold-buffer area, chain balance, placed
utilization, the revision cells and the spare cells come from the project's
own checks; the rest from `signoff`. The insertion delay and skew count the
memories' internal clock delay (64.3 ps for a 256x128 and 52.7 ps for a
256x32 at the slow corner), which is an estimate from their size, pin load and
the kit's buffer and wire delays (the plan, section Clock tree). A metal-only
change places no cell, so the placed utilization is B0's.

Open items of release 1.3:

- Sign-off's `frozen` figures give B1 1 cell added and 1 removed, although
  its `base_layers` item finds 0 changes and the instance lists of B0 and B1
  are equal name for name. The cause was not traced.
- The route's first pass finds about 500 spacing violations and the router
  moves 131 neighbours, 91 of them clock nets with a non-default rule all over
  the die; why it takes those up was not established. Insertion, skew and hold
  were measured again on B1 and meet the own targets. One neighbour
  in the equalizer stopped two attempts on DRT-1231. Its net is now rerouted
  from the start; whether that alone is enough with the fill left in was not
  measured (runs/b1.rst, section Route).
- `overlaid_pins` in the spare list counts any wire over a pin. It does not
  say whether every access point of the pin is taken, which was the case of
  group 068 on the held-wire step.
- The constraints have no capture mode, and the functional mode turns off
  hold between the two clocks, so a change that wires a ring-clock register
  into a core-clock spare flip-flop is caught only by the shift mode's
  unconditioned D hold check (runs/b1.rst).
- The cause of DRT-1231 on A1's changed-net route was not proven.
- Three mutants still survive the sign-off mutant check, which stays within
  its bar. Review draws with other seeds leave more (doc/verification.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `jeq_pkg.sv` holds `LANES` |
| `tb/` | the self-checking top-level testbench (12 runs, the freeze checks in `+test=events`) |
| `model/` | the bit-exact reference model and its checks |
| `tests/cases/` | bench vectors written by `scripts/make_cases.py` from the model |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `common.sdc` |
| `flow/` | ORFS settings (`config.mk`), make targets (`flow.mk`) and Tcl hooks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `scripts/` | CI sequence, LANES check, floorplan check, own sign-off scripts |
| `doc/` | specification (`plan.rst`), interface, integration, design review, verification results |
| `views/c0/` | C0's LEF abstract, Liberty models and spare list of its second layout, as `make views` copies them |
| `runs/` | the run table and a record of each decisive run |

## Tools

The project needs the tools of the `chip` machine image: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with its
built-in slang front end, Verilator, Icarus Verilog, Python 3, and the
installed sign-off command `signoff`, which judges the design and is not part
of this repository.

## Test command

```
make ci
```

It runs the lock check, the RTL lint, the model's checks, the bench with
coverage and mutants under `signoff`, the bench at LANES 6, 7 and 8, the
estimator assertions, the bridge core's unit bench and its mutant, the flow
through global placement with its checks, and
`signoff run --early` on the placed database, and ends with a line
`ci: N passed, M failed`. `.ci/run` calls it.

Other targets: `make lint`, `make bench`, `make lanes`, `make place` (through
detailed placement), `make early`, `make cases` (regenerates the bench vectors
from the model), `make signoff` (B0's final database from commit 37fdfdf,
then every stage of C0 to the GDS, the hand-off views, the whole sign-off run
and the project's own checks: reset X simulation, scan shift through every
chain, clock report with the memory clock pins, SLVT share, hold-buffer area,
chain balance, utilization, revision cells and spare cells), `make
signoff-layout` (the same run and checks on an existing layout;
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), `make handoff` (GDS, LEF
abstract, Liberty per corner, netlists with and without fill, SPEF,
stand-alone SDC per mode and corner, the spare list and the clock reports under
`build/handoff/`, with their checks), `make views` (copies the abstract, the
models and the spare list into `views/c0/`), `make b0-start`, `make b1-power`
(release 1.3's power and IR on the three windows, with `B1_BUILD` naming a
finished build of 17619fa or else rebuilding it), `make do-setup-eco` (the
route stage's setup ECO again, from the router's database), `make c0-power` (the
judged layout's power and IR on the same three windows), `make
power-breakdown` (the judged layout's power by class and unit), `make gate-timing
GATE_STAGE=3_place` or `4_cts` (every clock gate's enable slack),
`make spare-picture` (the routed layout with the spare cells marked), `make
metal-route`, `make metal-reroute`, `make metal-finish`, `make metal-compare`,
`make metal-null` and `make metal-spare-trial` (release 1.2's metal-only route
step and its trials, which no later target uses), `make assertions` (the
estimator assertions beside the bench), `make bridge-unit` (the bridge core
alone, on the RTL and on its surviving mutant) and `make memory-clock-delay` (the
memories' internal clock delay estimates).

`make signoff` (variant c0) runs from the committed files with 8 threads. On
C0's second layout the stages from global placement to the GDS took about
80 minutes, the detailed route 56 minutes and 24 GB of them, the hand-off
views about 17 minutes, and the sign-off run 19 minutes before the own checks;
B0's build from 37fdfdf adds about 48 minutes in an empty build folder. `make compare-builds BUILD_A=...
BUILD_B=...` compares two builds' netlists and DEFs stage by stage. `signoff
run signoff/jayapura_eq_c0.toml` alone judges
`build/flow/results/asap7/jayapura_eq/c0`.

The project's own checks cover only what `signoff` does not measure. Where a
figure is an estimate (the memories' typical-only views and their estimated
internal clock delay), the report says so.
