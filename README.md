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

![Routed layout](runs/images/layout_small.png)

Release 1.0, the final4 layout, is **signed off** at its targets. Release 1.1,
the same layout after ECO E1 (the `EVENTS` register), is **signed off** at its
targets too: one clean `make signoff SIGNOFF_ARGS=--release` of commit fdc25db
built both layouts from the committed files and ended both sign-off runs in
SIGNOFF PASS, and every own check passed on both (section Release 1.1 below).

For release 1.0, one `make signoff` from a clean
clone of commit 2763377, with an empty build folder and 8 threads, built the
final4 layout from the committed files and ended its whole sign-off run (both
modes, every check, the lock check included) in SIGNOFF PASS with 28 checks
passing, and the project's own checks passed on it (runs/route-final4.rst).
Its `--record` run wrote `runs/signoff.csv`. A second clean build of the same
commit gave identical databases at every stage, and a third clean build (of
commit ba7f626, runs/eco1.rst) gave the same sign-off figures. Nothing of
release 1.0 or 1.1 is pending in `signoff/pending`. Every timing figure that touches the memories
rests on their typical-only views and on an estimate of their internal clock
delay, so those figures are estimates.

RTL: the RTL frozen at commit c504058 (six lanes) with one change after the
freeze, a register stage in the bridge's response (commit 2c7948e), which took
the worst setup path of final2 away. The outline is fixed at a core of
268.92 x 133.92 um in a die of 273.24 x 138.24 um, with the pin edges of the
plan.

## Release 1.0

Release 1.0 is commit ccfc6bc: the flow and RTL of commit 2763377, whose clean
`make signoff` gave the figures below, plus the final4 hand-off views
(`views/`), checked by the sign-off run's `rebuilt` check, and that run's
`runs/signoff.csv`. `signoff run signoff/jayapura_eq.toml --release` on the
final4 layout from a checkout of ccfc6bc ended in SIGNOFF PASS with 30 checks
passing, `rebuilt` and `record` among them (runs/route-final4.rst). `make handoff` builds the views that chip integration
reads, and doc/integration.rst tells the chip team how to use them.

## Release 1.1 (ECO E1)

Release 1.1 adds the sticky `EVENTS` register at 0x17 and the revision 0x01 in
`ID` bits 15:8, made as ECO E1 on the final4 layout. The release's RTL and
scripts are unchanged, so `make` still rebuilds final4 exactly. The RTL, model,
bench and interface changes are patches in `eco/e1`, and `make eco1` applies
the patch to final4's routed database, repairs and routes it in two rounds and
ends with a clock step (layout variant final4_eco1; the plan, section ECO E1). Its sign-off
configuration is `signoff/jayapura_eq_eco1.toml`, with the same locked limits,
a `[frozen]` table on final4 and goals on the size of the change. The ECO
layout's views are in `views/eco1/`; `make handoff` builds them beside
final4's.

Release 1.1 is commit fdc25db. One `make signoff SIGNOFF_ARGS=--release` from a
clean clone of that commit, with an empty build folder and 8 threads, rebuilt
final4 (its databases equal to every earlier clean build's), ran final4's
release sign-off run (SIGNOFF PASS, 30 checks) and own checks (pass), then
built the ECO layout from the patch on, its views, and ran its release sign-off
run (**SIGNOFF PASS**, 31 checks: `lock`, `frozen`, `equiv`, `slack`,
`rebuilt`, `goals` and `record` among them) and its own checks (pass):
setup +44.0 ps, hold +2.5 ps, 139 cells added, none of the release moved,
latest register 346.4 ps (runs/eco1.rst, section Clean run). The ECO's last
step swaps two clock buffers to SLVT cells of the same size: the ECO's routes
beside the kept clock wires had taken the latest register from 347.6 to
350.0 ps. The first ECO layout (commit e8d7978) missed setup by 62.9 ps and
hold by 2.4 ps; it is recorded in the same file.

## Targets

Figures come from the run named in the last column (records in `runs/`).
route-final4 is the clean `make signoff` of commit 2763377, and each figure is
of the final4 layout (release 1.0). The ECO E1 layout final4_eco1 (release 1.1,
run eco1, the clean run of fdc25db) is in the second table.

| Target (specification) | Limit | Measured | Met | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at the slow corner | 976.5625 ps period | WNS +44.7 ps | yes | route-final4 |
| Hold, functional mode, fast corner | met | +8.6 ps | yes | route-final4 |
| Hold, shift mode | met | +3.0 ps (slow corner), +3.6 ps (fast) | yes | route-final4 |
| Clock-pin slew, typical corner | at most 60 ps | 45.3 ps | yes | route-final4 |
| Throughput | at least 500 elements per 1000 cycles | 500.000 | yes | bench +test=workload |
| Latency | at most 310 cycles at six lanes | 305 | yes | bench +test=workload |
| SLVT share of cells | at most 25% | 11.45% | yes | route-final4 |
| Core skew, SRAM clock pins included with their internal delay | at most 80 ps | 57.4 ps | yes | route-final4 |
| Insertion delay, same sinks | at most 350 ps | 347.6 ps | yes | route-final4 |
| Hold-fix buffers | under 10% of cell area | 5.21% (5,925 hold buffers) | yes | route-final4 |
| Static IR drop | at most 3% per rail | 1.51% | yes | route-final4 |
| Scan chains | 16, balanced within 10% | 16 chains of 442 or 443, 0.23% apart | yes | route-final4 |
| Cells | about 50,000 (ceiling 100,000) | 48,638 logic cells, 58,438 placed | yes | route-final4 |
| Utilization of the placed design | 52% start | 52.81% (54.71% routed) | yes | route-final4 |
| DRC and LVS | no error beyond a stock block's | pass | yes | route-final4 |

ECO E1, layout final4_eco1 (run eco1, clean run of fdc25db), where it differs from final4:

| Target (specification) | Limit | Measured | Met |
| --- | --- | --- | --- |
| Core clock, setup at the slow corner | 976.5625 ps period | WNS +44.0 ps | yes |
| Hold, functional mode, fast corner | met | +8.5 ps | yes |
| Hold, shift mode | met | +2.5 ps (slow), +4.2 ps (fast) | yes |
| Clock-pin slew, typical corner | at most 60 ps | 45.2 ps | yes |
| Core skew, SRAM clock pins with their internal delay | at most 80 ps | 57.0 ps | yes |
| Insertion delay, same sinks | at most 350 ps | 346.4 ps | yes |
| Scan chains | 16, balanced within 10% | 16 chains of 442 or 443, 0.23% apart | yes |
| Cells | about 50,000 (ceiling 100,000) | 48,796 logic cells, 58,529 placed | yes |
| Static IR drop | at most 3% per rail | 1.51% | yes |
| DRC and LVS | no error beyond a stock block's | pass | yes |
| Throughput, latency | as above | 500.000, 305 cycles | yes |
| SLVT share of cells | at most 25% | 11.44% | yes |
| Hold-fix buffers | under 10% of cell area | 5.21% (5,931 hold buffers) | yes |

The own checks on final4_eco1 passed: reset X simulation, scan shift through
all 16 chains, the clock report, hold-buffer area, SLVT share and chain balance
(runs/eco1.rst).

Skew, insertion, SLVT share, hold-buffer area, chain balance and placed
utilization come from the project's own checks; the rest from `signoff`.
The worst path of each mode is in `runs/worst-paths-final4.txt`, the clock
report in `runs/clock-report-final4.txt`; those of the ECO E1 layout in
`runs/worst-paths-final4_eco1.txt` and `runs/clock-report-final4_eco1.txt`.

Margins that are thin, all on the memories' typical-only views: the
insertion delay is 2.4 ps under its limit on final4 and 3.6 ps on the ECO
layout (set by ungated registers and one lane's gated registers, not by the
memories), and shift-mode hold is +3.0 ps on final4 and +2.5 ps on the ECO
layout.
The memories' internal clock delay (64.3 ps for a 256x128 and 52.7 ps for a
256x32 at the slow corner) is an estimate from their size, pin load and the
kit's buffer and wire delays (the plan, section Clock tree).

