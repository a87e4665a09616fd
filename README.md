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

The routed layout of run C (commit `c7462fb`), drawn by `make picture`
from its final DEF.

**Status: not signed off; release 1.0 is not made.** The latest runs are
run C (`runs/07_release.rst`): `make signoff THREADS=8
SIGNOFF_FLAGS=--record` in a clean worktree at commit `c7462fb`, restarted
from the clock tree after the first clean-checkout run (run A, `8edf409`)
showed five faults of the flow, each fixed at its cause. It built the frozen
design, signed it off, ran the kit-update ECO on its final database, signed
the ECO off and wrote and read back the hand-off views of both. Both
sign-offs end in SIGNOFF FAIL on the same two items: output hold in `shift`
at FF (-1.2 ps frozen, -1.9 ps ECO, on `s_axil_rdata` outputs) and slew on
one net (419.3 ps frozen, 324.9 ps ECO, against 320 ps). Everything else
passes, `equiv`, `rtl`, `gatesim`, `clocks`, `drc`, `lvs`, `ir` and, for
the ECO, `frozen` among it, and the clock targets are met at every corner in
both designs. The RTL is frozen at commit `a3ff0b4`, and the outline is
fixed at 283.5 x 189 um, which the locked limits hold as a goal.

| Target | Specification | Frozen, run 17 (`9617cfe`) | Frozen, run C (run 29, `c7462fb`) | ECO, run C (run 30, `c7462fb`) | Source |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN | SIGNOFF FAIL, 24 passed | SIGNOFF FAIL, 27 passed | `signoff` |
| Merge throughput, lowest pass | at least 0.9 records/cycle | 0.9798 | 0.9798 | 0.9798 | bench `workload`, RTL |
| Bench runs on RTL and netlists | every run passes | 15 of 15, both netlists | 15 of 15, 24 of 24 | 15 of 15, 24 of 24 | `signoff` bench, gatesim |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 85% | 90.0%, 85% | 90.0%, 85% | `signoff` mutants |
| RTL comparison, equivalence | pass | 5,374 registers mispaired | pass, pass | pass, pass | `signoff` rtl, equiv |
| Ports, pins, order, outline kept | as frozen | n/a | n/a | pass | `signoff` frozen |
| Setup at SS | met | +0.47 ps | +0.98 ps | +4.41 ps | `signoff` slack |
| Hold at FF, func | met | +0.27 ps | +4.4 ps | +5.0 ps | `signoff` slack |
| Output hold at FF, shift | met | met | -1.2 ps, 2 outputs (open) | -1.9 ps, 4 outputs (open) | `signoff` slack |
| Slew | 320 ps (Liberty) | 5 pins over, 335.7 ps | 28 pins over, 419.3 ps, one net (open) | 9 pins over, 324.9 ps, same net (open) | `signoff` electrical |
| Clock pin slew, TT | 60 ps | 59.95 ps | 52.6 ps | 58.2 ps | `signoff` clocks |
| Insertion delay `clk` | 350 ps, every corner | SS 371.3 (miss), TT 303.9, FF 269.6 ps | SS 335.2, TT 272.5, FF 241.1 ps | SS 341.4, TT 277.3, FF 245.4 ps | `scripts/figures.sh` |
| Insertion delay `clk_ctl` | 420 ps, every corner | SS 309.8, TT 247.1, FF 214.3 ps | SS 233.4, TT 186.3, FF 162.3 ps | SS 238.4, TT 190.6, FF 166.1 ps | `scripts/figures.sh` |
| Skew `clk` | 80 ps, every corner | SS 77.7, TT 71.2, FF 68.6 ps | SS 57.9, TT 49.6, FF 45.6 ps | SS 60.4, TT 51.5, FF 47.4 ps | `scripts/figures.sh` |
| Clock nets without parasitics | none | none | 1, an idle level-5 buffer (open) | 1, the same (open) | `scripts/figures.sh` |
| Banned `xp33` instances | none in the ECO | n/a | n/a | 0 found, 0 left | kit ECO stage |
| Hold cells | well below 3,866 | 14,989 | 3,271 | 3,271 + 18 | hold stage, kit ECO |
| SLVT share | at most 25% of cells | 0.91% | 1.62% | 1.64% | `scripts/figures.sh` |
| Outline, utilization | 3:2, 50 to 54% | 283.5 x 189 um, 53.9% | same, 51.3% | same, 51.3% | `scripts/figures.sh` |
| Routing, DRC, LVS | no violation | 0, 0, pass | 0, 0, pass | 0, 0, pass | `signoff` routing, drc, lvs |
| Static IR drop | 3% per rail | 1.89% | 1.91% | 1.92% | `signoff` ir |
| Power | recorded | 89.9 mW | 90.1 mW | 90.6 mW | `signoff` power |
| Scan chains | 16, every functional flop | 16, all shift | 16, all shift | 16, all shift | `scripts/scan_shift.py` |
| No unknown control output after reset | every valid, ready, ctl_phase | pass | pass | pass (same RTL) | `scripts/reset_check.py` |
| Hand-off views | build and read back | n/a | 12 of 12 | 11 of 11 | `make handoff` |

Open, each with its row in `signoff/pending` and its cause in
`runs/07_release.rst`:

* Output hold in `shift` at FF on `s_axil_rdata` outputs (-1.2 ps frozen,
  -1.9 ps ECO): the routed hold repair of both flows times only the flow's
  own constraints, which never show the shift mode's output hold.
* Slew on one net (419.3 ps frozen, 324.9 ps ECO): repair on global routes
  left a 140 um, 33-load net behind a repair buffer, and why is not found.
* One clock buffer (`clkbuf_5_5_0`) drives nothing in both designs: the
  removal of idle branch buffers does not walk up the tree.
* Release 1.0 is not made, and `signoff run --release` was not run. Run C
  reused run A's synthesis to placement in the same worktree (equal inputs
  by content), so no single run went from an empty build folder to both
  sign-offs at one commit.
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
