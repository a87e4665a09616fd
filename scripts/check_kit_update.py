#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_kit_update.py    Generated kit views against the kit and release
# ----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Release, as stated for the check
# ============================================================================
DRIVE   = "xp33"
FACTORS = {"M2": Decimal("1.15"), "M3": Decimal("1.15"), "M4": Decimal("1.08"), "M5": Decimal("1.08")}
VTS     = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")
GROUPS  = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

CELL   = re.compile(rb'^[ \t]*cell[ \t]*\([ \t]*"?(\w+)"?[ \t]*\)', re.M)
MACRO  = re.compile(rb"^MACRO[ \t]+(\S+)", re.M)
LAYER  = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?\s*$")
VIA    = re.compile(r"^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$")
WIRE   = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")


def is_banned(name):
    found = re.fullmatch(rf"[A-Z][A-Za-z0-9]*?{DRIVE}_ASAP7_75t_(R|L|SL)", name)
    return found and found[1]


def settings(names):
    script = (f"cd {{{ROOT}}}; source flow/settings.tcl\n"
              + "".join(f"puts \"{name} [set {name}]\"\n" for name in names))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode:
        raise RuntimeError(f"flow/settings.tcl: {result.stderr.strip()}")
    return dict(line.split(" ", 1) for line in result.stdout.splitlines())


def text_of(path):
    data = path.read_bytes()
    return gzip.decompress(data) if path.suffix == ".gz" else data


# ============================================================================
# Views with cells removed
# ============================================================================
def split(data, headers, tail):
    """Head, [(name, chunk)], tail: a chunk runs from its header to the next one."""
    found = list(headers.finditer(data, 0, tail))
    head = data[:found[0].start()] if found else data[:tail]
    chunks = [(m[1].decode(), data[m.start():(found[i + 1].start() if i + 1 < len(found) else tail)])
              for i, m in enumerate(found)]
    return head, chunks, data[tail:]


def lef_parts(data):
    tail = re.search(rb"^END[ \t]+LIBRARY\b", data, re.M)
    if not tail:
        raise ValueError("no END LIBRARY")
    return split(data, MACRO, tail.start())


def lib_parts(data):
    closing = data.rstrip().rfind(b"}")
    return split(data, CELL, data.rfind(b"\n", 0, closing) + 1)


def compare_views(kit_data, made_data, parts, banned_here):
    """Problems of one generated view: it must be the kit's with exactly banned_here taken out."""
    kit_head, kit_chunks, kit_tail = parts(kit_data)
    made_head, made_chunks, made_tail = parts(made_data)
    kit_names = [name for name, _ in kit_chunks]
    made_names = [name for name, _ in made_chunks]
    problems = []
    if len(set(made_names)) != len(made_names):
        problems.append("a cell is defined twice")
    left_in = sorted(name for name in set(made_names) if name in banned_here or is_banned(name))
    lost = sorted(set(kit_names) - set(made_names) - banned_here)
    added = sorted(set(made_names) - set(kit_names))
    if left_in:
        problems.append(f"banned cells left in: {' '.join(left_in)}")
    if lost:
        problems.append(f"cells missing that are not banned: {' '.join(lost)}")
    if added:
        problems.append(f"cells not in the kit: {' '.join(added)}")
    expected = kit_head + b"".join(chunk for name, chunk in kit_chunks if name not in banned_here) + kit_tail
    if not problems and made_data != expected:
        kept = dict(kit_chunks)
        changed = [name for name, chunk in made_chunks if kept.get(name) != chunk]
        where = f"cells {' '.join(changed[:5])}" if changed else "the text outside the cells"
        problems.append(f"content differs from the kit's in {where}")
    if made_data.count(b"{") != made_data.count(b"}"):
        problems.append("braces do not balance")
    return problems, set(kit_names) & banned_here


# ============================================================================
# Checks
# ============================================================================
def check_banned(views, kit_lefs):
    listed = (views / "banned.txt").read_text().split()
    queried = {vt: {name.decode() for name in MACRO.findall(kit_lefs[vt].read_bytes())
                    if is_banned(name.decode()) == vt} for vt in VTS}
    problems = []
    for vt, vt_name in VTS.items():
        mine = {name for name in listed if is_banned(name) == vt}
        if not queried[vt]:
            problems.append(f"the kit's {vt_name} LEF has no {DRIVE} cell")
        if mine != queried[vt]:
            problems.append(f"{vt_name}: banned.txt differs from the kit's {DRIVE} cells "
                            f"(missing {sorted(queried[vt] - mine)}, extra {sorted(mine - queried[vt])})")
    strays = [name for name in listed if not is_banned(name)]
    if strays or len(set(listed)) != len(listed):
        problems.append(f"banned.txt holds names that are not {DRIVE} cells or repeats: {strays[:5]}")
    counts = " ".join(f"{VTS[vt]} {len(queried[vt])}" for vt in VTS)
    return problems, queried, counts


