#!/usr/bin/env python3
# Read-back of a hand-off GDS: top cell, merged macros, TopMetal2 and extent

import argparse
import os
import sys

import klayout.db as kdb


def finish(name, verdict, reason=""):
    print(f"CHECK handoff-{name} {verdict}{' ' + reason if reason else ''}")
    return 0 if verdict == "PASS" else 1


def kit_root():
    return os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")


# TopMetal2 layer number, from the kit's layer map
def topmetal2_number():
    path = os.path.join(kit_root(), "libs.tech", "klayout", "tech", "sg13g2.map")
    numbers = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "TopMetal2":
                numbers.add(int(fields[2]))
    if len(numbers) != 1:
        raise RuntimeError(f"no single TopMetal2 layer number in {path}: {sorted(numbers)}")
    return numbers.pop()


def own_shapes(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def all_shapes(layout, cell):
    total = 0
    for index in layout.layer_indexes():
        found = cell.begin_shapes_rec(index)
        while not found.at_end():
            total += 1
            found.next()
    return total


# Placements of every cell below the top, through the hierarchy
def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    counts.pop(top.cell_index())
    return {layout.cell(index).name: count for index, count in counts.items()}


# Geometry of a kit macro, the merged copy against the kit's own GDS
# Both SRAMs carry leaf cells of the same name, and the merge puts their shapes into one cell
# twice, so shape counts differ while the geometry does not. The layers are compared by XOR.
def compare_with_kit(layout, cell, name):
    path = os.path.join(kit_root(), "libs.ref", "sg13g2_sram", "gds", f"{name}.gds")
    if not os.path.isfile(path):
        return f"no kit GDS {path}", ""
    kit = kdb.Layout()
    kit.read(path)
    reference = kit.cell(name)
    if reference is None:
        return f"{path} has no cell {name}", ""
    if cell.dbbox() != reference.dbbox():
        return f"extent {cell.dbbox()} differs from the kit's {reference.dbbox()}", ""

    layers = {}
    for source, source_cell, side in ((layout, cell, 0), (kit, reference, 1)):
        for index in source.layer_indexes():
            info = source.get_info(index)
            region = kdb.Region(source_cell.begin_shapes_rec(index))
            if region.is_empty():
                continue
            key = (info.layer, info.datatype)
            layers.setdefault(key, [kdb.Region(), kdb.Region()])[side] += region
    differing = []
    for key, (merged, original) in sorted(layers.items()):
        if not (merged ^ original).is_empty():
            differing.append(key)
    ours = all_shapes(layout, cell)
    theirs = all_shapes(kit, reference)
    note = f"{ours} shapes against the kit's {theirs}" if ours != theirs else ""
    if differing:
        return f"{len(differing)} layers differ from the kit's GDS, first {differing[:3]}", note
    return "", note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], metavar="NAME=COUNT",
                        help="a cell that must be merged in with that many placements")
    parser.add_argument("--name", default="gds")
    arguments = parser.parse_args()
    name = arguments.name

    if not os.path.isfile(arguments.gds):
        print(f"gds: missing input {arguments.gds}")
        return finish(name, "FAIL", f"missing input {arguments.gds}")
    try:
        number = topmetal2_number()
    except (OSError, RuntimeError) as error:
        print(f"gds: {error}")
        return finish(name, "FAIL", "no TopMetal2 layer from the kit's layer map")

    layout = kdb.Layout()
    layout.read(arguments.gds)
    problems = []

    # Top cell
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: {arguments.gds}")
    print(f"gds: top cells: {' '.join(tops) or 'none'}")
    print(f"gds: cells: {layout.cells()}")
    if tops != [arguments.top]:
        problems.append(f"top cells {tops}, expected only {arguments.top}")
        if layout.cell(arguments.top) is None:
            print(f"gds: no cell {arguments.top}")
            return finish(name, "FAIL", "; ".join(problems))
    top = layout.cell(arguments.top)

    # Merged macros
    counts = placements(layout, top)
    for entry in arguments.macro:
        macro, expected = entry.split("=")
        cell = layout.cell(macro)
        if cell is None:
            print(f"gds: {macro}: missing")
            problems.append(f"{macro} missing")
            continue
        own = own_shapes(layout, cell)
        total = all_shapes(layout, cell)
        placed = counts.get(macro, 0)
        box = cell.dbbox()
        print(f"gds: {macro}: {placed} placements, {own} shapes of its own, {total} through its "
              f"hierarchy, extent {box.width():.3f} x {box.height():.3f} um")
        if own == 0 or total == 0:
            problems.append(f"{macro} has no shapes")
        if placed != int(expected):
            problems.append(f"{macro} placed {placed} times, expected {expected}")
        if macro.startswith("RM_IHPSG13_"):
            difference, note = compare_with_kit(layout, cell, macro)
            print(f"gds: {macro}: {difference or 'same geometry and extent as the kit GDS'}"
                  f"{', ' + note if note else ''}")
            if difference:
                problems.append(f"{macro}: {difference}")

    # TopMetal2
    own_tm2 = 0
    hierarchy_tm2 = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        shapes = top.shapes(index).size()
        below = 0
        found = top.begin_shapes_rec(index)
        while not found.at_end():
            below += 1
            found.next()
        print(f"gds: TopMetal2 {info.layer}/{info.datatype}: {shapes} shapes in {top.name}, "
              f"{below} through the hierarchy")
        own_tm2 += shapes
        hierarchy_tm2 += below
    print(f"gds: TopMetal2 is layer {number}: {own_tm2} shapes in {top.name}, {hierarchy_tm2} "
          f"through the hierarchy")
    if own_tm2 or hierarchy_tm2:
        problems.append(f"{hierarchy_tm2} TopMetal2 shapes, {own_tm2} in {top.name} itself")

    # Extent
    box = top.dbbox()
    print(f"gds: extent ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}), "
          f"{box.width():.3f} x {box.height():.3f} um")
    if box.empty() or box.area() == 0:
        problems.append("empty extent")

    for problem in problems:
        print(f"gds: {problem}")
    if problems:
        return finish(name, "FAIL", "; ".join(problems))
    return finish(name, "PASS", f"{top.name} {box.width():.3f} x {box.height():.3f} um")


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"gds: {type(error).__name__}: {error}")
        status = finish("gds", "FAIL", f"crashed, {type(error).__name__}")
    sys.exit(status)
