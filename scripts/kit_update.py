#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# kit_update.py    Kit views under the late design-rule release
# ----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Release
# ============================================================================
BANNED_DRIVE = "xp33"
CAP_FACTORS  = {"M2": Decimal("1.15"), "M3": Decimal("1.15"),
                "M4": Decimal("1.08"), "M5": Decimal("1.08")}

VTS     = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")

SETTINGS = ("platform_dir", "tech_lef", "cell_lefs", "hold_eco_lef", "cell_libs", "driver_lib",
            "hold_eco_lib", "min_signal_layer", "max_signal_layer")

LEF_NAME   = re.compile(r"(asap7sc7p5t_28_)(R|L|SL)(_1x_\w+\.lef)")
LIB_NAME   = re.compile(r"(asap7sc7p5t_([A-Z]+)_)(RVT|LVT|SLVT)_SS(_nldm_\d+\.lib(?:\.gz)?)")
BANNED     = re.compile(rf"[A-Z][A-Za-z0-9]*?{BANNED_DRIVE}_ASAP7_75t_(R|L|SL)")
MACRO      = re.compile(rb"^MACRO[ \t]+(\S+)[ \t]*\r?$", re.M)
LEF_END    = re.compile(rb"^END[ \t]+LIBRARY\b", re.M)
LIB_CELL   = re.compile(rb'^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)[ \t]*\{', re.M)
LIB_TOKEN  = re.compile(rb'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
LAYER_RC   = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
WIRE_RC    = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
CAPACITY   = re.compile(r"(-capacitance\s+)(\S+)")


def fail(message):
    sys.exit(f"kit_update: {message}")


def number(value):
    return format(value.normalize(), "g")


# ============================================================================
# Flow settings and kit files
# ============================================================================
def flow_settings():
    script = (f"cd {{{ROOT}}}\nsource flow/settings.tcl\n"
              f"foreach name {{{' '.join(SETTINGS)}}} {{ foreach value [set $name] {{ puts \"$name $value\" }} }}\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot read flow/settings.tcl: {error}")
    if result.returncode:
        fail(f"flow/settings.tcl: {result.stderr.strip() or result.stdout.strip()}")
    values = {name: [] for name in SETTINGS}
    for line in result.stdout.splitlines():
        name, value = line.split(" ", 1)
        values[name].append(value)
    if not all(values.values()):
        fail(f"flow/settings.tcl leaves {', '.join(n for n, v in values.items() if not v)} empty")
    return values


def kit_files(settings):
    """The cell LEFs by Vt and the Liberty files by (Vt, corner), as the flow names them."""
    lef_forms = {LEF_NAME.fullmatch(Path(p).name) for p in settings["cell_lefs"] + settings["hold_eco_lef"]}
    if None in lef_forms or len({(m[1], m[3]) for m in lef_forms}) != 1:
        fail("the flow's cell LEFs do not follow one kit naming")
    lef_form = next(iter(lef_forms))
    lef_dir = Path(settings["cell_lefs"][0]).parent
    lefs = {vt: lef_dir / f"{lef_form[1]}{vt}{lef_form[3]}" for vt in VTS}

    # Every group the flow reads, at every Vt and corner
    groups = {}
    for path in settings["cell_libs"] + settings["driver_lib"] + settings["hold_eco_lib"]:
        found = LIB_NAME.fullmatch(Path(path).name)
        if not found:
            fail(f"{path} is not a slow-corner cell library of the kit")
        groups[found[2]] = (Path(path).parent, found[1], found[4])
    libs = {}
    for vt_name in VTS.values():
        for corner in CORNERS:
            libs[vt_name, corner] = [folder / f"{head}{vt_name}_{corner}{tail}"
                                     for folder, head, tail in groups.values()]

    for path in [*lefs.values(), *(p for paths in libs.values() for p in paths)]:
        if not path.is_file():
            fail(f"{path} is missing from the kit")
    return lefs, libs, sorted(groups)


def read_view(path):
    data = path.read_bytes()
    return gzip.decompress(data) if path.suffix == ".gz" else data


# ============================================================================
# Cell views
# ============================================================================
def lef_macros(data):
    """Each MACRO with its span, up to the next MACRO or END LIBRARY."""
    tail = LEF_END.search(data)
    if not tail:
        raise ValueError("no END LIBRARY")
    found = list(MACRO.finditer(data, 0, tail.start()))
    spans = {}
    for index, macro in enumerate(found):
        stop = found[index + 1].start() if index + 1 < len(found) else tail.start()
        name = macro[1].decode()
        closing = re.search(rb"^END[ \t]+" + re.escape(macro[1]) + rb"[ \t]*\r?$", data[macro.start():stop], re.M)
        if not closing or data[macro.start() + closing.end():stop].strip():
            raise ValueError(f"MACRO {name} does not end before the next one")
        spans[name] = (macro.start(), stop)
    return spans


def lib_cells(data):
    """Each cell group with its span, up to the next cell or the library's closing brace."""
    closing = data.rstrip().rfind(b"}")
    if closing < 0 or data[closing:].strip() != b"}":
        raise ValueError("the library group does not close at the end")
    tail = data.rfind(b"\n", 0, closing) + 1
    found = list(LIB_CELL.finditer(data, 0, tail))
    spans = {}
    for index, cell in enumerate(found):
        stop = found[index + 1].start() if index + 1 < len(found) else tail
        depth, end = 0, stop
        for token in LIB_TOKEN.finditer(data, cell.end() - 1, stop):
            depth += {b"{": 1, b"}": -1}.get(token[0], 0)
            if depth == 0:
                end = token.end()
                break
        name = cell[1].decode()
        if depth or data[end:stop].strip():
            raise ValueError(f"cell {name} does not close before the next one")
        spans[name] = (cell.start(), stop)
    return spans


def without(data, spans, names):
    kept, start = [], 0
    for begin, end in sorted(spans[name] for name in names):
        kept.append(data[start:begin])
        start = end
    kept.append(data[start:])
    return b"".join(kept)


def banned_in(names, vt):
    found = {name for name in names if BANNED.fullmatch(name)}
    strays = sorted(name for name in found if BANNED.fullmatch(name)[1] != vt)
    if strays:
        fail(f"{', '.join(strays)} in the {VTS[vt]} views")
    return found


# ============================================================================
# Extraction rules
# ============================================================================
# Each Metal N block of OpenRCX rules holds the capacitance per unit length
# of a wire on MN. In its OVER, UNDER, DIAGUNDER and OVER..UNDER tables a row
# is: spacing, coupling to the neighbours, fringe and ground to the planes
# above and below, resistance. The release raises the whole wire capacitance
# of M2 to M5, so the coupling and fringe columns of those blocks are scaled,
# and the spacing and resistance columns are kept. RESOVER tables hold only
# spacings and resistance and are copied. Another layer's block keeps its
# values even where M2 to M5 is its neighbour, because the release names
# capacitance by the wire's own layer.
def check_rule_layers(tech_lef):
    routing = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\b", tech_lef.read_text(), re.M)
    for layer in CAP_FACTORS:
        index = int(layer[1:])
        if index > len(routing) or routing[index - 1] != layer:
            fail(f"routing layer {index} of {tech_lef.name} is not {layer}")


def scale_rules(text):
    lines = text.splitlines(keepends=True)
    layer = kind = None
    in_table = False
    scaled = dict.fromkeys(CAP_FACTORS, 0)
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"]:
            layer, kind = f"M{words[1]}", words[2]
            if kind not in ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER"):
                fail(f"rules line {index + 1}: unknown table {kind}")
        elif words[:1] == ["DIST"]:
            in_table = True
        elif words == ["END", "DIST"]:
            in_table = False
        elif in_table and words and layer in CAP_FACTORS and kind != "RESOVER":
            if len(words) != 4:
                fail(f"rules line {index + 1}: {len(words)} columns in a capacitance table")
            parts = re.split(r"(\s+)", line)
            if parts[0] != words[0]:
                fail(f"rules line {index + 1}: indented row")
            for column in (2, 4):
                value = Decimal(parts[column])
                if value:
                    parts[column] = number(value * CAP_FACTORS[layer])
                    scaled[layer] += 1
            lines[index] = "".join(parts)
    missing = [layer for layer, count in scaled.items() if not count]
    if missing:
        fail(f"the rules hold no capacitance for {', '.join(missing)}")
    return "".join(lines), scaled


# ============================================================================
# Placement RC
# ============================================================================
# The signal and clock averages are a fit over the routing layers, not a
# layer of their own. They take the blend of the layer factors over the
# flow's signal layers, weighted by the kit's own layer capacitance and
# rounded to four places, so placement estimates see the release too.
def blend_factor(layers, signal_layers):
    old = sum(layers[name] for name in signal_layers)
    new = sum(layers[name] * CAP_FACTORS.get(name, 1) for name in signal_layers)
    return (new / old).quantize(Decimal("0.0001"))


def scale_placement_rc(text, load_text, settings):
    layers = {m[1]: Decimal(m[3]) for m in map(LAYER_RC.match, text.splitlines()) if m}
    low, high = (int(settings[key][0][1:]) for key in ("min_signal_layer", "max_signal_layer"))
    signal_layers = [f"M{index}" for index in range(low, high + 1)]
    if not set(CAP_FACTORS) <= set(layers) or not set(signal_layers) <= set(layers):
        fail("the kit's setRC.tcl lacks a layer of the release or of the flow's signal range")
    blend = blend_factor(layers, signal_layers)

    lines, wires = [], 0
    for line in text.splitlines():
        layer, wire = LAYER_RC.match(line), WIRE_RC.match(line)
        if layer and layer[1] in CAP_FACTORS:
            line = CAPACITY.sub(lambda m: m[1] + number(Decimal(m[2]) * CAP_FACTORS[layer[1]]), line)
        elif wire:
            line = CAPACITY.sub(lambda m: m[1] + number(Decimal(m[2]) * blend), line)
            wires += 1
        lines.append(line)
    if wires != 2:
        fail(f"the kit's setRC.tcl has {wires} set_wire_rc averages, not 2")

    # M8 and M9 as the flow sets them
    upper = [line.strip() for line in load_text.splitlines()
             if re.match(r"\s*set_layer_rc\s+-layer\s+M[89]\b", line)]
    if len(upper) != 2:
        fail("flow/load.tcl does not set M8 and M9")

    factors = ", ".join(f"{name} x{factor}" for name, factor in CAP_FACTORS.items())
    banner = ["# " + "-" * 76,
              "# setRC.tcl    Placement RC under the late design-rule release",
              "# " + "-" * 76,
              "# Generated by scripts/kit_update.py from the kit's setRC.tcl and flow/load.tcl.",
              f"# Capacitance {factors}; signal and clock averages x{blend},",
              f"# the blend over {signal_layers[0]} to {signal_layers[-1]}. Resistance as the kit's.",
              ""]
    return "\n".join(banner + lines + ["", "# M8 and M9, from flow/load.tcl", *upper, ""]), blend


# ============================================================================
# Output
# ============================================================================
def write(path, data, sources, manifest):
    path.parent.mkdir(parents=True, exist_ok=True)
    scratch = path.with_name(path.name + ".part")
    scratch.write_bytes(data if isinstance(data, bytes) else data.encode())
    os.replace(scratch, path)
    manifest.append((path, hashlib.sha256(path.read_bytes()).hexdigest(), sources))


def inputs(settings, lefs, libs):
    platform = Path(settings["platform_dir"][0])
    return [ROOT / "flow/settings.tcl", ROOT / "flow/load.tcl", Path(settings["tech_lef"][0]),
            *lefs.values(), *(p for paths in libs.values() for p in paths),
            platform / "setRC.tcl", platform / "rcx_patterns.rules"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build/kit")
    parser.add_argument("--inputs", action="store_true", help="list the files read, and stop")
    args = parser.parse_args()

    settings = flow_settings()
    platform = Path(settings["platform_dir"][0])
    lefs, libs, groups = kit_files(settings)
    if args.inputs:
        print("\n".join(str(path) for path in inputs(settings, lefs, libs)))
        return

    out = args.out.resolve()
    (out / "manifest.txt").unlink(missing_ok=True)
    manifest = []

    # Banned cells, by the cell LEFs
    lef_data, lef_spans, banned = {}, {}, {}
    for vt, path in lefs.items():
        lef_data[vt] = path.read_bytes()
        try:
            lef_spans[vt] = lef_macros(lef_data[vt])
        except ValueError as error:
            fail(f"{path.name}: {error}")
        banned[vt] = banned_in(lef_spans[vt], vt)
        if not banned[vt]:
            fail(f"{path.name} holds no {BANNED_DRIVE} cell")

    # Liberty, filtered, and the banned cells it names
    for (vt_name, corner), paths in libs.items():
        vt = next(key for key, value in VTS.items() if value == vt_name)
        named = set()
        for path in paths:
            data = read_view(path)
            try:
                spans = lib_cells(data)
            except ValueError as error:
                fail(f"{path.name}: {error}")
            found = banned_in(spans, vt)
            named |= found
            write(out / "lib" / path.name.removesuffix(".gz"), without(data, spans, found), [path], manifest)
        if named != banned[vt]:
            only_lef, only_lib = sorted(banned[vt] - named), sorted(named - banned[vt])
            fail(f"{vt_name} {corner}: LEF and Liberty disagree (LEF only: {only_lef}, Liberty only: {only_lib})")

    for vt, path in lefs.items():
        write(out / "lef" / path.name, without(lef_data[vt], lef_spans[vt], banned[vt]), [path], manifest)
    names = sorted(name for vt in VTS for name in banned[vt])
    write(out / "banned.txt", "".join(f"{name}\n" for name in names),
          [*lefs.values(), *(p for paths in libs.values() for p in paths)], manifest)

    # Wire capacitance
    tech_lef = Path(settings["tech_lef"][0])
    check_rule_layers(tech_lef)
    rules, scaled = scale_rules((platform / "rcx_patterns.rules").read_text())
    write(out / "rcx_patterns.rules", rules, [platform / "rcx_patterns.rules", tech_lef], manifest)
    placement, blend = scale_placement_rc((platform / "setRC.tcl").read_text(),
                                          (ROOT / "flow/load.tcl").read_text(), settings)
    write(out / "setRC.tcl", placement, [platform / "setRC.tcl", ROOT / "flow/load.tcl"], manifest)

    # Stale views of an earlier run
    made = {path for path, _, _ in manifest}
    for folder in ("lef", "lib"):
        for path in (out / folder).iterdir():
            if path not in made:
                path.unlink()

    lines = ["# generated file    sha256    source files (scripts/kit_update.py)"]
    lines += [f"{path.relative_to(out)}  {digest}  {','.join(str(p) for p in sources)}"
              for path, digest, sources in manifest]
    scratch = out / "manifest.txt.part"
    scratch.write_text("\n".join(lines) + "\n")
    os.replace(scratch, out / "manifest.txt")

    for vt, vt_name in VTS.items():
        print(f"banned {vt_name:<5} {len(banned[vt])}")
    print(f"banned total {len(names)}")
    print(f"liberty      {sum(len(p) for p in libs.values())} files, groups {' '.join(groups)}")
    print(f"rules        {' '.join(f'{layer} {count}' for layer, count in scaled.items())} values scaled")
    print(f"setRC        averages x{blend}")
    print(f"wrote        {len(manifest) + 1} files under {out}")


if __name__ == "__main__":
    main()