def check_lefs(views, kit_lefs, banned):
    problems = []
    for vt, path in kit_lefs.items():
        made = views / "lef" / path.name
        if not made.is_file():
            problems.append(f"{made.name} is missing")
            continue
        found, removed = compare_views(path.read_bytes(), made.read_bytes(), lef_parts, banned[vt])
        problems += [f"{made.name}: {problem}" for problem in found]
        if removed != banned[vt]:
            problems.append(f"{made.name}: the kit LEF lacks {sorted(banned[vt] - removed)}")
    return problems, f"{len(kit_lefs)} files"


def check_libs(views, kit_libs, banned):
    problems = []
    for (vt, corner), paths in kit_libs.items():
        removed = set()
        for path in paths:
            made = views / "lib" / path.name.removesuffix(".gz")
            if not made.is_file():
                problems.append(f"{made.name} is missing")
                continue
            found, taken = compare_views(text_of(path), made.read_bytes(), lib_parts, banned[vt])
            problems += [f"{made.name}: {problem}" for problem in found]
            removed |= taken
        if removed != banned[vt]:
            problems.append(f"{VTS[vt]} {corner}: the kit's Liberty lacks {sorted(banned[vt] - removed)}")
    extra = {p.name for p in (views / "lib").glob("*")} - {p.name.removesuffix(".gz") for ps in kit_libs.values() for p in ps}
    if extra:
        problems.append(f"unexpected Liberty files: {sorted(extra)}")
    return problems, f"{sum(len(p) for p in kit_libs.values())} files"


