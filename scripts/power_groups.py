#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py    Sign-off power by cell group and by unit
# ----------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import activity

ROOT    = Path(__file__).resolve().parent.parent
CONFIG  = "signoff/dedup_engine.toml"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELLS   = ["instance", "master", "role", "depth", "unit", "from"]

# The allowed difference between the groups' sum and the table's total
TOLERANCE_MW = 0.1

# repair_timing -hold names the delay cells that it inserts hold<N>
HOLD_NAME = re.compile(r"hold\d+")


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: {text!r} is not a finite number")
    return value


def read_table(path, header):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path}: the header is not {' '.join(header)}")
    rows = []
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path} line {index}: {len(fields)} fields, not {len(header)}")
        rows.append(fields)
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def declared_power(root):
    """{macro cell: mW} that sign-off adds to each instance"""
    found = {}
    pending = [root / CONFIG]
    while pending:
        path = pending.pop()
        config = tomllib.loads(path.read_text())
        for name, milliwatts in config.get("power", {}).get("macro_mw", {}).items():
            found[name] = number(str(milliwatts), f"{path}: power.macro_mw.{name}")
        include = config.get("include", [])
        pending += [root / item for item in ([include] if isinstance(include, str) else include)]
    return found


# ============================================================================
# Cells from the database
# ============================================================================

def cell_roles(root, database, clock, out, threads):
    setup = activity.settings(root)
    _, _, _, aliases = activity.registers(root, setup, out)
    (out / "aliases.tsv").write_text("".join(f"{name}\t{unit}\n" for name, unit in sorted(aliases.items())))
    table = out / "cells.tsv"
    log = out / "power_groups.log"
    environment = dict(os.environ, POWER_DB=str(database), POWER_CLOCK=clock, POWER_CELLS=str(table),
                       POWER_ALIASES=str(out / "aliases.tsv"))
    with open(log, "w") as stream:
        done = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads), str(ROOT / "scripts/power_groups.tcl")],
                              cwd=root, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if done.returncode or "POWER CELLS" not in log.read_text():
        raise Failure(f"the OpenROAD session failed; see {log}")
    return table


# ============================================================================
# Groups
# ============================================================================

def group_of(name, role, depth):
    if role == "macro":
        return f"SRAM {name}"
    if role == "register":
        return "flops"
    if role == "clock_buffer":
        return f"clock buffers, level {int(depth)}"
    if role == "clock_gate":
        return "clock gates"
    if role == "physical":
        return "taps and fill"
    if role == "logic":
        return "hold cells" if HOLD_NAME.fullmatch(name) else "combinational"
    raise Failure(f"{name} has the unknown role {role}")


def order_key(group):
    if group == "flops":
        return (0, 0, group)
    if group.startswith("clock buffers"):
        return (1, int(group.rsplit(" ", 1)[1]), group)
    if group == "clock gates":
        return (2, 0, group)
    if group.startswith("SRAM"):
        return (3, 0, group)
    return (4, ["combinational", "hold cells", "taps and fill"].index(group), group)


