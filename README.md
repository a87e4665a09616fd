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

The routed layout of the frozen design of run G (commit `67ae5f5`), drawn
by `make picture` from its final DEF.

## Release 1.1: open

Release 1.1 cuts power by clock gating. The RTL gates 38 register groups and
SRAMs on the kit ICG, with `scan_en` as the test enable (specification,
section 4.1, reviewed as DR-20 to DR-25), and the tree stage hands each gated
flop to a copy of its gate at the depth of a leaf buffer (section 7). The
function holds on the locked bench of release 1.0: 15 of 15 runs, coverage
99.4% of lines and 98.3% of branches by the design's own bench, mutants
90.0% and 85% with the same six survivors, throughput 0.9798 records per
cycle (commit `81862ee` on, `make function`).

**Release 1.1 is not signed off, and nothing of it is released.**
Run R (`runs/11_gated_closure.rst`) is `make signoff THREADS=12
SIGNOFF_FLAGS=--record` at `616ceb4` in a new worktree with an empty build
folder, the run meant to sign release 1.1 off. It built the frozen design to
GDS with 0 routing violations and setup met at SS on the flow's extraction
(+1.5 ps), and its routed repair found nothing to mend. Its frozen sign-off
ended in **SIGNOFF FAIL** with 27 checks passed and one failed, `goals`, and
the only failing item was the pending row for power itself: sign-off
measured **57.29 mW** against at most 76.0 mW (release 1.0: 90.26 mW) and
asks for the row to go (`nothing fails under the pending row
dedup_engine:goals:power_mw: remove the row`). The row is removed since, but
no sign-off has run without it, so the frozen design is not signed off.
`runs/signoff.csv` holds run R's frozen figures beside release 1.0's ECO
figures. The figures script failed on one item: `clk` skew at SS is 80.2 ps
against 80 ps, its earliest sink the stage SRAM's clock pin, which the SRAM
gates' earlier feed brought forward. At landing the kit-update ECO was in
routing, so neither the ECO's sign-off nor `signoff run --release` exists.

Run I (`runs/11_gated_closure.rst`) is `make signoff THREADS=10` at
`1ec833b`, whose routed-repair scripts were those of `c8d0d86`. It was the
first gated run to reach a final database, with the clock figures below, but
its tree put 180 `clk` registers behind the control clock's gate, so it is
not a valid design. Runs H and I share that fault. Since `f0e90a5` the tree
stage cannot make it and stops if any sink changes clocks. Run I's sign-off
was stopped in its gate-level simulations, so no power figure of release 1.1
exists yet, and `signoff/pending` lists power for both configurations.

