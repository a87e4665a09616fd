#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_image.py    PNG picture of a placed or routed DEF
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"missing input {path}")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_special_routing = False
    config.produce_pins = False
    config.produce_labels = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    options.lefdef_config = config

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(os.path.abspath(args.def_file), options, True)
    view.max_hier()
    view.zoom_fit()

    height = int(args.width * 2 / 3)
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png}")


if __name__ == "__main__":
    main()