def analyse(power_rows, cell_rows, declared):
    cells = {row[0]: row for row in cell_rows}
    names = [row[0] for row in power_rows]
    if len(set(names)) != len(names):
        raise Failure("the power table names an instance twice")
    # Fill cells have no Liberty view, and the timer may leave them out
    extra = sorted(set(names) - set(cells))
    lost = sorted(name for name in set(cells) - set(names) if cells[name][2] != "physical")
    if extra or lost:
        raise Failure(f"the power table and the database hold different instances (table only: {extra[:3]}, database only: {lost[:3]})")

    groups, units = {}, {}
    attributed = [0, 0.0]
    total = [0.0, 0.0, 0.0]
    column_mw = 0.0
    for index, (name, cell, *values) in enumerate(power_rows, 2):
        internal, switching, leakage, whole = (number(value, f"instances.tsv line {index}") for value in values)
        _, master, role, depth, owner, origin = cells[name]
        if master != cell:
            raise Failure(f"{name} is {cell} in the power table and {master} in the database")
        group = group_of(name, role, depth)
        entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for column, value in enumerate((internal, switching, leakage), 1):
            entry[column] += value * 1e3
        unit = units.setdefault(owner or "(none)", {})
        kind = "SRAMs" if group.startswith("SRAM") else "clock" if group.startswith("clock") else group
        unit[kind] = unit.get(kind, 0.0) + (internal + switching) * 1e3
        unit["leakage"] = unit.get("leakage", 0.0) + leakage * 1e3
        if origin == "fanout":
            attributed[0] += 1
            attributed[1] += (internal + switching + leakage) * 1e3
        total = [total[0] + internal * 1e3, total[1] + switching * 1e3, total[2] + leakage * 1e3]
        column_mw += whole * 1e3

    added = {}
    for group in groups:
        if group.startswith("SRAM "):
            master = cells[group[5:]][1]
            if master in declared:
                added[group[5:]] = declared[master]
    unknown = sorted(set(declared) - {cells[name][1] for name in added})
    if unknown:
        raise Failure(f"power.macro_mw names cells that the layout does not hold: {', '.join(unknown)}")
    for name, milliwatts in added.items():
        owner = cells[name][4] or "(none)"
        units[owner]["declared"] = units[owner].get("declared", 0.0) + milliwatts

    summed = sum(entry[1] + entry[2] for entry in groups.values()) + sum(entry[3] for entry in groups.values())
    if abs(summed - column_mw) > TOLERANCE_MW:
        raise Failure(f"the groups add up to {summed:.3f} mW, the table's total_w column to {column_mw:.3f} mW")
    return groups, units, total, added, attributed


# ============================================================================
# Reports
# ============================================================================