| Target | Specification | Release 1.0, run G | Run I (`1ec833b`), not valid | Run R (`616ceb4`), at landing | Source |
|---|---|---|---|---|---|
| Power, sustained workload | at most 76.0 mW | 90.26 mW (signed off) | not measured | **57.29 mW** (sign-off's figure, verdict FAIL on the stale pending row) | `signoff` power |
| Clock gates | plan, section 4.1 | 1 (control clock) | 38 in the RTL, 674 cells | 38 in the RTL, 804 cells | tree stage |
| Insertion delay `clk`, SS | 350 ps | 334.7 ps | 336.3 ps | 344.2 ps | `scripts/figures.sh` |
| Skew `clk`, SS | 80 ps | 53.1 ps | 68.5 ps | **80.2 ps** | `scripts/figures.sh` |
| Insertion delay `clk_ctl`, SS | 420 ps | 236.6 ps | 241.7 ps | 240.9 ps | `scripts/figures.sh` |
| Hold cells | at most half of 3,845 | 3,845 | 3,800 | **2,981** | tree stage |
| Setup at SS | met | +4.38 ps | +4.6 ps | +1.5 ps (flow), slack passed | flow, `signoff` slack |
| Routing | no violation | 0 | 15 markers | 0 | router, `signoff` routing |
| Outline, utilization | 50 to 54% | 51.5% | 52.6% | 52.5%, outline kept | `scripts/figures.sh` |

Open for release 1.1 (each in `runs/11_gated_closure.rst`):

* No SIGNOFF PASS of release 1.1 exists yet: run R's frozen sign-off failed
  only on the stale power row, and the ECO was not signed off.
* `clk` skew at SS misses by 0.2 ps in run R, set by the SRAM clock that
  hangs a stage early to save hold cells.
* Hold cells are not halved: 2,981 in run R against 3,845. The margins were
  checked against the routed extraction and kept.
* In run R the clock pins of 29 gate copies and SRAM gates had 58.8 to
  92.1 ps of slew at TT on the flow's extraction, while register clock pins
  stayed under 41 ps; the routed repair looks at register clock pins alone.
* Run I's routed repair left 15 router markers around a rerouted `scan_en`
  branch, and the retry of `616ceb4` did not clear them on run I's
  database.
* The don't-use list stays, each entry with a reason from a run
  (specification, section 8): with the small drives and RVT cells, trial L
  needed a new outline and missed setup by 80.8 ps on global routes.
* The dirty filter arrays' halos reach 0.68 um (north) and 0.17 um (east)
  outside the core on the present outline.
* Not finished on a gated database: the kit-update ECO and its sign-off,
  the hand-off views of the ECO, and `signoff run --release`.

## Release 1.0: signed off

**Status: signed off; release 1.0 is commit `59377b0`.** Run G (`runs/08_routed_repair.rst`) is `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` in a new worktree with an empty build
folder and `signoff/pending` empty. It built the frozen design, signed it
off, ran the kit-update ECO on its final database, signed the ECO off and
wrote and read back the hand-off views of both. The worktree was checked out
at `b9fb84a` and moved to `67ae5f5` while the flow ran, before any stage
whose files those commits change had begun, so every stage ran with the
files of `67ae5f5`; the first `make` stopped at the routed repair's trim
session, whose recipe the move changed, and a second `make signoff` went on
from there. Both designs end in **SIGNOFF PASS**, recorded in
`runs/signoff.csv`: the frozen design with 28 checks passed
(`signoff/dedup_engine.toml`) and the ECO design, the kit update re-closed
on the frozen database, with 29 (`signoff/dedup_engine_eco.toml`). Every own
script passes on both: the figures, the scan shift through all 16 chains,
the reset check, the kit ECO's reports and the hand-off views.
The RTL is frozen at commit `a3ff0b4`, and the outline is fixed at 283.5 x
189 um, which the locked limits hold as a goal.

Run E (`runs/07_release.rst`) missed two items of the frozen design that the
flow's routed swaps could not mend: hold at FF on one SRAM data input (-6.7
ps) and clock pin slew at TT on one leaf (72.7 ps). The frozen flow now has
a routed repair stage that resizes a slow leaf's driver, adds delay cells
and routes the touched nets again (specification, section 8); run F tested
it on run E's database and run G is the run of record.

