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

![Routed layout of B0, spare cells in red](runs/images/b0_spares.png)

Main holds stepping B0, release 1.2: a new base with release 1.1's function
(the `EVENTS` register), release 1.0's outline, pins and limits, 95 groups of
spare cells and eight revision cells, so that later changes (B1 and on) can be
metal-only. `ID` bits 15:8 read 0x10. Release 1.2 is **signed off**: one clean
`make signoff SIGNOFF_ARGS=--release` of commit 37fdfdf built A0's start
database and B0 from the committed files and ended B0's sign-off run in
SIGNOFF PASS (31 checks, `lock`, `frozen`, `equiv`, `lvs`, `rebuilt` and
`record` among them), and every own check passed, the revision cell check and
the spare check included (runs/b0.rst, section Clean run). B0's own headroom
targets are met: insertion delay 304.5 ps against 340 ps, and hold at least
+8.9 ps in both modes at every corner.

Every timing figure that touches the memories rests on their typical-only
views and on an estimate of their internal clock delay, so those figures are
estimates.

## Releases

Each release rebuilds from its own commit, in a clean checkout with an empty
`build/`, with the command given here. Main no longer builds stepping A.

| Release | Stepping | `ID` [15:8] | Commit | Command | Record |
| --- | --- | --- | --- | --- | --- |
| 1.0 | A0, layout final4 | 0x00 | ccfc6bc | `make signoff SIGNOFF_ARGS=--release` | runs/route-final4.rst |
| 1.1 | A1, final4 after ECO E1 | 0x01 | fdc25db | `make signoff SIGNOFF_ARGS=--release` (builds A0, then A1) | runs/eco1.rst |
| 1.2 | B0, layout b0 | 0x10 | 37fdfdf | `make signoff SIGNOFF_ARGS=--release` (builds A0's start, then B0) | runs/b0.rst |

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
  **It cannot release a metal change yet** (open items below).

## Targets of B0

Figures come from run b0, the clean release run of commit 37fdfdf, whose
databases are bit for bit those of the trial build (runs/b0.rst). The worst
path of each mode is in `runs/worst-paths-b0.txt` and the slow-corner clock
report in `runs/clock-report-b0.txt`.

| Target (specification) | Limit | B0 | A0 (release 1.0) | Met |
| --- | --- | --- | --- | --- |
| Core clock, setup at the slow corner | 976.5625 ps period | WNS +23.2 ps | +44.7 ps | yes |
| Hold, functional mode | met; B0's own target +5 ps at every corner | +9.8 ps (fast), +37.3 ps (slow), +23.1 ps (typical) | +8.6 ps (fast) | yes |
| Hold, shift mode | met; B0's own target +5 ps at every corner | +8.9 ps (fast), +37.3 ps (slow), +22.7 ps (typical) | +3.0 ps (slow), +3.6 ps (fast) | yes |
| Clock-pin slew, typical corner | at most 60 ps | 48.8 ps | 45.3 ps | yes |
| Core skew, SRAM clock pins included with their internal delay | at most 80 ps | 57.2 ps | 57.4 ps | yes |
| Insertion delay, same sinks, slow corner | at most 350 ps; B0's own target 340 ps | 304.5 ps | 347.6 ps | yes |
| Throughput | at least 500 elements per 1000 cycles | 500.000 | 500.000 | yes |
| Latency | at most 310 cycles at six lanes | 305 | 305 | yes |
| SLVT share of cells | at most 25% | 10.83% | 11.45% | yes |
| Hold-fix buffers | under 10% of cell area | 5.11% (5,967) | 5.21% (5,925) | yes |
| Static IR drop | at most 3% per rail | 1.56% | 1.51% | yes |
| Scan chains | 16, balanced within 10% | 16 of 454 or 455, 0.22% apart | 442 or 443, 0.23% | yes |
| Cells | about 50,000 (ceiling 100,000) | 48,778 logic cells, 60,151 placed | 48,638, 58,438 | yes |
| Utilization of the placed design | 52% start | 52.84% without the spares (53.36% with them) | 52.81% | yes |
| DRC and LVS | no error beyond a stock block's | pass | pass | yes |

Skew, insertion, SLVT share, hold-buffer area, chain balance, placed
utilization, the revision cells and the spare cells come from the project's
own checks; the rest from `signoff`. The insertion delay and skew count the
memories' internal clock delay (64.3 ps for a 256x128 and 52.7 ps for a
256x32 at the slow corner), which is an estimate from their size, pin load and
the kit's buffer and wire delays (the plan, section Clock tree).

