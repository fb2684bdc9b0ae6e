#!/usr/bin/env python3
# Copy of a GDS with the shapes of one cell removed, its placements and subcells kept

import sys

import klayout.db as kdb

source, cell_name, target = sys.argv[1:4]
layout = kdb.Layout()
layout.read(source)
cell = layout.cell(cell_name)
if cell is None:
    sys.exit(f"break_gds: no cell {cell_name} in {source}")
cell.clear_shapes()
layout.write(target)
print(f"break_gds: wrote {target} with {cell_name} emptied")
