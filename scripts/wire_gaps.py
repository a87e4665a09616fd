# ----------------------------------------------------------------------------
# wire_gaps.py    Wire widths and the gaps at wire ends, over the whole die
# ----------------------------------------------------------------------------
# The sign-off's design-rule run reads a sample of 10 um windows of a die
# this large (a fifth of them), and its deck drops every spacing marker that
# touches an edge longer than 36 nm on M1 to M3 (rules S.2 to S.5) and
# longer than 80 nm on M8 and M9 (S.2): a gap at a wire's end, whose
# neighbour is the side of a wire, is never reported there. This script
# measures, on every shape of the routing layers of the final GDS:
#
#   width   M4 to M7 across their routing direction: at most the maximum,
#           never an even multiple of the minimum width (W.2, W.3); and
#           every wire's width is one of the kit's width table.
#   ends    the gap at each edge, by the lengths of the two facing edges:
#           M2, M3 (as M1): S.1 18 nm for two sides (> 36 nm), S.2 25 nm
#           for an end (<= 36 nm) facing a side, S.3 27 nm for two ends of
#           24 to 36 nm, S.4 and S.5 31 nm where an end is under 24 nm.
#           M4 to M7: S.1 across the routing direction (24 nm on M4, M5;
#           32 nm on M6, M7), S.2 40 nm along it whatever the lengths.
#           M8, M9: S.1 40 nm for two edges of 80 nm or more, S.2 43 nm for
#           an edge under 80 nm facing a longer one, S.3 46 nm for two
#           edges under 80 nm.
#   tracks  M4 to M7, S.3: two wire ends on adjacent tracks that share no
#           run stand at least 40 nm apart along the routing direction.
#
# Rules and values are those of the kit's design rule manual (sections on
# M1-M3, M4-M5, M6-M7 and M8-M9). Gaps are measured between facing edges
# that overlap in projection, inside a shape (a notch) and between shapes.
# The 'tracks' rule is reported apart: the router's technology file does
# not give it, and stock layouts of the kit break it.
#
# Exit status: 0 when the 'width' and 'ends' rules find nothing, 1 when
# they find a violation, 2 when the input cannot be read. A layer without
# shapes is an error, not a pass.

import argparse
import collections
import sys

import klayout.db as db

NM = 1e-3  # um

# name: (GDS layer, routing direction, minimum width nm, kit width table nm)
LAYERS = {
    "M2": ((20, 0), "H", 18, None),
    "M3": ((30, 0), "V", 18, None),
    "M4": ((40, 0), "H", 24, None),
    "M5": ((50, 0), "V", 24, None),
    "M6": ((60, 0), "H", 32, (32, 160, 288, 416, 544)),
    "M7": ((70, 0), "V", 32, (32, 160, 288, 416, 544)),
    "M8": ((80, 0), "H", 40, None),
    "M9": ((90, 0), "V", 40, None),
}
MAX_WIDTH = {"M4": 480, "M5": 480, "M6": 640, "M7": 640}
PITCH = {"M4": 48, "M5": 48, "M6": 64, "M7": 64}


def fine_rule(l1, l2):
    """M1 to M3, S.1 to S.5: (rule, nm) for two facing edges of l1, l2 nm."""
    short = [length <= 36 for length in (l1, l2)]
    if not any(short):
        return "S.1", 18
    if not all(short):
        return "S.2", 25
    small = [length < 24 for length in (l1, l2)]
    if not any(small):
        return "S.3", 27
    if all(small):
        return "S.4", 31
    return "S.5", 31


def coarse_rule(l1, l2):
    """M8, M9, S.1 to S.3."""
    short = [length < 80 for length in (l1, l2)]
    if not any(short):
        return "S.1", 40
    if not all(short):
        return "S.2", 43
    return "S.3", 46


def medium_rule(layer, horizontal_edges):
    """M4 to M7: S.1 across the routing direction, S.2 along it."""
    direction = LAYERS[layer][1]
    across = horizontal_edges == (direction == "H")
    if across:
        return "S.1", LAYERS[layer][2]
    return "S.2", 40


def read_layer(layout, top, layer):
    gds = LAYERS[layer][0]
    index = layout.find_layer(gds[0], gds[1])
    if index is None:
        return None
    region = db.Region(top.begin_shapes_rec(index))
    region.merged_semantics = True
    return region.merged()


def check_ends(layer, region, dbu, found):
    reach = {"M2": 31, "M3": 31, "M8": 60, "M9": 60}.get(layer, 40)
    pairs = region.space_check(int(round(reach * NM / dbu)), True, db.Region.Projection)
    for pair in pairs.each():
        first, second = pair.first, pair.second
        l1, l2 = first.length() * dbu / NM, second.length() * dbu / NM
        gap = pair.distance() * dbu / NM
        if layer in ("M2", "M3"):
            rule, need = fine_rule(l1, l2)
        elif layer in ("M8", "M9"):
            rule, need = coarse_rule(l1, l2)
        else:
            rule, need = medium_rule(layer, first.dy() == 0)
        if gap < need - 1e-6:
            box = pair.bbox()
            found[f"{layer}.{rule}"].append((gap, need, l1, l2, box.left * dbu, box.bottom * dbu,
                                             box.right * dbu, box.top * dbu))


