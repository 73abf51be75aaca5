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

![Placed layout](runs/images/place_base_placement.png)

The design is **not signed off**. The trial netlist is placed; the clock tree,
routing and the whole sign-off run are the next work, and every miss is listed
in `signoff/pending` once that run has been made.

## Targets

Figures come from the run named in the last column (records in `runs/`). Every
timing figure rests on the memories' typical-only views and is an estimate.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner, setup | 976.5625 ps | WNS +122.8 ps, ideal clocks | place-base |
| Throughput | at least 500 elements per 1000 cycles | 500.000 | bench +test=workload |
| Latency | at most 310 cycles at six lanes | 305 | bench +test=workload |
| SLVT share of cells | at most 25% | 14.6% at placement | place-base |
| Core skew, SRAM clock pins included | at most 80 ps | not measured yet (no clock tree) | none |
| Insertion delay | at most 350 ps | not measured yet | none |
| Hold-fix buffers | under 10% of cell area | not measured yet | none |
| Static IR drop | at most 3% per rail | not measured yet | none |
| Scan chains | 16, balanced within 10% | 16 chains of 434 and 435 | place-base |
| Cells | about 50,000 (ceiling 100,000) | 50,672 placed, no taps | place-base |
| Utilization at placement | 52% start | 52% | place-base |
| Hold at the fast corner | met | not measured yet | none |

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
| `doc/` | specification (`plan.rst`), interface, design review |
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

It runs the lock check, the model's checks, the bench with mutants under
`signoff`, the bench at LANES 6, 7 and 8, the flow through global placement
with its checks, and `signoff run --early` on the placed database, and ends
with a line `ci: N passed, M failed`. `.ci/run` calls it.

Other targets: `make bench`, `make lanes`, `make place` (through detailed
placement), `make early`, `make own-checks`, `make cases` (regenerates the
bench vectors from the model).
