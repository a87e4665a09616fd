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

The routed layout of the frozen design of run W (stages of commit
`507022c`), drawn by `scripts/layout_image.py` (`make picture`) from its
final DEF.

## State of main: wire rules over the whole die, runs V to Y

The ECO layout of `b5f128a` broke the design rule manual's M6.W.3, which the
sign-off had never read: its design-rule check runs the flow's KLayout deck
on 111 of the die's 551 windows, and that deck drops every spacing marker
that touches a long edge. Main now mends two layout faults and measures the
rules that the deck misses over the whole die (`runs/14_wire_rules.rst`;
specification, sections 7 and 11.3):

* The clock trunk's wires were 64 nm wide on M6 and M7, an even multiple of
  the minimum width (M6.W.3, M7.W.3). They are now 0.16 um, a width of the
  kit's table (`4adfe84`).
* `scripts/wire_gaps.py` (`make wire-gaps`, `make wire-gaps-eco`, both in
  `make signoff`; tested by `make wire-gaps-test` in `make ci`) measures the
  widths of M4 to M7 and the gap at every edge of M2 to M9 by the lengths of
  the two facing edges. On run V's frozen layout it found 3,925 signal wires
  on M3 21 nm from the supply grid's M3 via pads, whose 34 nm edges are
  short edges that want 25 nm (M3.S.2). While the router runs, a 7 nm
  routing obstruction now lies against each such edge (`flow/keepout.tcl`,
  `507022c`). Run W's frozen and ECO layouts and run Y's ECO layout have
  none.
* The new routes moved the kit ECO's worst path, an input through a
  placement-built fan-out tree of 51 and 75 loads, and its setup stage
  missed by 41.6 ps (run W) and 37.9 ps (run X): it resized cells on those
  nets, which then lost their wires and were timed on short placement
  estimates. Every cell on a net of more than 32 loads, but registers, now
  keeps its size in that stage (`6d5905f`; specification, section 10).

**The frozen design of run W ends in SIGNOFF PASS (28 checks) in one `make
signoff THREADS=12 SIGNOFF_FLAGS=--record` at `507022c`, which went on from
run V's global route (run V: synthesis to GDS at `4adfe84` on an empty
build). The kit-update ECO is run Y's, at `6d5905f`, from its setup stage on
run W's frozen database: SIGNOFF PASS, 29 checks, with setup +7.17 ps.** No run of this state started
from a clean checkout, and the hand-off views were not built for run Y.
`signoff/pending` holds one row of the project's own, a 'tool:' row: the drc
check's sampled windows and the end gaps that its deck drops, for which
`scripts/wire_gaps.py` stands in.

| Target | Specification | Frozen, run W | ECO, run Y | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed | **SIGNOFF PASS**, 29 passed | `signoff` |
| Wire widths and end gaps, whole die | no violation | 0 (run V: 3,925 on M3) | 0 | `scripts/wire_gaps.py` |
| Power, sustained workload | at most 76.0 mW | 57.28 mW | 57.62 mW | `signoff` power |
| Setup at SS, hold at FF | met | +1.87 ps, +5.01 ps | +7.17 ps, +5.09 ps | `signoff` slack |
| `scan_en` in `shift`: setup SS, hold FF | met, every pin timed | +5,464 ps, +29.4 ps, 18,512 endpoints | setup +5,435 ps at SS in `shift`; `make scan-enable` was run on the frozen layout only | `signoff` slack, `scripts/check_scan_enable.tcl` |
| Insertion delay `clk`, every corner | 350 ps | SS 335.9, TT 272.4, FF 240.6 ps | SS 342.0, TT 277.3, FF 245.0 ps | `scripts/figures.sh` |
| Skew `clk`, every corner | 80 ps | SS 75.5, TT 62.2, FF 56.7 ps | SS 77.7, TT 63.9, FF 58.2 ps | `scripts/figures.sh` |
| Insertion delay, skew `clk_ctl`, SS | 420 ps, 80 ps | 245.5 ps, 19.9 ps | 250.5 ps, 20.6 ps | `scripts/figures.sh` |
| Hold cells | at most half of 3,845 | **missed**: 3,184, all from the tree stage | none added; one on the mended input path became a `BUFx4` | tree stage, kit ECO |
| Routing | no violation | 0 router violations, `signoff` routing and drc pass | 430 nets routed again, 0 violations | router, `signoff` |
| Utilization, SLVT share | 50 to 54%, at most 25% | 52.37%, 2.24% | 52.37%, 2.34% | `scripts/figures.sh` |
| Scan chains, reset check | 16 chains shift, no unknown output | pass, pass | 16 chains pass; the reset check is of the RTL, shared | own scripts |
| Hand-off views | build and read back | 11 of 11 | not built for run Y | `make handoff` |

