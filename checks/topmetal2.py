#!/usr/bin/env python3
# TopMetal2 check of a GDS, with TM2.bR measured on any TopMetal2 that is found

import argparse
import json
import os
import sys

import klayout.db as kdb


def kit_dir():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("topmetal2: PDK_ROOT is not set")
    return os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech")


# TopMetal2 layer number and drawing datatype, from the kit's layer map
def topmetal2_layer():
    path = os.path.join(kit_dir(), "sg13g2.map")
    numbers = set()
    drawing = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#"):
                continue
            if fields[0] == "TopMetal2" or fields[1].startswith("TopMetal2/"):
                numbers.add(int(fields[2]))
                if fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                    drawing = int(fields[3])
    if len(numbers) != 1 or drawing is None:
        sys.exit(f"topmetal2: no single TopMetal2 layer in {path}")
    return numbers.pop(), drawing


# TM2.bR space, width and parallel run in um, from the kit's rule values
def tm2_br_rule():
    path = os.path.join(kit_dir(), "drc", "rule_decks", "sg13g2_tech_default.json")
    with open(path) as handle:
        rules = json.load(handle)["drc_rules"]
    return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])


def check(gds):
    if not os.path.isfile(gds):
        print(f"topmetal2: missing input {gds}")
        print("CHECK topmetal2 FAIL missing input")
        return 1
    number, drawing = topmetal2_layer()
    space, width, run = tm2_br_rule()

    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if not tops:
        print(f"topmetal2: {gds} has no top cell")
        print("CHECK topmetal2 FAIL empty layout")
        return 1
    dbu = layout.dbu

    # Shapes on every TopMetal2 datatype, through the hierarchy
    total = 0
    drawn = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        for top in tops:
            shapes = 0
            texts = 0
            found = top.begin_shapes_rec(index)
            while not found.at_end():
                if found.shape().is_text():
                    texts += 1
                else:
                    shapes += 1
                found.next()
            if shapes or texts:
                print(f"topmetal2: {top.name} {number}/{info.datatype}: {shapes} shapes, {texts} texts")
            total += shapes + texts
            if info.datatype == drawing:
                drawn.insert(kdb.Region(top.begin_shapes_rec(index)))
    print(f"topmetal2: {total} TopMetal2 shapes and texts in {', '.join(top.name for top in tops)}")

    # TM2.bR
    # Lines wider than the rule width are found by shrinking and growing by half of it. The
    # parallel run must exceed the rule length, so the projection limit is one grid step over it.
    drawn.merge()
    half = int(round(width / 2 / dbu))
    wide = drawn.sized(-half).sized(half)
    pairs = drawn.separation_check(
        wide, int(round(space / dbu)), min_projection=int(round(run / dbu)) + 1)
    closest = min((pair.distance() * dbu for pair in pairs.each()), default=None)
    figure = f"closest {closest:.3f} um" if closest is not None else "none closer"
    print(f"topmetal2: TM2.bR: {pairs.count()} pairs under {space:g} um beside lines wider than "
          f"{width:g} um over more than {run:g} um, {figure}")
    for pair in list(pairs.each())[:10]:
        print(f"topmetal2: TM2.bR at {pair.bbox().to_dtype(dbu)}")

    if total or pairs.count():
        print(f"CHECK topmetal2 FAIL {total} TopMetal2 shapes, {pairs.count()} TM2.bR violations")
        return 1
    print("CHECK topmetal2 PASS no TopMetal2")
    return 0


# A copy with three TopMetal2 lines at the centre of the die: a line wider than the rule width,
# a narrow line beside it that is too close, and one on the other side that is far enough away.
def plant(gds, out):
    number, drawing = topmetal2_layer()
    space, width, run = tm2_br_rule()
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    layer = layout.layer(number, drawing)
    centre = top.dbbox().center()
    length = run + 10
    narrow = 2.0
    lines = [
        kdb.DBox(0, 0, width + 1, length),
        kdb.DBox(width + 1 + space - 1, 0, width + 1 + space - 1 + narrow, length),
        kdb.DBox(-space - 1 - narrow, 0, -space - 1, length),
    ]
    for line in lines:
        top.shapes(layer).insert(line.moved(centre.x, centre.y))
    layout.write(out)
    print(f"topmetal2: wrote {out} with {len(lines)} TopMetal2 lines at {centre}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check_command = commands.add_parser("check")
    check_command.add_argument("gds")
    plant_command = commands.add_parser("plant")
    plant_command.add_argument("gds")
    plant_command.add_argument("out")
    arguments = parser.parse_args()
    if arguments.command == "check":
        return check(arguments.gds)
    return plant(arguments.gds, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
