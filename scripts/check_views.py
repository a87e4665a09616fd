#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py    Read every hand-off view back
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "dedup_engine"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "model")
TIMEOUT_S = 1800

VIEWS = ([f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_pg.v"]
         + [f"{DESIGN}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
         + [f"{DESIGN}_{mode}.sdc" for mode in MODES])

STEPS = (["abstract", "pg"] + [f"netlist_{corner}" for corner in CORNERS]
         + [f"sdc_{mode}" for mode in MODES])

MARK = re.compile(r"^check: (begin|end) (.*)$")
COMPLAINT = re.compile(r"\b(warning|error)\b", re.I)

# Fill and taps have no timing view. A cell with signal pins and none stops
# the step (check_timing_views), so this warning alone is let pass.
PHYSICAL_ONLY = re.compile(r"\[WARNING ORD-2011\] LEF master \S+ has no liberty cell\.")

# The SRAM Liberty views have no supply pins, so the timer misses them on the
# macros of the netlist with supply pins. The step lists the macros, and
# macro_supplies reads their connections in the netlist.
MACRO_SUPPLY = re.compile(r"\[WARNING STA-0201\] .* instance (\S+)\s+port (VDD|VSS) not found\.")


# ============================================================================
# OpenROAD steps
# ============================================================================
def run_step(step, view_dir, kit, out, threads):
    """One session; returns (step, failures, notes, seconds)."""
    log = out / f"{step}.log"
    env = dict(os.environ, CHECK_STEP=step, CHECK_OUT=str(out), HANDOFF_DIR=str(view_dir),
               HANDOFF_KIT=kit, THREADS=str(threads))
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads),
                                     "scripts/check_views.tcl"],
                                    cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = f"time-out after {TIMEOUT_S} s"
    except OSError as error:
        code = f"cannot start openroad: {error}"
    seconds = time.monotonic() - start

    failures, notes = [], []
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    if code != 0:
        errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
        last = errors[-1:] or [line for line in lines if line.strip()][-1:]
        failures.append(f"session ended with {code}: {' '.join(last)}")

    # Anything the tools say between a begin and its end mark fails the step
    macros = set()
    for line in lines:
        if line.startswith("check: macros "):
            macros = {name.strip("{}") for name in line.split()[2:]}
    inside = None
    for line in lines:
        supply = MACRO_SUPPLY.search(line)
        if supply and supply[1].replace("\\", "") in macros:
            continue
        mark = MARK.match(line)
        if mark:
            if mark[1] == "begin":
                inside = mark[2]
            elif inside != mark[2]:
                failures.append(f"unmatched mark: {line}")
            else:
                inside = None
        elif inside and COMPLAINT.search(line) and not PHYSICAL_ONLY.search(line):
            failures.append(f"{inside}: {line.strip()}")
        elif line.startswith("check: "):
            notes.append(line[len("check: "):])
    if inside and code == 0:
        failures.append(f"{inside}: no end mark")
    return step, failures, notes, seconds


def macro_supplies(view_dir, notes):
    names = next((line.split()[1:] for line in notes if line.startswith("macros ")), None)
    if not names:
        return ["the netlist with supply pins lists no macro"]
    text = (view_dir / f"{DESIGN}_pg.v").read_text()
    failures = []
    for name in (name.strip("{}") for name in names):
        found = re.compile(rf"\s\\?{re.escape(name)}\s+\(").search(text)
        if not found:
            failures.append(f"no instance {name} in the netlist with supply pins")
            continue
        connections = text[found.end():text.find(");", found.end())]
        if not all(f".{rail}({rail})" in connections for rail in ("VDD", "VSS")):
            failures.append(f"{name} is not tied to VDD and VSS")
    return failures