Open (each in `runs/14_wire_rules.rst` or `runs/13_clock_skew.rst`):

* The kit ECO closes on a narrow footing: its setup stage now holds 37,435
  cells on nets of more than 32 loads, and the ECO's `clk` skew is 77.7 ps
  at SS against 80 and its insertion delay 342.0 ps against 350.
* Hold cells are not halved: 3,184 against release 1.0's 3,845 (run U: 3,183), as in runs
  R, T and U.
* Nothing of release 1.1 is released: `signoff run --release` was not run,
  and no `make signoff` from a clean checkout was made at a commit of this
  state; run V started from an empty build but stopped after its frozen
  figures, when the M3 gaps were found.
* The margins are thin: frozen setup +1.87 ps (the same input path through
  `m_axi_wready`'s fan-out tree that the kit ECO had to mend) and `clk` skew
  75.5 ps at SS against 80.
* `scripts/wire_gaps.py` measures M2 to M9 only. M1 is the cells' own layer,
  whose markers the sign-off sets aside as the kit's, and neither it nor the
  deck checks M6.AUX.4 (the edge of a wide M6 or M7 shape on a track's
  edge), which the trunk's 0.16 um wires and the grid's straps do not meet.
  Rule S.3 of M4 to M7 (ends on adjacent tracks) is measured and listed
  apart; runs W and Y have none.
* The swap ECO's routed trim, unlike the kit ECO's, does not hold hold cells
  already on their SLVT twin; runs U and W did not need it.
* The don't-use list stays (specification, section 8), and the dirty filter
  arrays' halos reach 0.68 um (north) and 0.17 um (east) outside the core.
* The SRAM-crossing test is written twice, in `flow/cts.tcl` and
  `flow/global_route.tcl`, and the tree stage's idle-buffer loop twice in
  `flow/cts.tcl`: merging them changes those stages' inputs.

Earlier runs of release 1.1: run U (`3c66768`, `runs/13_clock_skew.rst`)
signed both designs off with the trunk at 64 nm, which broke M6.W.3 and
M7.W.3; run T (`07f222f`) missed `clk` skew; run R (`616ceb4`,
`runs/11_gated_closure.rst`) missed it by 0.2 ps; run I (`1ec833b`) put 180
`clk` registers behind the control gate.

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
placement, the kit-update views' test (`make kit-test`) and the tests of
the whole-die wire check (`make wire-gaps-test`). `.ci/run` with HOME unset
passed at commit `41ab6a5` on a fresh worktree, in 29 minutes beside run
X's kit ECO; later commits change the kit ECO's setup stage, which `make ci`
does not run, the tests' helper, `signoff/pending` and documents.

`make signoff THREADS=8` rebuilds everything from a clean checkout (run G:
about two hours to GDS, the routed repair stage included, and three hours
in all, beside other runs), then runs side by side
the frozen design's sign-off with `make scan-shift`, `make reset-check`,
`make figures` and `make scan-enable` (the same scan-enable check on the
final layout at SS and FF) and `make wire-gaps`, and the kit-update ECO
(`make kit-eco`), then the ECO's
sign-off of `signoff/dedup_engine_eco.toml`, its scan shift, its figures on
the updated views, its reports and the hand-off views of both databases
(`make handoff`) and `make wire-gaps-eco`. `SIGNOFF_FLAGS=--record` records both sign-offs in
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