def check_widths(layer, region, dbu, found):
    """W.2, W.3 and the width table, across the routing direction."""
    direction, minimum, table = LAYERS[layer][1], LAYERS[layer][2], LAYERS[layer][3]
    reach = int(round((MAX_WIDTH[layer] + 1) * NM / dbu))
    # Opposite edges along the routing direction, facing across it, give
    # the shape's width there; the width check of the whole edges pairs
    # each wire's two sides, a jog's two ends and a pad's two edges.
    for pair in region.width_check(reach, True, db.Region.Projection).each():
        horizontal = pair.first.dy() == 0 and pair.second.dy() == 0
        vertical = pair.first.dx() == 0 and pair.second.dx() == 0
        if not ((direction == "H" and horizontal) or (direction == "V" and vertical)):
            continue
        width = round(pair.distance() * dbu / NM, 3)
        box = pair.bbox()
        place = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
        multiple = width / minimum
        if abs(multiple - round(multiple)) < 1e-6 and round(multiple) % 2 == 0:
            found[f"{layer}.W.3"].append((width, minimum, width, 0.0) + place)
        elif table and not any(abs(width - entry) < 1e-6 for entry in table):
            found[f"{layer}.width_table"].append((width, minimum, width, 0.0) + place)
    wide = region.sized(0, -(reach // 2), 2) if direction == "H" else region.sized(-(reach // 2), 0, 2)
    for polygon in wide.each():
        box = polygon.bbox()
        found[f"{layer}.W.2"].append((0.0, MAX_WIDTH[layer], 0.0, 0.0, box.left * dbu, box.bottom * dbu,
                                      box.right * dbu, box.top * dbu))


def check_tracks(layer, region, dbu, found):
    """S.3: ends of wires on adjacent tracks that share no run, 40 nm."""
    direction, width = LAYERS[layer][1], LAYERS[layer][2]
    grow = int(round((PITCH[layer] - width) * NM / dbu / 2)) + 1
    grown = region.sized(0, grow, 2) if direction == "H" else region.sized(grow, 0, 2)
    along = int(round(40 * NM / dbu))
    same = region.space_check(along, False, db.Region.Projection)
    same_boxes = db.Region([pair.bbox() for pair in same.each()])
    pairs = grown.space_check(along, False, db.Region.Projection)
    for pair in pairs.each():
        vertical = pair.first.dx() == 0
        if vertical != (direction == "H"):
            continue
        box = pair.bbox()
        if not same_boxes.interacting(db.Region(box.enlarged(1, 1))).is_empty():
            continue
        found[f"{layer}.S.3"].append((pair.distance() * dbu / NM, 40, 0.0, 0.0, box.left * dbu,
                                      box.bottom * dbu, box.right * dbu, box.top * dbu))


def main():
    parser = argparse.ArgumentParser(description="Wire widths and the gaps at wire ends, over the whole die")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", nargs="+", default=list(LAYERS))
    parser.add_argument("--tracks", action="store_true", help="also measure S.3 of M4 to M7 (reported apart)")
    parser.add_argument("--report", help="write every marker to this file")
    parser.add_argument("--show", type=int, default=5, help="markers printed for each rule")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"wire_gaps: cannot read {args.gds}: {error}")
        return 2
    top = layout.cell(args.top)
    if top is None:
        print(f"wire_gaps: {args.gds} has no cell {args.top}")
        return 2
    dbu = layout.dbu

    found = collections.defaultdict(list)
    tracks = collections.defaultdict(list)
    for layer in args.layers:
        if layer not in LAYERS:
            print(f"wire_gaps: unknown layer {layer}")
            return 2
        region = read_layer(layout, top, layer)
        if region is None or region.is_empty():
            print(f"wire_gaps: {layer} has no shapes in {args.gds}")
            return 2
        check_ends(layer, region, dbu, found)
        if layer in MAX_WIDTH:
            check_widths(layer, region, dbu, found)
            if args.tracks:
                check_tracks(layer, region, dbu, tracks)
        print(f"wire_gaps: {layer} {region.count()} shapes measured")

    lines = []
    for title, table in (("rule", found), ("tracks", tracks)):
        for rule in sorted(table):
            for gap, need, l1, l2, x0, y0, x1, y1 in sorted(table[rule], key=lambda item: item[4:]):
                lines.append(f"{title} {rule} {gap:.1f} {need} {l1:.1f} {l2:.1f} "
                             f"{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")
    if args.report:
        with open(args.report, "w") as report:
            report.write("# kind rule measured_nm required_nm edge1_nm edge2_nm x0 y0 x1 y1 (um)\n")
            report.writelines(lines)

    for title, table in (("violation", found), ("tracks (reported apart)", tracks)):
        for rule in sorted(table):
            items = table[rule]
            print(f"wire_gaps: {title} {rule}: {len(items)}")
            for gap, need, l1, l2, x0, y0, x1, y1 in sorted(items, key=lambda item: item[4:])[:args.show]:
                print(f"  {gap:.1f} nm against {need} nm (edges {l1:.0f} and {l2:.0f} nm) "
                      f"at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")
    total = sum(len(items) for items in found.values())
    print(f"wire_gaps: {total} violations in {len(found)} rules on {' '.join(args.layers)}")
    return 1 if total else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a crash is no pass and no violation count
        print(f"wire_gaps: cannot run: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