| Target | Specification | Frozen, run G (`67ae5f5`) | ECO, run G (`67ae5f5`) | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed | **SIGNOFF PASS**, 29 passed | `signoff` |
| Release bars | nothing open | **SIGNOFF PASS**, 29 passed, at `59377b0` | **SIGNOFF PASS**, 30 passed, at `59377b0` | `signoff run --release` |
| Merge throughput, lowest pass | at least 0.9 records/cycle | 0.9798 | 0.9798 | bench `workload`, RTL |
| Bench runs on RTL and netlists | every run passes | 15 of 15, 24 of 24 | 15 of 15, 24 of 24 | `signoff` bench, gatesim |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 90.0%, 85% | 90.0%, 85% | `signoff` mutants |
| RTL comparison, equivalence | pass | pass, pass | pass, pass | `signoff` rtl, equiv |
| Ports, pins, order, outline kept | as frozen | n/a | pass, 5 of 5 | `signoff` frozen |
| Setup at SS | met | +4.38 ps | +4.66 ps | `signoff` slack |
| Hold at FF, `func` and `shift` | met | +5.45 ps; output hold in `shift` +22.1 ps | +5.75 ps; output hold in `shift` +24.2 ps | `signoff` slack |
| Slew | 320 ps (Liberty) | met, 268.9 ps | met, 281.7 ps | `signoff` electrical |
| Clock pin slew, TT | 60 ps | 50.9 ps | 57.0 ps | `signoff` clocks |
| Insertion delay `clk` | 350 ps, every corner | SS 334.7, TT 272.0, FF 240.2 ps | SS 340.7, TT 277.0, FF 244.8 ps | `scripts/figures.sh` |
| Insertion delay `clk_ctl` | 420 ps, every corner | SS 236.6, TT 188.8, FF 164.3 ps | SS 242.0, TT 193.4, FF 168.4 ps | `scripts/figures.sh` |
| Skew `clk` | 80 ps, every corner | SS 53.1, TT 45.2, FF 41.3 ps | SS 54.6, TT 46.6, FF 42.6 ps | `scripts/figures.sh` |
| Clock nets without parasitics | none | none | none | `scripts/figures.sh` |
| Banned `xp33` instances | none in the ECO | n/a | 0 found, 0 left | kit ECO stage |
| Hold cells | well below 3,866 | **missed**: 3,845 (3,259 + 560 input + 25 output + 1 in the routed repair), only 21 below | 3,845, none added | hold stage, routed repair, kit ECO |
| SLVT share | at most 25% of cells | 1.91% | 2.03% | `scripts/figures.sh` |
| Outline, utilization | 3:2, 50 to 54% | 283.5 x 189 um, 51.5% | same, 51.5% | `scripts/figures.sh` |
| Routing, DRC, LVS | no violation | 0, 0, pass | 0 (330 nets routed again), 0, pass | `signoff` routing, drc, lvs |
| Static IR drop | 3% per rail | 1.88% | 1.89% | `signoff` ir |
| Power | recorded | 90.3 mW | 90.8 mW | `signoff` power |
| Scan chains | 16, every functional flop | 16, all shift | 16, all shift | `scripts/scan_shift.py` |
| No unknown control output after reset | every valid, ready, ctl_phase | pass | pass (same RTL) | `scripts/reset_check.py` |
| Hand-off views | build and read back | 11 of 11 | 12 of 12 | `make handoff` |

Open and known weaknesses (`runs/08_routed_repair.rst`):

* The hold-cell count, 3,845, is not well below the first pass's 3,866: that
  target was missed, and release 1.1 takes up its causes.
* `scripts/figures.sh` printed the timer's setup skew for `clk_ctl`, 219.3 ps
  at SS, without a word. It is not skew between registers but the timer's
  clock-gating setup check of the control clock's gate: `ctl_phase_reg/CLK`
  at 302.0 ps against `u_clock_gate.u_icg/CLK` at 103.7 ps, plus 30 ps of
  uncertainty, less 9 ps of pessimism removal. The script now names the two
  pins and calls the figure a clock-gating setup check.

* `signoff/pending` is empty. Release 1.0 is commit `59377b0`, which records run G: `signoff run --release` passed there for both configurations on run G's build (29 and 30 checks, `record` among them). Nothing is open.
* The routed repair closed run E's leaf by a larger driver and a new route
  of the leaf; leaves of 30 sinks over 40 um or so stay one detour away from
  the limit before it, and the stage cannot split a leaf.
* The kit ECO's setup repair adds no buffers and clones no gates: on this
  database rebuffering stopped on RSZ-0074 (a net whose routed guides do
  not join its pins). Sizing and Vt swaps met setup here; a larger kit
  change may need buffers.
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
through global placement with `flow/ci_check.tcl`,
`scripts/check_floorplan.tcl` and `scripts/check_scan_enable.tcl` (every
scan flop's SE and every gate's test enable timed from `scan_en` in the
`shift` mode), `signoff run --early` on the global
placement, and the kit-update views' test (`make kit-test`). `.ci/run` with
HOME unset passed in 25 minutes at commit `b51e510`, on a fresh worktree
beside run R; later commits change only documents.

`make signoff THREADS=8` rebuilds everything from a clean checkout (run G:
about two hours to GDS, the routed repair stage included, and three hours
in all, beside other runs), then runs side by side
the frozen design's sign-off with `make scan-shift`, `make reset-check`,
`make figures` and `make scan-enable` (the same scan-enable check on the
final layout at SS and FF), and the kit-update ECO (`make kit-eco`), then the ECO's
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