Open items:

- **Metal-only route step not proven** (runs/b0.rst, section Metal-only
  trials). On B0 both trials routed to 0 router violations and left every
  other net's wires unchanged, but the router does not apply its corner and
  end-of-line rules against held nets, which it sees as special wires. The
  rule check after the splice therefore stopped the null change on 56 markers
  and the spare trial on 10, and the spare trial's finished evidence layout
  fails sign-off DRC on 5 corner-spacing markers (LVS passes). A second round
  with the marked areas blocked did not converge on either. Holding the other
  nets as obstructions made the router apply the rules, but it did not
  converge either. The null change on B0 has no finished layout.
- **A spare output lies under a held wire** in group 068: B0's route ran a
  scan link on M2 over the open output pin of `spare_068_buf_0`, so a metal
  change cannot reach it. The base should keep the spare pins' tracks free;
  the other 94 groups were not looked at.
- The spare trial's new path into `spare_081_sdfh_1/D` misses hold in the shift
  mode at the fast corner by 15.7 ps, on a scratch layout that is not
  releasable. Its cause was not looked at.
- The cause of DRT-1231 on A1's changed-net route is likely a kept scan-enable
  wire that joins an SE pin in plane, but this was not proven by rerunning
  A1's route. The metal-only step never joins a kept wire, and no run of it
  stopped on DRT-1231 (runs/metal-null-a0.rst).
- Three mutants still survive the sign-off mutant check, which stays within
  its bar. Review draws with other seeds leave more (doc/verification.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `jeq_pkg.sv` holds `LANES` |
| `tb/` | the self-checking top-level testbench (12 runs) |
| `model/` | the bit-exact reference model and its checks |
| `tests/cases/` | bench vectors written by `scripts/make_cases.py` from the model |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `common.sdc` |
| `flow/` | ORFS settings (`config.mk`), make targets (`flow.mk`) and Tcl hooks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `scripts/` | CI sequence, LANES check, floorplan check, own sign-off scripts |
| `doc/` | specification (`plan.rst`), interface, integration, design review, verification results |
| `views/b0/` | B0's LEF abstract, Liberty models and spare list, as `make views` copies them |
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
estimator assertions, the flow through global placement with its checks, and
`signoff run --early` on the placed database, and ends with a line
`ci: N passed, M failed`. `.ci/run` calls it.

Other targets: `make lint`, `make bench`, `make lanes`, `make place` (through
detailed placement), `make early`, `make cases` (regenerates the bench vectors
from the model), `make signoff` (A0's start database, every stage of B0 to GDS,
the hand-off views, then the whole sign-off run and the project's own checks:
reset X simulation, scan shift through every chain, clock report with the
memory clock pins, SLVT share, hold-buffer area, chain balance, utilization,
revision cells and spare cells), `make signoff-layout` (the same run and
checks on an existing layout; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`), `make handoff` (GDS, LEF abstract, Liberty per corner,
netlists with and without fill, SPEF, stand-alone SDC per mode, the spare
list and the clock reports under `build/handoff/`, with their checks),
`make views` (copies the abstract, the models and the spare list into
`views/b0/`), `make spare-picture` (the routed layout with the spare cells
marked), `make metal-route`, `make metal-reroute`, `make metal-finish`,
`make metal-compare`, `make metal-null` and `make metal-spare-trial` (the
metal-only route step, its second round, its finish and wire comparison, and
its two trials), `make assertions` (the estimator assertions beside the
bench) and `make memory-clock-delay` (the memories' internal clock delay
estimates).

`make signoff` (variant b0) runs from the committed files, with 8 threads,
in about 80 minutes, of which B0's detailed routing takes about 30 minutes
and 24 GB. `make compare-builds BUILD_A=... BUILD_B=...`
compares two builds' netlists and DEFs stage by stage.
`signoff run signoff/jayapura_eq_b0.toml` alone judges
`build/flow/results/asap7/jayapura_eq/b0`.

The project's own checks cover only what `signoff` does not measure. Where a
figure is an estimate (the memories' typical-only views and their estimated
internal clock delay), the report says so.