def report(out, groups, units, total, added, attributed, source):
    table_mw = sum(total)
    declared_mw = sum(added.values())
    signoff_mw = table_mw + declared_mw
    order = sorted(groups, key=order_key)

    lines = ["\t".join(["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "dynamic_mw", "total_mw"])]
    for group in order:
        count, internal, switching, leakage = groups[group]
        lines.append("\t".join([group, str(count)] + [f"{value:.4f}" for value in (internal, switching, leakage, internal + switching,
                                                                                   internal + switching + leakage)]))
    lines.append("\t".join(["table total", str(sum(entry[0] for entry in groups.values()))] + [f"{value:.4f}" for value in
                 (total[0], total[1], total[2], total[0] + total[1], table_mw)]))
    (out / "groups.tsv").write_text("\n".join(lines) + "\n")

    kinds = ["flops", "clock", "SRAMs", "combinational", "hold cells", "taps and fill", "leakage", "declared"]
    lines = ["\t".join(["unit"] + [kind.replace(" ", "_") + "_mw" for kind in kinds] + ["total_mw"])]
    by_total = sorted(units, key=lambda unit: -sum(units[unit].values()))
    for unit in by_total:
        lines.append("\t".join([unit] + [f"{units[unit].get(kind, 0.0):.4f}" for kind in kinds] + [f"{sum(units[unit].values()):.4f}"]))
    (out / "units.tsv").write_text("\n".join(lines) + "\n")

    text = [f"Power from {source}, in mW. Dynamic power is internal plus switching; leakage is listed once for all cells.", "",
            f"{'group':<34} {'cells':>6} {'internal':>9} {'switching':>9} {'dynamic':>9} {'share':>6}"]
    for group in order:
        count, internal, switching, leakage = groups[group]
        text.append(f"{group:<34} {count:>6} {internal:>9.3f} {switching:>9.3f} {internal + switching:>9.3f} "
                    f"{(internal + switching) / signoff_mw:>6.1%}")
    text += [
        f"{'leakage, all cells':<34} {'':>6} {'':>9} {'':>9} {total[2]:>9.3f} {total[2] / signoff_mw:>6.1%}",
        f"{'instances.tsv total':<34} {'':>6} {'':>9} {'':>9} {table_mw:>9.3f}",
        f"{'declared SRAM power (macro_mw)':<34} {len(added):>6} {'':>9} {'':>9} {declared_mw:>9.3f} {declared_mw / signoff_mw:>6.1%}",
        f"{'sign-off total':<34} {'':>6} {'':>9} {'':>9} {signoff_mw:>9.3f}",
        "",
        "The table gives each instance's internal, switching and leakage power only, so the flops'",
        "clock pins and data are not split: their internal power holds the clock pin's energy and",
        "the data-dependent part, their switching power that of the Q nets.",
        "",
        "SRAMs, the Liberty figure and the declared power:",
        "",
        f"{'macro':<26} {'Liberty':>9} {'declared':>9}",
    ]
    for group in order:
        if group.startswith("SRAM "):
            count, internal, switching, leakage = groups[group]
            text.append(f"{group[5:]:<26} {internal + switching + leakage:>9.3f} {added.get(group[5:], 0.0):>9.3f}")
    text += ["", "By unit, dynamic power by group and all leakage. A register or macro belongs to the unit that",
             "its name begins with. Synthesis and the flow leave most other cells unnamed: each data-path cell",
             "is given the unit of the nearest named cell in its fan-out, and (none) holds the clock tree and",
             f"the cells that feed no named cell. Attributed so: {attributed[0]} cells, {attributed[1]:.3f} mW.", "",
             f"{'unit':<22} " + " ".join(f"{kind[:9]:>9}" for kind in kinds) + f" {'total':>9}"]
    for unit in by_total:
        text.append(f"{unit:<22} " + " ".join(f"{units[unit].get(kind, 0.0):>9.3f}" for kind in kinds) + f" {sum(units[unit].values()):>9.3f}")
    (out / "summary.txt").write_text("\n".join(text) + "\n")
    return "\n".join(text)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Sign-off power by cell group and by unit")
    parser.add_argument("signoff", type=Path, help="a sign-off output folder (with power/instances.tsv) or the table itself")
    parser.add_argument("--db", type=Path, default=Path("build/final/dedup_engine.odb"))
    parser.add_argument("--root", type=Path, default=ROOT, help="project folder whose settings and configuration apply")
    parser.add_argument("--out", type=Path, default=Path("build/power_groups"))
    parser.add_argument("--cells", type=Path, help="a cells.tsv of an earlier run, in place of the OpenROAD session")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()
    root = args.root.resolve()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    source = args.signoff / "power/instances.tsv" if args.signoff.is_dir() else args.signoff
    try:
        power_rows = read_table(source, COLUMNS)
        if args.cells:
            cells = args.cells
        else:
            if not args.db.is_file():
                raise Failure(f"no database {args.db}")
            cells = cell_roles(root, args.db.resolve(), args.clock, out, args.threads)
        cell_rows = read_table(cells, CELLS)
        groups, units, total, added, attributed = analyse(power_rows, cell_rows, declared_power(root))
        if args.signoff.is_dir():
            # Sign-off's own figure is the table plus the declared SRAM power
            figures = json.loads((args.signoff / "report.json").read_text()).get("figures", {})
            if "power_mw" not in figures:
                raise Failure(f"{args.signoff / 'report.json'} has no power_mw: the power check did not pass")
            ours = sum(total) + sum(added.values())
            if abs(ours - figures["power_mw"]) > TOLERANCE_MW:
                raise Failure(f"the groups give {ours:.3f} mW, sign-off's power_mw is {figures['power_mw']:.3f} mW")
        summary = report(out, groups, units, total, added, attributed, source)
    except (Failure, activity.Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        print("POWER GROUPS FAIL", file=sys.stderr)
        return 1
    print(summary)
    print(f"Tables in {out}/groups.tsv and {out}/units.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
