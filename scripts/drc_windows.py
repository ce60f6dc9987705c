#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off runs in the given folders drew, alone and together."""

import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die size in um")
parser.add_argument("--grid", nargs=2, type=int, default=[19, 12], metavar=("COLUMNS", "ROWS"))
parser.add_argument("runs", nargs="+", help="sign-off output folders")
arguments = parser.parse_args()

width, height = arguments.die
columns, rows = arguments.grid
step_x, step_y = width / columns, height / rows

# A window's clip of the design's layer 17 (the cells' active area) is centred on its place
# in the grid, which gives its column and row.
union = set()
for folder in arguments.runs:
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        sys.exit("%s: no window layouts" % folder)
    windows = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        index = layout.find_layer(17, 0)
        if index is None:
            sys.exit("%s: no layer 17/0" % path)
        box = db.Region(layout.top_cell().begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        windows.add((int((box.left + box.right) / 2 // step_x), int((box.bottom + box.top) / 2 // step_y)))
    if len(windows) != len(files):
        sys.exit("%s: %d window layouts but %d places" % (folder, len(files), len(windows)))
    union |= windows
    print("%-40s %3d windows" % (folder, len(windows)))
print("together %d of %d windows" % (len(union), columns * rows))
