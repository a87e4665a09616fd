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

The routed layout of the frozen design of run T (stages of commit
`07f222f`), drawn by `scripts/layout_image.py` (`make picture`) from its
final DEF.

## State of main: release 1.1 design with two mends

Main holds release 1.1's clock gating (38 register groups and SRAMs on the
kit ICG, `scan_en` as the test enable; specification, sections 4.1 and 7)
and two mends laid out together in runs S and T (`runs/12_control_and_scan_enable.rst`):

* A CONTROL write with START and END_SCAN set no longer ends formation. The
  control registers take END_SCAN only from a write without START
  (specification, section 2.2). `tests/unit/control_both_bits_tb.sv`
  writes CONTROL = 0x3 after 100 of 300 records at 8 and 16 ways and
  checks that formation runs to `rec_last`; it and the control register
  bench fail on the earlier RTL and pass now.
* The `shift` mode leaves `scan_en` free, so sign-off times its paths to
  the 17,703 scan flops' SE pins and the 805 gate test enables for setup
  and hold at 100 MHz. Before, no mode timed them. `scripts/check_scan_enable.tcl`
  fails on the earlier constraints and runs in `make ci` and `make signoff`.

Run S met two faults of the flow that the new placement exposed, and both
were mended on the way (specification, section 8): a hold swap to an RVT
flop broke setup by 3.8 ps and stopped the swap ECO, so a hold swap that
breaks setup is now undone (`aa2a1cb`); and the routed repair's router,
retried in the same session after DRT-1231, kept 175 markers that its
stopped first run had written, so it now routes again in a new session
(`07f222f`).

**Both configurations of run T end in SIGNOFF PASS**: the frozen design with
28 checks and the kit-update ECO with 29. Run T is `make signoff THREADS=12
SIGNOFF_FLAGS=--record` at `07f222f`, which went on from run S's detailed
route (run S: `9daa0f9` and `aa2a1cb`, the same files for those stages). Its
first ECO sign-off failed only on the pending row of the ECO's power, which
it had read before `725ef15` emptied `signoff/pending`; `signoff run
signoff/dedup_engine_eco.toml --record` at `725ef15` on the same databases
passed. The figures below are run T's, recorded in `runs/signoff.csv`. The
frozen design's own figures miss `clk` skew, so `make signoff` ends on a
failed step.

| Target | Specification | Frozen, run T | ECO, run T | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed | **SIGNOFF PASS**, 29 passed (second run; the first failed only on the stale pending row) | `signoff` |
| Power, sustained workload | at most 76.0 mW | 57.31 mW | 57.62 mW | `signoff` power |
| Setup at SS, hold at FF | met | +4.22 ps, +5.03 ps | +3.73 ps, +5.49 ps | `signoff` slack |
| `scan_en` in `shift`: setup SS, hold FF | met, every pin timed | +5,432 ps, +35.7 ps, 18,508 endpoints | +5,403 ps, +37.5 ps, 18,508 endpoints | `signoff` slack, `sta.tsv` |
| Timed endpoints | | 94,958 (run R: 76,448) | 94,958 | `signoff` figures |
| Insertion delay `clk`, every corner | 350 ps | SS 341.6, TT 286.6, FF 260.8 ps | SS 333.4, TT 272.5, FF 244.0 ps | `scripts/figures.sh` |
| Skew `clk`, every corner | 80 ps | **missed**: SS 89.9, TT 85.1, FF 85.0 ps | met: SS 78.0, TT 67.9, FF 65.5 ps | `scripts/figures.sh` |
| Insertion delay, skew `clk_ctl`, SS | 420 ps, 80 ps | 248.0 ps, 19.4 ps | | `scripts/figures.sh` |
| Hold cells | at most half of 3,845 | **missed**: 3,274 at the tree stage, 13 in the routed repair | none added | tree stage, routed repair |
| Routing | no violation | 0 router markers, `signoff` routing and drc pass | 177 nets routed again, 0 markers | router, `signoff` |
| Utilization, SLVT share | 50 to 54%, at most 25% | 52.4%, 2.57% | | `scripts/figures.sh` |
| Scan chains, reset check | 16 chains shift, no unknown output | pass, pass | 16 chains pass; the reset check is of the RTL, shared | own scripts |

Open (each in `runs/12_control_and_scan_enable.rst`):

* `clk` skew of the frozen design misses at every corner (the ECO's, on the
  updated views, meets it). The earliest sink is the stage SRAM's clock pin
  (251.7 ps at SS), whose gate hangs one stage above the branches to save
  hold cells; the free registers spread from 266.4 to 341.6 ps.
* Hold cells are not halved: 3,274 against release 1.0's 3,845.
* Nothing of release 1.1 is released: `signoff run --release` was not run.
* Clock pins of gate copies on branch nets reach 160 ps of slew at TT on the
  flow's extraction (the flow's ECO log), while register clock pins stay
  under 60 ps and sign-off's clock check passes; the routed repair looks at
  register clock pins alone.
* The don't-use list stays (specification, section 8): with the small
  drives and RVT cells, trial L needed a new outline and missed setup by
  80.8 ps at global route.
* The dirty filter arrays' halos reach 0.68 um (north) and 0.17 um (east)
  outside the core on the present outline.

Earlier runs of release 1.1 (`runs/11_gated_closure.rst`): run I (`1ec833b`)
put 180 `clk` registers behind the control gate, a fault that the tree stage
now stops on; run R (`616ceb4`) built a valid gated design whose frozen
sign-off failed only on a stale pending row, with `clk` skew 80.2 ps at SS.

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
HOME unset passed in 17 minutes at commit `69cd814`, on a fresh worktree;
later commits change only documents and run records.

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
