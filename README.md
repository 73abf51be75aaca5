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

The design is **signed off** at its targets: the final2 layout of the frozen
RTL ends its whole sign-off run (both modes, every check, recorded in
`runs/signoff.csv`) in SIGNOFF PASS, with 27 checks passing and none open,
and the project's own checks pass on it (runs/route-final2.rst). Nothing is
pending (`signoff/pending` is gone). Every timing figure that touches the
memories rests on their typical-only views, and each memory's internal clock
delay is taken as 0 ps, so those figures are estimates.

The layout was built stage by stage with the commands of `make signoff`. The
one `make signoff` run from a clean checkout (route-final, with the flow of
commit 81428ce) failed on slew at the nets of a test_mode inverter and a 57-load net
and on shift hold of -2.5 ps at two endpoints; the flow fix that followed gave
final2. The post-route ECO stage (`make eco`) has not yet routed a layout to
the end (runs/eco-final.rst).

RTL freeze: the RTL of commit c504058, at six lanes. The outline is fixed at
a core of 268.92 x 133.92 um in a die of 273.24 x 138.24 um, with the pin
edges of the plan.

## Targets

Figures come from the run named in the last column (records in `runs/`).
route-final2 is the signed-off layout and its recorded sign-off run.

| Target (specification) | Limit | Measured | Met | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at the slow corner | 976.5625 ps period | WNS +15.4 ps | yes | route-final2 |
| Hold, functional mode, fast corner | met | +4.8 ps | yes | route-final2 |
| Hold, shift mode | met | +4.3 ps (fast corner) | yes | route-final2 |
| Clock-pin slew, typical corner | at most 60 ps | 48.2 ps | yes | route-final2 |
| Throughput | at least 500 elements per 1000 cycles | 500.000 | yes | bench +test=workload |
| Latency | at most 310 cycles at six lanes | 305 | yes | bench +test=workload |
| SLVT share of cells | at most 25% | 4.16% | yes | route-final2 |
| Core skew, SRAM clock pins included | at most 80 ps | 58.7 ps | yes | route-final2 |
| Insertion delay | at most 350 ps | 341.6 ps | yes | route-final2 |
| Hold-fix buffers | under 10% of cell area | 6.30% | yes | route-final2 |
| Static IR drop | at most 3% per rail | 1.51% | yes | route-final2 |
| Scan chains | 16, balanced within 10% | 16 chains, 0.23% apart | yes | route-final2 |
| Cells | about 50,000 (ceiling 100,000) | 48,331 logic cells, 59,314 placed | yes | route-final2 |
| Utilization of the placed design | 52% start | 52.53% | yes | route-final2 |
| DRC and LVS | no error beyond a stock block's | pass | yes | route-final2 |

Skew, insertion, SLVT share, hold-buffer area, chain balance and placed
utilization come from the project's own checks; the rest from `signoff`.
The worst path of each mode is in `runs/worst-paths-final2.txt`, the clock
report in `runs/clock-report-final2.txt`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `jeq_pkg.sv` holds `LANES` |
| `tb/` | the self-checking top-level testbench (11 runs) |
| `model/` | the bit-exact reference model and its checks |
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

It runs the lock check, the model's checks, the bench with coverage and
mutants under `signoff`, the bench at LANES 6, 7 and 8, the flow through global placement
with its checks, and `signoff run --early` on the placed database, and ends
with a line `ci: N passed, M failed`. `.ci/run` calls it.

Other targets: `make bench`, `make lanes`, `make place` (through detailed
placement), `make early`, `make cases` (regenerates the bench vectors from
the model), `make signoff` (every stage to GDS, then the whole sign-off run
and the project's own checks: reset X simulation, scan shift through every
chain, clock report with the memory clock pins, SLVT share, hold-buffer
area, chain balance and utilization), `make signoff-layout` (the same run
and checks on an existing layout; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`), `make eco` (a post-route hold and slew ECO on a routed
variant, not yet routed to the end), and `make handoff` (GDS, LEF abstract,
Liberty per corner, netlist, SPEF and SDC under `build/handoff/`).

`make signoff FLOW_VARIANT=final2` runs, from the committed files, the
commands that made the signed-off layout (8 threads, about 1.5 hours, of which
detailed routing takes 30 minutes and 24 GB) and judges the result; whether a
rebuild repeats final2 exactly has not been tried; `signoff run signoff/jayapura_eq.toml`
alone judges `build/flow/results/asap7/jayapura_eq/final2`.

The project's own checks cover only what `signoff` does not measure. Where a
figure is an estimate (the memories' typical-only views, and each macro's
internal clock delay taken as 0 ps), the report says so.