Open items: the ECO's detailed routing of changed nets stops on DRT-1231 at
released scan-enable pins until their cells' nets are routed again too, for a
cause not found (runs/eco1.rst); the older post-route hold and slew ECO
(`make eco`) has not routed a layout to the end (runs/eco-final.rst); three
mutants still survive the sign-off mutant check, which stays within its bar,
and the assertions that catch them run beside the bench (`make assertions`,
doc/verification.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `jeq_pkg.sv` holds `LANES` |
| `tb/` | the self-checking top-level testbench (11 runs; the ECO E1 patch adds a 12th, `+test=events`) |
| `model/` | the bit-exact reference model and its checks |
| `eco/` | ECO patches against release 1.0 (`eco/e1`: RTL, model, bench, interface), applied by `make` to a copy under `build/` |
| `tests/cases/` | bench vectors written by `scripts/make_cases.py` from the model |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `common.sdc` |
| `flow/` | ORFS settings (`config.mk`), make targets (`flow.mk`) and Tcl hooks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `scripts/` | CI sequence, LANES check, floorplan check, own sign-off scripts |
| `doc/` | specification (`plan.rst`), interface, design review, verification results |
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

Other targets: `make lint`, `make bench`, `make lanes`, `make place` (through detailed
placement), `make early`, `make cases` (regenerates the bench vectors from
the model), `make signoff` (every stage to GDS, then the whole sign-off run
and the project's own checks: reset X simulation, scan shift through every
chain, clock report with the memory clock pins, SLVT share, hold-buffer
area, chain balance and utilization), `make signoff-layout` (the same run
and checks on an existing layout; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`), `make eco` (a post-route hold and slew ECO on a routed
variant; it has not routed a layout to the end, runs/eco-final.rst),
`make eco1` (ECO E1 on the final4 layout, variant final4_eco1),
`make eco1-bench` and `make eco1-mutants` (the patched bench),
`make eco1-handoff` (the ECO layout's views under `build/handoff_eco1/`),
`make eco1-signoff` (the ECO's views, its whole sign-off run and the own
checks on it),
`make handoff` (GDS, LEF abstract, Liberty per corner, netlists with and
without fill, SPEF, stand-alone SDC per mode and the clock reports under
`build/handoff/`, with their checks, then the ECO E1 layout's under
`build/handoff_eco1/`; `make handoff-final4` builds final4's alone), `make assertions` (the estimator
assertions beside the bench) and `make memory-clock-delay` (the memories'
internal clock delay estimates).

`make signoff` (default variant final4) runs, from the committed files, every
stage to GDS, the hand-off views, the whole sign-off run and the own checks
(8 threads, about 1 hour 40 minutes, of which detailed routing takes about 40
minutes and 23 GB), then the same for ECO E1 (`make eco1-signoff`, about 1 hour
30 minutes more, of which its detailed routing in two rounds takes about 80
minutes and 23 GB). `make compare-builds BUILD_A=... BUILD_B=...` compares two
builds' netlists and DEFs stage by stage. `signoff run signoff/jayapura_eq.toml`
alone judges `build/flow/results/asap7/jayapura_eq/final4`.

The project's own checks cover only what `signoff` does not measure. Where a
figure is an estimate (the memories' typical-only views and their estimated
internal clock delay), the report says so.
