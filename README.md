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

The routed layout of run E (flow of commit `e4910f4`), drawn by `make
picture` from its final DEF.

**Status: not signed off; release 1.0 is not made.** The latest run is run
E (`runs/07_release.rst`): `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
in a new worktree with an empty build folder, restarted at `e4910f4` from
the hold stage (synthesis to the clock tree are the same at both commits and
were reused by content) and signed off with an empty `signoff/pending` at
`405b2c7`, whose flow files equal `e4910f4`'s. It built the frozen design,
signed it off, ran the kit-update ECO on its final database, signed the ECO
off and wrote and read back the hand-off views of both. The frozen design
ends in SIGNOFF FAIL with 26 checks passed, on two items: hold at FF on one
SRAM data input (-6.7 ps) and clock pin slew at TT on one leaf of 30 sinks
(72.7 ps against 60 ps). The ECO design, the kit update re-closed on that database, ends in **SIGNOFF PASS** with 29 checks passed (`signoff/dedup_engine_eco.toml`, recorded), and its own scripts pass: figures, scan shift, the ECO's reports and the hand-off views. The RTL is frozen at commit
`a3ff0b4`, and the outline is fixed at 283.5 x 189 um, which the locked
limits hold as a goal.

Runs C, D and E each met a different set: run C missed slew on one net and
output hold in `shift`; run D (`6b0ce32`) closed both and missed input hold
on `rec_data` and clock pin slew on one leaf; run E closed the input hold
(the flow read the port delays' reference without parasitics, see
`runs/07_release.rst`) and the shift-mode output hold, and missed one SRAM
input's hold and clock pin slew on another leaf.

| Target | Specification | Frozen, run C (`c7462fb`) | Frozen, run D (`6b0ce32`) | Frozen, run E (`e4910f4`) | ECO, run E (`e4910f4`) | Source |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 24 passed | SIGNOFF FAIL, 25 passed | SIGNOFF FAIL, 26 passed | **SIGNOFF PASS**, 29 passed | `signoff` |
| Merge throughput, lowest pass | at least 0.9 records/cycle | 0.9798 | 0.9798 | 0.9798 | 0.9798 | bench `workload`, RTL |
| Bench runs on RTL and netlists | every run passes | 15 of 15, 24 of 24 | 15 of 15, 24 of 24 | 15 of 15, 24 of 24 | 15 of 15, 24 of 24 | `signoff` bench, gatesim |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 90.0%, 85% | 90.0%, 85% | 90.0%, 85% | 90.0%, 85% | `signoff` mutants |
| RTL comparison, equivalence | pass | pass, pass | pass, pass | pass, pass | pass, pass | `signoff` rtl, equiv |
| Ports, pins, order, outline kept | as frozen | n/a | n/a | n/a | pass, 5 of 5 | `signoff` frozen |
| Setup at SS | met | +0.98 ps | +0.68 ps | +0.35 ps | +3.49 ps | `signoff` slack |
| Hold at FF, func and shift | met | +4.4 ps | -8.7 ps, 130 `rec_data` inputs (open) | -6.7 ps, 1 SRAM input (open) | +5.7 ps | `signoff` slack |
| Output hold at FF, shift | met | -1.2 ps, 2 outputs (open) | +9.1 ps | met | +24.0 ps | `signoff` slack |
| Slew | 320 ps (Liberty) | 28 pins over, 419.3 ps (open) | met, 274.8 ps | met, 268.9 ps | met, 279.6 ps | `signoff` electrical |
| Clock pin slew, TT | 60 ps | 52.6 ps | 66.7 ps, 3 pins (open) | 72.7 ps, 9 pins (open) | 57.0 ps | `signoff` clocks |
| Insertion delay `clk` | 350 ps, every corner | SS 335.2, TT 272.5, FF 241.1 ps | SS 336.7, TT 274.1, FF 242.7 ps | SS 334.7, TT 272.0, FF 240.2 ps | SS 340.7, TT 277.0, FF 244.8 ps | `scripts/figures.sh` |
| Insertion delay `clk_ctl` | 420 ps, every corner | SS 233.4, TT 186.3, FF 162.3 ps | SS 232.8, TT 185.8, FF 161.7 ps | SS 236.6, TT 188.8, FF 164.3 ps | SS 242.0, TT 193.4, FF 168.4 ps | `scripts/figures.sh` |
| Skew `clk` | 80 ps, every corner | SS 57.9, TT 49.6, FF 45.6 ps | SS 58.7, TT 50.8, FF 48.4 ps | SS 53.1, TT 45.2, FF 42.4 ps | SS 54.6, TT 46.5, FF 42.6 ps | `scripts/figures.sh` |
| Clock nets without parasitics | none | 1, an idle level-5 buffer (open) | none | none | none | `scripts/figures.sh` |
| Banned `xp33` instances | none in the ECO | n/a | n/a | n/a | 0 found, 0 left | kit ECO stage |
| Hold cells | well below 3,866 | 3,271 | 3,259 | 3,844 (3,259 + 560 input + 25 output) | 3,844 + 1 | hold stage, kit ECO |
| SLVT share | at most 25% of cells | 1.62% | 1.92% | 1.91% | 2.02% | `scripts/figures.sh` |
| Outline, utilization | 3:2, 50 to 54% | 283.5 x 189 um, 51.3% | same, 51.3% | same, 51.5% | same, 51.5% | `scripts/figures.sh` |
| Routing, DRC, LVS | no violation | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | `signoff` routing, drc, lvs |
| Static IR drop | 3% per rail | 1.91% | 1.89% | 1.88% | 1.89% | `signoff` ir |
| Power | recorded | 90.1 mW | 90.1 mW | 90.3 mW | 90.8 mW | `signoff` power |
| Scan chains | 16, every functional flop | 16, all shift | not finished | 16, all shift | 16, all shift | `scripts/scan_shift.py` |
| No unknown control output after reset | every valid, ready, ctl_phase | pass | not run | pass | pass (same RTL) | `scripts/reset_check.py` |
| Hand-off views | build and read back | 12 of 12, 11 of 11 | not run | 11 of 11 | 12 of 12 | `make handoff` |

Open, each with its row in `signoff/pending` and its cause in
`runs/07_release.rst`:

* Hold at FF on one SRAM data input of the frozen design
  (`u_leaf_bank3.wdata_q[94]_reg` to `u_leaf_bank3.u_macro/wd_in[94]`,
  -6.7 ps): the path lost at least 13 ps from the placement estimate to
  extraction,
  and the routed ECO of the frozen flow swaps Vt twins only, which had none
  left on it. The flow now reads this path as sign-off does (-6.73 against
  -6.73 ps). The kit ECO, which inserts delay cells and routes them, mended
  it in its own database.
* Clock pin slew at TT on one leaf of the frozen design
  (`clkbuf_leaf_502`, 30 sinks over 43 um, 16.7 fF of wire, 72.7 ps): the
  leaf lies under the 45 um split bound, and its wire, like run D's leaf,
  went mostly to M2 and M3. Leaves of 30 sinks over 40 um or so are one
  detour away from the limit; the frozen flow has no routed repair that can
  resize or split a leaf.
* Release 1.0 is not made: the frozen design does not sign off, and
  `signoff run --release` was run for neither configuration.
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
`scripts/check_floorplan.tcl`, `signoff run --early` on the global
placement, and the kit-update views' test (`make kit-test`). `.ci/run` with
HOME unset took 19 minutes on 4 threads at commit `01451e3`, beside a
flow run on 8 threads.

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
kit-test` shows the check failing on broken copies, and is part of `make
ci`), and `make pictures` and `make grid-check` draw the placement by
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
