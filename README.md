# dedup_engine

The batch deduplication sort engine of a CXL memory expander. Once per scan
epoch it sorts the page scanner's 64-bit records (40-bit fingerprint, 24-bit
page index) in DRAM through an 8-way merge tree, pairs pages with equal
fingerprints, compares both pages 64 bytes at a time, and sends a merge command
only for equal pages that no write notification has marked dirty. The block is
one flat level in the ASAP7 kit at 1.0 GHz (SS, 0.63 V, 100 C), with eight
SRAM macros. The specification is `doc/spec.rst`, the ports and registers are
in `doc/interface.rst`, and the review table is `doc/design_review.rst`.

![Routed layout](runs/route.png)

**Status: not signed off; release 1.0 is not made.** The run of record is
still the second pass's (run 17, SIGNOFF OPEN). A clean-checkout run of `make
signoff` at commit `8edf409` (run A, `runs/07_release.rst`) met the clock
targets at every corner for the first time, but ended in SIGNOFF FAIL: the
chains' re-stitching after the tree had rewired 59 registers' logic, and
four more faults of the flow showed. Each is fixed at its cause, and the run
was started again from the clock tree at commit `c7462fb` (run C), which had
not finished when this README was written. The RTL is frozen at commit
`a3ff0b4`, and the outline is fixed at 283.5 x 189 um, which the locked
limits hold as a goal.

The table gives the second pass's sign-off (run 17: flow of `7c540a4` and
`7a778fd`, sign-off at `9617cfe`) beside run A (every stage at `8edf409`,
sign-off at `8edf409`). The kit-update ECO has not been run on a database
of the current flow.

| Target | Specification | Frozen, run 17 | Frozen, run A (not signed off) | ECO | Source |
|---|---|---|---|---|---|
| Merge throughput, lowest pass | at least 0.9 records/cycle | 0.9798 | 0.9798 | not run | bench `workload`, RTL |
| Bench runs on RTL and netlists | every run passes | 15 of 15, both netlists | 15 of 24, every final-netlist workload fails (re-stitching fault) | not run | `signoff` bench, gatesim |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | not run | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 85% | 90.0%, 85% | not run | `signoff` mutants |
| RTL comparison, equivalence | pass | 5,374 registers mispaired | 59 registers differ (re-stitching fault) | not run | `signoff` rtl, equiv |
| Setup at SS | met | +0.47 ps | +12.2 ps | not run | `signoff` slack |
| Hold at FF | met | +0.27 ps | -4.7 ps (input paths through SLVT buffers) | not run | `signoff` slack |
| Slew | 320 ps (Liberty) | 5 pins over, 335.7 ps | 25 pins over, 370.6 ps, one net | not run | `signoff` electrical |
| Clock pin slew, TT | 60 ps | 59.95 ps | 61.4 ps, one control-clock leaf | not run | `signoff` clocks |
| Insertion delay `clk` | 350 ps, every corner | SS 371.3 (miss), TT 303.9, FF 269.6 ps | SS 339.2, TT 275.8, FF 244.7 ps | not run | `scripts/figures.sh` |
| Insertion delay `clk_ctl` | 420 ps, every corner | SS 309.8, TT 247.1, FF 214.3 ps | SS 244.8, TT 194.0, FF 167.8 ps | not run | `scripts/figures.sh` |
| Skew `clk` | 80 ps, every corner | SS 77.7, TT 71.2, FF 68.6 ps | SS 59.1, TT 50.0, FF 46.4 ps | not run | `scripts/figures.sh` |
| Hold cells | well below 3,866 | 14,989 | 3,216 | not run | hold stage |
| SLVT share | at most 25% of cells | 0.91% | 1.55% | not run | `scripts/figures.sh` |
| Outline, utilization | 3:2, 50 to 54% | 283.5 x 189 um, 53.9% | same, 51.3% | not run | `scripts/figures.sh` |
| Routing, DRC, LVS | no violation | 0, 0, pass | 0, 0, pass | not run | `signoff` routing, drc, lvs |
| Static IR drop | 3% per rail | 1.89% | not measured (its workload failed) | not run | `signoff` ir |
| Scan chains | 16, every functional flop | 16, all shift | 16, all shift | not run | `scripts/scan_shift.py` |
| No unknown control output after reset | every valid, ready, ctl_phase | pass | pass | not run | `scripts/reset_check.py` |

Open, each with its figure in `signoff/pending` or below, and its cause in
`runs/07_release.rst`:

* No sign-off of the current flow, and no run of the kit-update ECO, its
  sign-off or the hand-off views on a database of it. Run C was under way.
* Slew at SS on one net (370.6 ps, 25 pins): repair on global routes left a
  140 um, 33-load net behind a repair buffer, and why is not found.
* Fixed in the flow but not yet measured on a final database: the
  re-stitching fault (equiv passes on the tree stage's database), hold
  through SLVT buffers, the control clock's wide leaf, and four idle branch
  buffers.
* Six mutants survive. Four change no port behaviour after reset and two
  change only timing that the specification leaves free (section 11 of the
  specification).

## Required tools

The checks of this project are made by the installed `signoff` command, which
the project needs and does not contain. Only its SIGNOFF PASS counts as
signed off. The flow also needs Yosys (with `read_slang`), OpenROAD, KLayout
with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`, which is read in place.

## Test command

```
make ci
```

This runs the model's tests, the unit benches, `signoff run
signoff/dedup_engine.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with `flow/ci_check.tcl` and
`scripts/check_floorplan.tcl`, and `signoff run --early` on the global
placement. It takes about 25 minutes on 4 threads.

`make signoff THREADS=8` rebuilds everything from a clean checkout (about
an hour and a half to GDS, half of it in routing), then runs side by side
the frozen design's sign-off with `make scan-shift`, `make reset-check` and
`make figures`, and the kit-update ECO (`make kit-eco`), then the ECO's
sign-off of `signoff/dedup_engine_eco.toml`, its scan shift, its figures on
the updated views, its reports and the hand-off views of both databases
(`make handoff`). `SIGNOFF_FLAGS=--record` records both sign-offs in
`runs/signoff.csv`. `make record` records the frozen sign-off alone, and
`make picture` draws `runs/route.png` from the final DEF.

The kit update has targets of its own: `make kit` writes the updated views
under `build/kit` and `make kit-check` holds them to the release (`make
kit-test` shows the check failing on broken copies, and is not part of
`make ci`), and `make pictures` and `make grid-check` draw the placement by
unit and the congestion map and check the power grid's vias.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | one module per file, top `dedup_engine` |
| `tb/` | top-level testbench, reset check bench, DRAM model, simulation models of the macros and the clock gate |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | model tests, unit benches, generated cases |
| `constraints/` | flow constraints and the sign-off modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings by stage |
| `scripts/` | own checks that sign-off does not make, GDS streaming, layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs, a record of each run that decided something, `signoff.csv` |
| `doc/` | specification, interface and review |