def check_rules(views, kit_rules):
    kit_lines = kit_rules.read_text().splitlines()
    made_lines = (views / "rcx_patterns.rules").read_text().splitlines()
    if len(kit_lines) != len(made_lines):
        return [f"rcx_patterns.rules has {len(made_lines)} lines, the kit's {len(kit_lines)}"], ""
    problems, seen = [], {}
    layer = kind = None
    in_table = False
    for index, (old, new) in enumerate(zip(kit_lines, made_lines), 1):
        words = old.split()
        if words[:1] == ["Metal"]:
            layer, kind = f"M{words[1]}", words[2]
        elif words[:1] == ["DIST"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and words:
            factor = FACTORS.get(layer, Decimal(1)) if kind != "RESOVER" else Decimal(1)
            fresh = new.split()
            if len(fresh) != len(words) or len(words) != 4:
                problems.append(f"line {index}: {len(fresh)} columns, the kit's {len(words)}")
                continue
            if fresh[0] != words[0] or fresh[3] != words[3]:
                problems.append(f"line {index}: spacing or resistance changed on {layer}")
            for before, after in zip(words[1:3], fresh[1:3]):
                if Decimal(after) != Decimal(before) * factor:
                    problems.append(f"line {index}: {layer} {kind} {before} -> {after}, expected x{factor}")
                elif Decimal(before) and factor != 1:
                    seen[layer] = seen.get(layer, 0) + 1
            continue
        if old != new:
            problems.append(f"line {index}: {old!r} became {new!r}")
    for layer in FACTORS:
        if not seen.get(layer):
            problems.append(f"no capacitance of {layer} was found scaled")
    return problems[:20] + ([f"and {len(problems) - 20} more"] if len(problems) > 20 else []), \
        " ".join(f"{layer} {seen.get(layer, 0)}" for layer in FACTORS) + " values"


def commands(text):
    found = {}
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        layer, via, wire = LAYER.match(line), VIA.match(line), WIRE.match(line)
        if layer:
            key, values = f"layer {layer[1]}", (layer[2], layer[3])
        elif via:
            key, values = f"via {via[1]}", (via[2], None)
        elif wire:
            key, values = f"wire {wire[1]}", (wire[2], wire[3])
        else:
            raise ValueError(f"unread line: {line}")
        if key in found:
            raise ValueError(f"{key} is set twice")
        found[key] = values
    return found


def check_placement_rc(views, kit_rc, flow):
    kit = commands(kit_rc.read_text())
    made = commands((views / "setRC.tcl").read_text())
    upper = commands("\n".join(line for line in (ROOT / "flow/load.tcl").read_text().splitlines()
                               if re.match(r"\s*set_layer_rc\s+-layer\s+M[89]\b", line)))
    problems = []
    if set(upper) != {"layer M8", "layer M9"}:
        problems.append("flow/load.tcl does not set M8 and M9")

    # Averages take the capacitance-weighted blend over the flow's signal layers
    low, high = int(flow["min_signal_layer"][1:]), int(flow["max_signal_layer"][1:])
    signal = [f"M{index}" for index in range(low, high + 1)]
    old = sum(Decimal(kit[f"layer {name}"][1]) for name in signal)
    new = sum(Decimal(kit[f"layer {name}"][1]) * FACTORS.get(name, 1) for name in signal)
    blend = (new / old).quantize(Decimal("0.0001"))

    for key in sorted(set(kit) | set(made) | set(upper)):
        want = upper.get(key) or kit.get(key)
        have = made.get(key)
        if have is None:
            problems.append(f"{key} is missing")
            continue
        if want is None:
            problems.append(f"{key} is not in the kit or the flow")
            continue
        if have[0] != want[0]:
            problems.append(f"{key}: resistance {want[0]} became {have[0]}")
        if key in upper or want[1] is None:
            factor = Decimal(1)
        elif key.startswith("wire"):
            factor = blend
        else:
            factor = FACTORS.get(key.split()[1], Decimal(1))
        if (want[1] is None) != (have[1] is None) or want[1] and Decimal(have[1]) != Decimal(want[1]) * factor:
            problems.append(f"{key}: capacitance {want[1]} became {have[1]}, expected x{factor}")
    return problems, f"averages x{blend}"


def check_manifest(views):
    listed = {}
    for line in (views / "manifest.txt").read_text().splitlines():
        if line.startswith("#"):
            continue
        name, digest, sources = line.split()
        listed[name] = digest
    problems = []
    made = {str(p.relative_to(views)) for p in views.rglob("*")
            if p.is_file() and p.name not in ("manifest.txt", "inputs.sha256") and not p.name.endswith(".log")}
    for name in sorted(made - set(listed)):
        problems.append(f"{name} is not in the manifest")
    for name, digest in sorted(listed.items()):
        path = views / name
        if not path.is_file():
            problems.append(f"{name} is listed but missing")
        elif hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            problems.append(f"{name} does not match its sha256")
    return problems, f"{len(listed)} files"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, default=ROOT / "build/kit", help="generated kit views")
    args = parser.parse_args()
    views = args.views

    flow = settings(["platform_dir", "liberty_dir", "cell_libs", "driver_lib", "hold_eco_lib",
                     "min_signal_layer", "max_signal_layer"])
    platform = Path(flow["platform_dir"])
    kit_lefs = {vt: platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VTS}

    # Liberty issues as the flow reads them, at every Vt and corner
    issues = dict(re.findall(r"asap7sc7p5t_([A-Z]+)_[A-Z]+_SS_nldm_(\w+\.lib(?:\.gz)?)",
                             " ".join(flow[key] for key in ("cell_libs", "driver_lib", "hold_eco_lib"))))
    kit_libs = {(vt, corner): [Path(flow["liberty_dir"]) / f"asap7sc7p5t_{group}_{VTS[vt]}_{corner}_nldm_{issues.get(group)}"
                               for group in GROUPS]
                for vt in VTS for corner in CORNERS}

    results = []

    def run(name, check, *arguments):
        try:
            problems, summary = check(*arguments)
        except Exception as error:  # an unreadable input fails its check
            problems, summary = [f"cannot run: {type(error).__name__}: {error}"], ""
        results.append(not problems)
        print(f"{'PASS' if not problems else 'FAIL'} {name:<12} {summary}")
        for problem in problems:
            print(f"     {problem}")

    banned = {}

    def banned_check():
        if sorted(issues) != sorted(GROUPS):
            raise ValueError(f"the flow reads Liberty groups {sorted(issues)}, not {list(GROUPS)}")
        missing = [path.name for paths in kit_libs.values() for path in paths if not path.is_file()]
        if missing:
            raise FileNotFoundError(f"kit Liberty missing: {missing[:3]}")
        problems, queried, counts = check_banned(views, kit_lefs)
        banned.update(queried)
        return problems, counts

    run("banned", banned_check)
    if banned:
        run("lef", check_lefs, views, kit_lefs, banned)
        run("liberty", check_libs, views, kit_libs, banned)
    else:
        results += [False, False]
        print("FAIL lef          no banned list\nFAIL liberty      no banned list")
    run("rules", check_rules, views, platform / "rcx_patterns.rules")
    run("setRC", check_placement_rc, views, platform / "setRC.tcl", flow)
    run("manifest", check_manifest, views)

    passed = sum(results)
    print(f"kit-check: {passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
