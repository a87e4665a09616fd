# dedup_engine

The batch deduplication sort engine of a CXL memory expander. Once per scan
epoch it sorts the page scanner's 64-bit records (40-bit fingerprint, 24-bit
page index) in DRAM through an 8-way merge tree, pairs pages with equal
fingerprints, compares both pages 64 bytes at a time, and sends a merge command
only for equal pages that no write notification has marked dirty. The block is
one flat level in the ASAP7 kit at 1.0 GHz (SS, 0.63 V, 100 C), with eight
SRAM macros. The specification is `doc/spec.rst`, the ports and registers are
in `doc/interface.rst`, and the review table is `doc/design_review.rst`.

**Status: trial netlist. The design is not signed off.** Figures below come
from commit `a0ef9a0` unless a row names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Merge throughput, lowest pass | at least 0.9 records/cycle | 0.9804 | bench `workload`, RTL |
| Bench runs | every run passes | 12 of 12 | `signoff --only lock,design,bench` |
| Synthesized cells | planned 50,000 (ceiling 100,000 x 1.5) | 100,248 at 8 ways | first synthesis |
| Core clock, placed WNS at SS | within about 50 ps of 1,000 ps | open | placement |
| Hold at FF | met | not run | |
| Insertion delay, skew | 350 / 420 ps, 80 ps | not run | |
| SLVT share | at most 25% of cells | 0% at synthesis | synthesis |
| Outline | 3:2 at 52% | trial outline | floorplan |
| Static IR drop | 3% per rail | not run | |

## Required tools

The checks of this project are made by the installed `signoff` command, which
the project needs and does not contain. Only its SIGNOFF PASS counts as
signed off. The flow also needs Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, which is read in
place.

## Test command

```
make ci
```

This runs the model's tests, `signoff run signoff/dedup_engine.toml --only
lock,design,bench,mutants`, the flow through global placement with its checks,
the floorplan and scan check, and `signoff run --early` on the placed database.
`make signoff` builds everything to GDS and runs the whole sign-off.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | one module per file, top `dedup_engine` |
| `tb/` | top-level testbench, DRAM model, simulation models of the macros and the clock gate |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | model tests, unit benches, generated cases |
| `constraints/` | flow constraints and the sign-off modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings by stage |
| `scripts/` | own checks that sign-off does not make |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface and review |
