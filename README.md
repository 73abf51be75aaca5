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

The design is **not signed off**. The frozen RTL is routed to GDS, and its
whole sign-off run ends in SIGNOFF FAIL with 24 checks passing, among them
rtl, equiv, gatesim, drc, lvs and ir. The misses are listed with their
figures in `signoff/pending`: hold in shift mode and at three memory inputs
at the fast corner, clock-pin slew at 9 pins, scan-enable slew at the
clock-gate copies, scan_out port buffers, and the clock insertion delay and
skew. The flow changes that address the first, fourth and fifth are
committed but not yet routed.

RTL freeze: the RTL of commit c504058, at six lanes. The outline is fixed at
a core of 268.92 x 133.92 um in a die of 273.24 x 138.24 um, with the pin
edges of the plan.

## Targets

Figures come from the run named in the last column (records in `runs/`).
route-freeze is the frozen RTL's layout and its sign-off run. Every timing
figure rests on the memories' typical-only views and is an estimate.

| Target (specification) | Limit | Measured | Met | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at the slow corner | 976.5625 ps period | WNS +19.3 ps | yes | route-freeze |
| Hold, functional mode, fast corner | met | -3.0 ps at 3 memory inputs | no | route-freeze |
| Hold, shift mode | met | -70.6 ps at 158 endpoints | no | route-freeze |
| Throughput | at least 500 elements per 1000 cycles | 500.000 | yes | bench +test=workload |
| Latency | at most 310 cycles at six lanes | 305 | yes | bench +test=workload |
| SLVT share of cells | at most 25% | 4.54% | yes | route-freeze |
| Core skew, SRAM clock pins included | at most 80 ps | 81.6 ps | no | route-freeze |
| Insertion delay | at most 350 ps | 361.4 ps | no | route-freeze |
| Hold-fix buffers | under 10% of cell area | 2.03% | yes | route-freeze |
| Static IR drop | at most 3% per rail | 1.47% | yes | route-freeze |
| Scan chains | 16, balanced within 10% | 16 chains, 0.23% apart | yes | route-freeze |
| Cells | about 50,000 (ceiling 100,000) | 48,331 logic cells, 54,318 placed | yes | route-freeze |
| Utilization of the placed design | 52% start | 52.51% | yes | route-freeze |
| DRC and LVS | no error beyond a stock block's | pass | yes | route-freeze |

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
area, chain balance and utilization), and `make handoff` (GDS, LEF abstract,
Liberty per corner, netlist, SPEF and SDC under `build/handoff/`).

The project's own checks cover only what `signoff` does not measure. Where a
figure is an estimate (the memories' typical-only views, and each macro's
internal clock delay taken as 0 ps), the report says so.
