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

**Status: routed to GDS, ECO applied and through a full sign-off run, which
ends in SIGNOFF OPEN (26 checks pass, `rtl` and `electrical` are open). The
design is not signed off.** The RTL is frozen at commit `a3ff0b4` (no RTL
change since), and the outline is fixed at 283.5 x 189 um.
Every figure below comes from the second pass, recorded in
`runs/05_second_pass.rst`: synthesis to detailed routing ran with the flow of
commit `7c540a4`, the ECO and the final stages with that of commit `7a778fd`,
the sign-off run of record at commit `9617cfe` and the own checks on the
same database. The flow's scripts for synthesis to detailed routing are the
same in these commits, and the later ones change no result.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Merge throughput, lowest pass | at least 0.9 records/cycle | 0.9798 | bench `workload`, RTL |
| Bench runs on RTL and netlists | every run passes | 15 of 15, both netlists | `signoff` bench, gatesim |
| Coverage, lines and branches | 90% | 100%, 100% | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 85% | `signoff` mutants |
| Synthesized cells | planned 50,000, corrected to 100,000 | 99,642 | `signoff` size |
| Setup at SS | met | +0.47 ps, both modes, every corner | `signoff` slack |
| Hold at FF | met | +0.27 ps, both modes, every corner | `signoff` slack |
| Slew | 320 ps (Liberty) | 5 pins over at SS, worst 335.7 ps | `signoff` electrical |
| Clock pin slew, TT | 60 ps | 59.95 ps | `signoff` clocks |
| Insertion delay | 350 ps `clk`, 420 ps `clk_ctl`, every corner | SS 371.3 ps (miss), 309.8 ps; TT 303.9, 247.1; FF 269.6, 214.3 | `scripts/figures.sh` |
| Skew | 80 ps, every corner | SS 77.7, 31.3 ps; TT 71.2, 27.1; FF 68.6, 24.9 | `scripts/figures.sh` |
| SLVT share | at most 25% of cells | 0.91% (and 62 RVT cells from the ECO) | `scripts/figures.sh` |
| Outline | 3:2 at 52% at RTL freeze | 283.5 x 189 um, 53.9% after routing | `scripts/figures.sh` |
| Routing | no violation, M1 to M7 | 0 router, 0 DRC markers, LVS pass | `signoff` routing, drc, lvs |
| Static IR drop | 3% per rail | 1.89%, static, supplies at the M9 pins | `signoff` ir |
| Scan chains | 16, every functional flop | 16 of 1,107 or 1,108 flops, all shift | `scripts/scan_shift.py` |
| No unknown control output after reset | every valid, ready, ctl_phase | pass | `scripts/reset_check.py` |

Closed: the specification, reference model, RTL (frozen), testbench with full
coverage, mutants, constraints by mode, the flow from synthesis to GDS with
its own checks, setup and hold in both modes at every corner, clock pin
slew, power and IR drop, equivalence, crossings, routing, DRC and LVS, and
the outline.

Open, each with its cause in `runs/05_second_pass.rst`:

* Insertion delay at SS is 371.3 ps against 350 ps (own figures script). The
  tree builder hung one leaf (`clkbuf_leaf_516`) at the far end of a 68 um
  net from its parent buffer, which costs it about 60 ps. The same leaf gave
  the hold misses that the ECO closed. It needs a new tree.
* Slew at SS exceeds 320 ps on 5 pins of one net, driven by the scan flop
  `fetch_r_data[478]_reg`, whose SLVT twin is already the strongest cell of
  its layout. It needs a buffer and a new route.
* The sign-off RTL comparison pairs 5,374 registers of merged register
  arrays with the wrong partner, because synthesis names their flops after
  words that it merged differently from the RTL's reading. The final netlist
  is proved equal to the synthesized one and passes the bench on both
  netlists, so this is a naming fault, but the comparison is not passed.

The ECO for the kit update and the hand-off views are not started.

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
picture` draws `runs/route.png` from the final DEF.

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
