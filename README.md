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

**Status: not signed off.** The sign-off run of record is still the second
pass's (SIGNOFF OPEN, 26 checks pass, `rtl` and `electrical` open), on a
database that the committed flow no longer rebuilds. The RTL is frozen at
commit `a3ff0b4` (no RTL change since), and the outline is fixed at
283.5 x 189 um, which the locked limits now hold as a goal.

Since that run the flow was changed at each cause that the run showed
(`runs/06_closure_passes.rst`): synthesis maps register arrays word by word,
so flops keep the RTL's names and the RTL comparison passes on the placed
database; the trunk ends one stage shorter; chains are stitched by clock
leaf, which cut hold cells from 14,989 to 2,516; setup repair keeps a 15 ps
margin, which left the third pass's routed database at +0.6 ps with no setup
swap. That pass still missed clock pin slew, slew and insertion delay; the
fourth pass, with a fix for each, was stopped after global routing. The
kit-update ECO, its sign-off configuration and the hand-off views are
written and were run on the second pass's database.

The table below gives the second pass's figures (synthesis to detailed
routing with the flow of commit `7c540a4`, ECO and final stages with that of
`7a778fd`, sign-off at `9617cfe`), with the third pass's extracted figures
beside them where it measured them (flow of commit `2c555da`).

| Target | Specification | Second pass (run 17) | Third pass (run 21) | Source |
|---|---|---|---|---|
| Merge throughput, lowest pass | at least 0.9 records/cycle | 0.9798 | 0.9798 (RTL unchanged) | bench `workload`, RTL |
| Bench runs on RTL and netlists | every run passes | 15 of 15, both netlists | not run | `signoff` bench, gatesim |
| Coverage, lines and branches | 90% | 100%, 100% | 99.4%, 99.0% with the new check | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 85% | 90.0%, 85% | `signoff` mutants |
| RTL comparison | pass | 5,374 registers mispaired | pass on the placed database | `signoff` rtl |
| Synthesized cells | planned 50,000, corrected to 100,000 | 99,642 | 97,940 | `signoff` size, synthesis |
| Setup at SS | met | +0.47 ps, both modes, every corner | +0.64 ps, func, flow's extraction | `signoff` slack, ECO stage |
| Hold at FF | met | +0.27 ps, both modes, every corner | +2.55 ps after 34 swaps, flow's extraction | `signoff` slack, ECO stage |
| Slew | 320 ps (Liberty) | 5 pins over at SS, worst 335.7 ps | 6 pins over at SS, worst 352.5 ps | `signoff` electrical, ECO stage |
| Clock pin slew, TT | 60 ps | 59.95 ps | 81.6 ps (miss) | `signoff` clocks, ECO stage |
| Insertion delay `clk` | 350 ps, every corner | SS 371.3 (miss), TT 303.9, FF 269.6 ps | SS 371.4 (miss), TT 308.4, FF 277.2 ps | `scripts/figures.sh` |
| Insertion delay `clk_ctl` | 420 ps, every corner | SS 309.8, TT 247.1, FF 214.3 ps | SS 242.0, TT 191.4, FF 165.2 ps | `scripts/figures.sh` |
| Skew `clk` | 80 ps, every corner | SS 77.7, TT 71.2, FF 68.6 ps | SS 85.1 (miss), TT 79.7, FF 78.9 ps | `scripts/figures.sh` |
| Hold cells | well below 3,866 | 14,989 | 2,516 | hold stage |
| SLVT share | at most 25% of cells | 0.91% | not run on a final database | `scripts/figures.sh` |
| Outline | 3:2 at 52% at RTL freeze | 283.5 x 189 um, 53.9% after routing | same outline, 51% at global route | `scripts/figures.sh` |
| Routing | no violation, M1 to M7 | 0 router, 0 DRC markers, LVS pass | 0 router violations | `signoff` routing, drc, lvs |
| Static IR drop | 3% per rail | 1.89%, static, supplies at the M9 pins | not run | `signoff` ir |
| Scan chains | 16, every functional flop | 16, all shift | not run | `scripts/scan_shift.py` |
| No unknown control output after reset | every valid, ready, ctl_phase | pass | pass (RTL unchanged) | `scripts/reset_check.py` |

Open, each with its figure in `signoff/pending` and its cause in
`runs/06_closure_passes.rst`:

* No sign-off run of the current flow. The fourth pass, which carries the
  fixes for the three misses below, stopped after global routing.
* Clock pin slew at TT (81.6 ps on two wide leaves), slew at SS (352.5 ps on
  one scan flop's net) and `clk` insertion delay and skew at SS (371.4 and
  85.1 ps, from one leaf far from every branch), all on the third pass.
* The rule that gives a far leaf its own branch buffer loads the level above
  with long wires and barely moved the placement estimate (519.2 against
  528.6 ps); the far-leaf problem needs a tree whose branch points follow the
  sinks around the macros.
* The kit-update ECO (`make kit-eco`) met every target on the updated
  extraction when run on the second pass's final database (setup +3.05 ps at
  SS, hold +4.99 ps at FF, clock pin slew 53.0 ps at TT, 0 banned cells
  found, 1,627 nets rerouted with 0 violations, `build/kit_eco/reports`).
  A trial run of `signoff/dedup_engine_eco.toml` on it, not recorded, gave
  SIGNOFF FAIL with 27 checks passed (frozen, slack 36 of 36, electrical,
  clocks, routing, drc, lvs and ir among them) and `equiv`, `rtl` and
  `record` failed: the synthesized netlist it compares against is now the
  new synthesis, which that database does not descend from, and
  `runs/signoff.csv` holds no ECO row. The ECO must be run again on the database that the
  frozen design signs off with.
* The hand-off views (`make handoff`) built and read back on the second
  pass's database only. Release 1.0 is not made.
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

`make signoff THREADS=8` rebuilds everything from a clean checkout to GDS
(about an hour and a half, 40 minutes of it in detailed routing), runs the
whole sign-off (about 45 minutes) and then the project's own checks: `make
scan-shift`, `make reset-check` and `make figures`. `make record` runs the
sign-off with `--record`, which rewrites `runs/signoff.csv`, and `make
picture` draws `runs/route.png` from the final DEF. `make signoff` does not
yet build the kit-update ECO or sign it off.

The kit update and hand-off have targets of their own: `make kit` writes the
updated views under `build/kit` and `make kit-check` holds them to the
release (`make kit-test` shows the check failing on broken copies, and is
not part of `make ci`), `make kit-eco` runs the ECO on the final database,
`signoff run signoff/dedup_engine_eco.toml` signs it off, `make handoff`
writes and reads back the views of both databases, and `make pictures` and
`make grid-check` draw the placement by unit and the congestion map and
check the power grid's vias.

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
