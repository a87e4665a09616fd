# ----------------------------------------------------------------------------
# stream_gds.py    Stream the final DEF to GDS with kit cells
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


# ============================================================================
# Short wire ends
# ============================================================================
# The router ends some wires with a collinear stub of a few nanometres that
# has no extension, such as "( 122550 * ) ( 122553 * 0 )". The stub lies
# inside the half-width extension of the wire before it. KLayout's DEF reader
# joins such a path and then ends it at the stub, which loses the rest of
# that extension from the GDS. The stub's extension is set to cover it.
def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths and len(words) > 1:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def fix_stubs(statement, half_widths):
    tokens = statement.split()
    if "NONDEFAULTRULE" in tokens:
        return statement, 0
    fixes = 0
    layer = None
    points = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(tokens):
            layer = tokens[index + 1]
            points = []
            index += 2
            continue
        if token == "(" and layer is not None:
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) in (2, 3):
                last = points[-1][:2] if points else (None, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                if (extension == 0 and len(points) >= 2 and points[-1][2] is None
                        and not points[-1][3] and layer in half_widths):
                    (x0, y0, _, _), (x1, y1, _, _) = points[-2], points[-1]
                    half = half_widths[layer]
                    if y0 == y1 == y and (x1 - x0) * (x - x1) > 0:
                        stub = abs(x - x1)
                    elif x0 == x1 == x and (y1 - y0) * (y - y1) > 0:
                        stub = abs(y - y1)
                    else:
                        stub = None
                    if stub is not None and stub < half:
                        tokens[index + 3] = str(half - stub)
                        fixes += 1
                points.append([x, y, extension, False])
            index = end + 1
            continue
        via = re.fullmatch(r"VIA(\d)(\d)", token)
        if via and layer is not None:
            # A via joins two layers and starts a new path on the other one
            lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
            if layer not in (lower, upper):
                sys.exit(f"stream: via {token} on layer {layer}")
            layer = upper if layer == lower else lower
            if points:
                points[-1][3] = True
            points = points[-1:]
            index += 1
            continue
        if token == "VIRTUAL":
            # A virtual point jumps without a wire
            points = []
        elif token == "+":
            layer = None
        elif token not in ("RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", ";") \
                and layer is not None and not re.fullmatch(r"-?\d+", token):
            sys.exit(f"stream: cannot read routing token {token}")
        index += 1
    if not fixes:
        return statement, 0
    return " ".join(tokens) + "\n", fixes


def patch_def(def_file, tech_lef, out_file):
    units = 1000
    half_widths = {}
    fixes = 0
    with open(def_file) as source, open(out_file, "w") as target:
        in_nets = False
        statement = []
        for line in source:
            words = line.split()
            if not in_nets:
                if words[:2] == ["UNITS", "DISTANCE"]:
                    units = int(words[3])
                    half_widths = {layer: round(width * units / 2)
                                   for layer, width in layer_widths(tech_lef).items()}
                if words[:1] == ["NETS"]:
                    in_nets = True
                target.write(line)
                continue
            if words[:2] == ["END", "NETS"]:
                in_nets = False
                target.write(line)
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                statement = []
                if "ROUTED" in text:
                    text, count = fix_stubs(text, half_widths)
                    fixes += count
                target.write(text)
        if statement:
            sys.exit("stream: the DEF ends inside a net statement")
    return fixes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"stream: missing {path}")

    # LEF paths are given in full, since the technology file counts them
    # from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    work = tempfile.mkdtemp(prefix="stream_")
    patched = os.path.join(work, os.path.basename(args.def_file))
    fixes = patch_def(args.def_file, args.lef[0], patched)
    print(f"stream: {fixes} wire ends without extension given the width of the wire before them")

    layout = db.Layout()
    layout.read(patched, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # The DEF reader fills each master with its LEF abstract. Those are
    # emptied and the kit's layouts read over them, vias kept.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
    for path in args.gds:
        layout.read(path)

    # Only the design's tree goes out
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty() and not cell.name.startswith("VIA_"):
            if cell.name in args.black_box:
                print(f"stream: {cell.name} has no layout and stays a black box")
            else:
                print(f"stream: error: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"stream: error: {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors, no GDS written")

    result.write(args.out)
    os.remove(patched)
    os.rmdir(work)
    print(f"stream: {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
