#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_picture.py    Global route usage per gcell, one map a layer
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db
import numpy

# Keep the helper's bytecode out of the source tree
sys.dont_write_bytecode = True
from picture_view import INK, PAPER, Picture

# Upper bounds of usage over capacity, with their colours
BINS = [
    (0.5,  0xEEF3F8, "below 50%"),
    (0.7,  0xBCD4E6, "50 to 70%"),
    (0.8,  0xFDE68A, "70 to 80%"),
    (0.9,  0xFDAE61, "80 to 90%"),
    (1.0,  0xF46D43, "90 to 100%"),
    (1.0,  0xA50026, "full"),
    (None, 0xFF00FF, "over capacity"),
]
NO_CAPACITY = 0x808080
COLUMNS = 3
GAP = 16.0


def read_grid(path):
    if not os.path.isfile(path):
        sys.exit(f"missing input {path}")
    grid = {"macros": [], "layers": []}
    layer = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            kind, _, rest = line.rstrip("\n").partition(" ")
            if kind == "database":
                grid["database"] = rest
            elif kind == "die":
                grid["die"] = db.DBox(*map(float, rest.split()))
            elif kind in ("edges_x", "edges_y"):
                grid[kind] = numpy.array(rest.split(), float)
            elif kind == "macro":
                name, *box = rest.split()
                grid["macros"].append((name, db.DBox(*map(float, box))))
            elif kind == "layer":
                name, direction = rest.split()
                layer = {"name": name, "direction": direction, "usage": [], "capacity": []}
                grid["layers"].append(layer)
            elif kind in ("usage", "capacity") and layer is not None:
                layer[kind].append([int(value) for value in rest.split()])
            else:
                sys.exit(f"{path}:{number}: unknown line")
    for key in ("database", "die", "edges_x", "edges_y"):
        if key not in grid:
            sys.exit(f"{path}: no {key} line")
    if not grid["layers"]:
        sys.exit(f"{path}: no layers")
    shape = (len(grid["edges_y"]) - 1, len(grid["edges_x"]) - 1)
    for layer in grid["layers"]:
        for kind in ("usage", "capacity"):
            layer[kind] = numpy.array(layer[kind], float)
            if layer[kind].shape != shape:
                sys.exit(f"{path}: {layer['name']} {kind} is {layer[kind].shape}, not {shape}")
    return grid


def classes(usage, capacity):
    """Colour index of every gcell, -1 where the layer has no capacity"""
    ratio = numpy.divide(usage, capacity, out=numpy.zeros_like(usage), where=capacity > 0)
    index = numpy.full(usage.shape, len(BINS) - 1)
    index[usage == capacity] = 5
    for position in range(4, -1, -1):
        index[(ratio < BINS[position][0]) & (usage < capacity)] = position
    index[capacity == 0] = -1
    return index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid", help="output of congestion_map.py")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    grid = read_grid(args.grid)
    die = grid["die"]
    edges_x, edges_y = grid["edges_x"], grid["edges_y"]
    picture = Picture()
    bin_layers = [picture.layer(colour, colour) for bound, colour, label in BINS]
    empty_layer = picture.layer(NO_CAPACITY, NO_CAPACITY)
    outline_layer = picture.layer(PAPER, INK, 1, 1)

    free = numpy.ones((len(edges_y) - 1, len(edges_x) - 1), bool)
    centre_x = (edges_x[:-1] + edges_x[1:]) / 2
    centre_y = (edges_y[:-1] + edges_y[1:]) / 2
    for name, box in grid["macros"]:
        free &= ~numpy.outer((centre_y >= box.bottom) & (centre_y <= box.top),
                             (centre_x >= box.left) & (centre_x <= box.right))

    # One map a layer
    palette = numpy.array([colour for bound, colour, label in BINS])
    rows = (len(grid["layers"]) + COLUMNS - 1) // COLUMNS
    for number, layer in enumerate(grid["layers"]):
        offset_x = (number % COLUMNS) * (die.width() + GAP)
        offset_y = -(number // COLUMNS) * (die.height() + GAP)
        index = classes(layer["usage"], layer["capacity"])
        colours = numpy.where(index < 0, NO_CAPACITY, palette[index])
        picture.raster(db.DVector(offset_x, offset_y), edges_x, edges_y, colours)
        picture.box(outline_layer, die.moved(offset_x, offset_y))
        for name, box in grid["macros"]:
            picture.box(outline_layer, box.moved(offset_x, offset_y))
        usage = layer["usage"][free].sum()
        capacity = layer["capacity"][free].sum()
        picture.text(f"{layer['name']} {layer['direction']}, {100 * usage / capacity:.1f}% used outside the macros",
                     offset_x, offset_y + die.top + 2.0)

    # Legend
    y = -(rows - 1) * (die.height() + GAP) - 12.0
    x = 0.0
    for layer_id, (bound, colour, label) in zip(bin_layers, BINS):
        picture.box(layer_id, db.DBox(x, y, x + 8.0, y + 5.0))
        picture.box(outline_layer, db.DBox(x, y, x + 8.0, y + 5.0))
        picture.text(label, x + 10.0, y)
        x += 24.0 + 5.0 * len(label)
    picture.box(empty_layer, db.DBox(x, y, x + 8.0, y + 5.0))
    picture.box(outline_layer, db.DBox(x, y, x + 8.0, y + 5.0))
    picture.text("no tracks", x + 10.0, y)

    # Caption
    caption = [
        "dedup_engine global route, usage over capacity per gcell as the router stores it. Usage counts the tracks "
        "taken by wires and those lost",
        "to blockages, so the SRAM macros (outlined) read as full on the layers they block, and the power straps "
        "show as lines of raised usage.",
        f"Drawn by scripts/congestion_picture.py from the output of scripts/congestion_map.py on {grid['database']}.",
    ]
    y -= 12.0
    for line in caption:
        picture.text(line, 0.0, y)
        y -= 9.0

    frame = db.DBox(-4.0, y + 4.0, COLUMNS * die.width() + (COLUMNS - 1) * GAP + 4.0, die.top + 12.0)
    height = picture.save(args.png, frame, args.width)
    print(f"wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
