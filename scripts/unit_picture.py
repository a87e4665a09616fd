#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_picture.py    Placement picture coloured by top-level unit
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import textwrap

import klayout.db as db

# Keep the helper's bytecode out of the source tree
sys.dont_write_bytecode = True
from picture_view import INK, PAPER, Picture

# Kelly's colours of maximum contrast, without white, black and grey
PALETTE = [
    0xF3C300, 0x875692, 0xF38400, 0xA1CAF1, 0xBE0032, 0xC2B280, 0x008856, 0xE68FAC,
    0x0067A5, 0xF99379, 0x604E97, 0xF6A600, 0xB3446C, 0xDCD300, 0x882D17, 0x8DB600,
    0x654522, 0xE25822, 0x2B3D26,
]
UNREACHED_COLOUR = 0x202020
PHYSICAL_COLOUR  = 0xD8D8D8


def read_cells(path):
    if not os.path.isfile(path):
        sys.exit(f"missing input {path}")
    header = {"units": [], "macros": [], "method": {}, "members": {}}
    cells = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "cell":
                cells.append((int(fields[1]), *map(float, fields[2:6])))
            elif kind == "unit":
                header["units"].append((int(fields[1]), int(fields[2]), " ".join(fields[3:])))
            elif kind == "members":
                header["members"][int(fields[1])] = fields[2:]
            elif kind == "macro":
                header["macros"].append((fields[1], *map(float, fields[2:6])))
            elif kind in ("die", "core"):
                header[kind] = db.DBox(*map(float, fields[1:5]))
            elif kind == "method":
                header["method"][fields[1]] = int(fields[2])
            elif kind in ("database", "fanout_limit"):
                header[kind] = fields[1]
            else:
                sys.exit(f"{path}:{number}: unknown line {line.strip()}")
    for key in ("die", "core", "database", "fanout_limit"):
        if key not in header:
            sys.exit(f"{path}: no {key} line")
    for key in ("by_name", "by_driven_net", "by_connectivity", "not_reached"):
        if key not in header["method"]:
            sys.exit(f"{path}: no method {key} line")
    if not cells or not header["macros"]:
        sys.exit(f"{path}: no cells or no macros")
    return header, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="output of unit_cells.py")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    header, cells = read_cells(args.cells)
    die = header["die"]
    units = header["units"]
    if len(units) - 2 > len(PALETTE):
        sys.exit(f"{len(units) - 2} units but only {len(PALETTE)} colours")

    picture = Picture()

    # Cells
    colours = {}
    for index, count, name in units:
        if name == "not reached":
            colours[index] = UNREACHED_COLOUR
        elif name == "taps and end caps":
            colours[index] = PHYSICAL_COLOUR
        else:
            colours[index] = PALETTE[index]
    unit_layers = {index: picture.layer(colours[index], colours[index]) for index, count, name in units}
    for index, x0, y0, x1, y1 in cells:
        picture.box(unit_layers[index], db.DBox(x0, y0, x1, y1))

    # Outlines and macros
    core_layer = picture.layer(PAPER, 0x909090, 1, 1)
    outline_layer = picture.layer(PAPER, INK, 1, 1)
    macro_layer = picture.layer(PAPER, INK, 0, 2)
    picture.box(core_layer, header["core"])
    picture.box(outline_layer, die)
    for name, x0, y0, x1, y1 in header["macros"]:
        box = db.DBox(x0, y0, x1, y1)
        picture.box(macro_layer, box)
        picture.vertical_label(name, box.center().x, box.center().y)

    # Legend
    legend_x = die.right + 8.0
    row = 5.6
    y = die.top - 4.0
    picture.text(f"{'Top-level unit':22s} {'cells':>6s}", legend_x + 9.0, y)
    y -= row * 1.5
    for index, count, name in units:
        picture.box(unit_layers[index], db.DBox(legend_x, y, legend_x + 6.0, y + 3.2))
        picture.text(f"{name:22s} {count:6d}", legend_x + 9.0, y)
        y -= row
    y -= row * 0.5
    picture.box(macro_layer, db.DBox(legend_x, y, legend_x + 6.0, y + 3.2))
    picture.text("SRAM macro", legend_x + 9.0, y)
    y -= row * 0.5
    for index, count, name in units:
        if index in header["members"]:
            y -= row
            note = f"{name}: {', '.join(header['members'][index])}"
            for line in textwrap.wrap(note, 44, subsequent_indent="  "):
                picture.text(line, legend_x, y)
                y -= row * 0.8

    # Caption
    method = header["method"]
    caption = [
        f"dedup_engine placement, {len(cells)} cells, die {die.width():.1f} x {die.height():.1f} um",
        f"{method['by_name']} cells are put in a unit by their instance name and "
        f"{method['by_driven_net']} registers by the top-level net they drive. "
        f"The other {method['by_connectivity']} cells take the unit of the nearest",
        f"assigned cells, breadth first through signal nets of up to {header['fanout_limit']} pins, "
        f"with the majority winning among equally near neighbours. "
        f"{method['not_reached']} cells reach no assigned cell.",
        f"Drawn by scripts/unit_picture.py from the output of scripts/unit_cells.py on {header['database']}.",
    ]
    y = die.bottom - 7.0
    for line in caption:
        picture.text(line, die.left, y)
        y -= 5.0

    frame = db.DBox(die.left - 3.0, y + 1.0, legend_x + 100.0, die.top + 3.0)
    height = picture.save(args.png, frame, args.width)
    print(f"wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
