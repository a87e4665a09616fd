# dedup_engine

The batch deduplication sort engine of a CXL memory expander. Once per scan
epoch it sorts the page scanner's 64-bit records (40-bit fingerprint, 24-bit
page index) in DRAM through an 8-way merge tree, pairs pages with equal
fingerprints, compares both pages 64 bytes at a time, and sends a merge command
only for equal pages that no write notification has marked dirty. The block is
one flat level in the ASAP7 kit at 1.0 GHz (SS, 0.63 V, 100 C), with eight
SRAM macros. The specification is `doc/spec.rst`, the ports and registers are
in `doc/interface.rst`, and the review table is `doc/design_review.rst`.

![Placed layout](runs/place.png)

**Status: trial netlist through detailed placement. The design is not signed
off.** RTL figures come from commit `9d12c10` and placement figures from the
run of that commit recorded in `runs/02_placement.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Merge throughput, lowest pass | at least 0.9 records/cycle | 0.9798 | bench `workload`, RTL |
| Bench runs on RTL | every run passes | 12 of 12 | `signoff --only bench` |
| Mutants caught | 85% of 30, 70% of 20 in control | pass, 7 survivors | `signoff --only mutants` |
| Synthesized cells | planned 50,000, corrected to 100,000 | 99,744 at 8 ways | synthesis |
| Core clock, placed WNS at SS | about -50 ps or better | -44.0 ps (TNS -29.0 ns) | placement, ideal clocks |
| Hold at FF | met | not run | |
| Insertion delay, skew | 350 / 420 ps, 80 ps | not run | |
| SLVT share | at most 25% of cells | 0.2% | placement |
| Outline | 3:2 at 52%, fixed at RTL freeze | 300 x 200 um trial, 45% | placement |
| Static IR drop | 3% per rail | not run | |
| Scan chains | 16, every functional flop | 16 of 1,107 or 1,108 flops | `scripts/check_floorplan.tcl` |

Closed: the specification, reference model, full RTL at 8 ways, testbench,
mutants, constraints by mode, and the flow through placement with its checks.
Open: clock tree, routing, GDS, the full sign-off run, coverage, RTL freeze and
the ECO for the kit update. Seven mutants survive and need better tests: a
select stuck in the top's writer source, a redundant reset in the leaf reader,
a leaf-reader bypass and a leaf-fetch round-robin bit that change only
throughput, a skid-buffer reset in the AXI manager, and two verify-unit state
conditions.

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

This runs the model's tests, the unit benches, `signoff run
signoff/dedup_engine.toml --only lock,design,bench,mutants`, the flow through
global placement with `flow/ci_check.tcl` and `scripts/check_floorplan.tcl`,
and `signoff run --early` on the global placement. It takes about 30 minutes
on 4 threads. `make place` continues to detailed placement. There is no
`make signoff` target yet, because the flow stops before the clock tree.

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