# ============================================================================
# Layout
# ============================================================================
def lef_size(path):
    found = re.search(rf"MACRO\s+{DESIGN}\b.*?\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text(), re.S)
    return (float(found[1]), float(found[2])) if found else None


def check_gds(view_dir):
    start = time.monotonic()
    failures, notes = [], []
    layout = kdb.Layout()
    try:
        layout.read(str(view_dir / f"{DESIGN}.gds"))
    except RuntimeError as error:
        return "gds", [f"KLayout cannot read it: {error}"], notes, time.monotonic() - start
    tops = [cell.name for cell in layout.top_cells()]
    if DESIGN not in tops:
        failures.append(f"no top cell {DESIGN} among {tops[:5]}")
    else:
        box = layout.cell(DESIGN).dbbox()
        notes.append(f"top cell {DESIGN}, {layout.cells()} cells, box {box.left:.3f} {box.bottom:.3f} "
                     f"{box.right:.3f} {box.top:.3f} um")
        size = lef_size(view_dir / f"{DESIGN}.lef")
        if size is None:
            failures.append("the abstract gives no size to compare with")
        elif box.left < -0.001 or box.bottom < -0.001 or box.right > size[0] + 0.001 or box.top > size[1] + 0.001:
            failures.append(f"layout reaches beyond the abstract's {size[0]} x {size[1]} um")
    return "gds", failures, notes, time.monotonic() - start


# ============================================================================
# Ports
# ============================================================================
def read_ports(path, supplies=True):
    ports = {}
    for line in path.read_text().splitlines():
        name, direction, kind = line.split()
        if supplies or kind not in ("power", "ground") and name not in ("VDD", "VSS"):
            ports[name] = direction
    return ports


def compare_ports(out):
    failures = []
    lists = {"abstract": out / "ports_abstract.txt", "netlist with supply pins": out / "ports_pg.txt",
             **{f"netlist at {corner}": out / f"ports_netlist_{corner}.txt" for corner in CORNERS}}
    missing = [name for name, path in lists.items() if not path.exists()]
    if missing:
        return [f"no port list from {', '.join(missing)}"]
    reference = read_ports(lists["abstract"], supplies=False)
    for name, path in lists.items():
        ports = read_ports(path, supplies=False)
        if ports != reference:
            only = sorted(set(ports.items()) ^ set(reference.items()))[:5]
            failures.append(f"{name} ports differ from the abstract's: {only}")
    supplies = set(read_ports(lists["netlist with supply pins"])) - set(reference)
    if supplies != {"VDD", "VSS"}:
        failures.append(f"netlist with supply pins adds {sorted(supplies)}, not VDD and VSS")

    # Inputs that nothing reads and constant outputs have no arc at any corner
    untimed = [out / f"ports_untimed_{corner}.txt" for corner in CORNERS]
    if all(path.exists() for path in untimed):
        sets = [set(path.read_text().split()) for path in untimed]
        if any(found != sets[0] for found in sets):
            failures.append("the models leave different pins without an arc at different corners")
    return failures


# ============================================================================
# Outline and pins against another design's views
# ============================================================================
def lef_pins(path):
    text = path.read_text()
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        shapes, layer = [], None
        for line in found[2].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *words[1:5]))
            elif words[:1] == ["DIRECTION"]:
                shapes.append(("direction", words[1]))
        pins[found[1]] = sorted(shapes)
    return pins


def compare_outline(view_dir, other_dir):
    start = time.monotonic()
    mine, theirs = view_dir / f"{DESIGN}.lef", other_dir / f"{DESIGN}.lef"
    if not theirs.is_file():
        return "outline", [f"no abstract {theirs} to compare with"], [], 0.0
    failures = []
    if lef_size(mine) != lef_size(theirs):
        failures.append(f"size {lef_size(mine)} differs from {lef_size(theirs)}")
    pins, other = lef_pins(mine), lef_pins(theirs)
    if not pins:
        failures.append("the abstract has no pins")
    moved = sorted(name for name in set(pins) | set(other) if pins.get(name) != other.get(name))
    if moved:
        failures.append(f"{len(moved)} pins differ in name, direction, layer or place: {moved[:5]}")
    notes = [f"size and {len(pins)} pins as in {other_dir}"] if not failures else []
    return "outline", failures, notes, time.monotonic() - start


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view_dir", type=Path)
    parser.add_argument("--kit", default="", help="updated kit folder, empty for the platform's views")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--same-pins-as", type=Path, help="views whose outline and pins must be the same")
    args = parser.parse_args()

    view_dir = args.view_dir.resolve()
    out = view_dir / "check"
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*"):
        stale.unlink()

    results = []
    absent = [name for name in VIEWS if not (view_dir / name).is_file() or (view_dir / name).stat().st_size == 0]
    if absent:
        results.append(("files", [f"missing or empty: {name}" for name in absent], [], 0.0))
    else:
        results.append(("files", [], [f"{len(VIEWS)} views present"], 0.0))

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        running = [pool.submit(run_step, step, view_dir, args.kit, out, 1) for step in STEPS]
        running.append(pool.submit(check_gds, view_dir))
        results += [job.result() for job in running]
    for step, failures, notes, seconds in results:
        if step == "pg" and not failures:
            failures += macro_supplies(view_dir, notes)
    results.append(("ports", compare_ports(out), [], 0.0))
    if args.same_pins_as:
        results.append(compare_outline(view_dir, args.same_pins_as.resolve()))

    failed = 0
    print(f"Hand-off views in {view_dir}, kit {args.kit or 'of the platform'}")
    print(f"{'Step':<16} {'Result':<7} {'Time (s)':>9}  Notes")
    for step, failures, notes, seconds in results:
        failed += bool(failures)
        print(f"{step:<16} {'FAIL' if failures else 'pass':<7} {seconds:>9.1f}  {notes[0] if notes else ''}")
        for line in notes[1:]:
            print(f"{'':<35}{line}")
        for line in failures:
            print(f"{'':<35}fail: {line}")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
