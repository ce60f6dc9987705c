#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off runs in the given folders drew, alone and together."""

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die size in um")
parser.add_argument("--grid", nargs=2, type=int, default=[19, 12], metavar=("COLUMNS", "ROWS"))
parser.add_argument("--touched", nargs=2, metavar=("START_DEF", "FINAL_DEF"),
                    help="also list the windows that an ECO touched between two DEFs, and which runs drew them")
parser.add_argument("--missing", action="store_true", help="list the windows that no run drew")
parser.add_argument("runs", nargs="+", help="sign-off output folders")
arguments = parser.parse_args()

width, height = arguments.die
columns, rows = arguments.grid
step_x, step_y = width / columns, height / rows


# Windows that an ECO touched: the places of every cell that it added or moved, fill aside,
# and every routing point of every net whose wiring it changed or removed
def read_def(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nNETS ")
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:text.index("END NETS", start)], re.M | re.S):
        nets[match.group(1)] = match.group(2)
    start = text.index("\nCOMPONENTS ")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)",
                             text[start:text.index("END COMPONENTS", start)], re.M):
        cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return units, nets, cells


def touched_windows(start_def, final_def):
    units, start_nets, start_cells = read_def(start_def)
    _, final_nets, final_cells = read_def(final_def)
    points = []
    changed = [name for name in final_nets if start_nets.get(name) != final_nets[name]]
    changed += [name for name in start_nets if name not in final_nets]
    for name in changed:
        for wiring in (start_nets.get(name, ""), final_nets.get(name, "")):
            # RECT offsets are relative to the point before them, so only points count
            wiring = re.sub(r"RECT \([^)]*\)", "", wiring)
            for x, y in re.findall(r"\( (-?\d+) (-?\d+)", wiring):
                points.append((int(x) / units, int(y) / units))
    for name, (master, x, y) in final_cells.items():
        if not master.startswith("FILLER") and start_cells.get(name, (None,) + (None, None))[1:] != (x, y):
            points.append((x / units, y / units))
    windows = set()
    for x, y in points:
        if not (0 <= x <= width and 0 <= y <= height):
            sys.exit("a point at %.3f %.3f lies off the die" % (x, y))
        windows.add((min(int(x // step_x), columns - 1), min(int(y // step_y), rows - 1)))
    return len(changed), windows

# A window holds the design's shapes clipped to its box and a halo, except the die boundary
# (layer 235), which every window keeps whole. On most layers with at least 50 shapes the
# bounding box is that clip box, so each of its four edges is taken as the value, to half a
# micron, that most of those layers share, and the box's centre gives the column and row.
# A single layer can mislead: the cells' active layer sits off centre where a window is half
# empty, and a sparse layer over an SRAM can fill a strip of the window alone.
def most_common(values):
    return collections.Counter(round(value * 2) / 2 for value in values).most_common(1)[0][0]


def window_place(path):
    layout = db.Layout()
    layout.read(path)
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == 235:
            continue
        region = db.Region(layout.top_cell().begin_shapes_rec(index))
        if region.count() >= 50:
            boxes.append(region.bbox().to_dtype(layout.dbu))
    if not boxes:
        sys.exit("%s: no layer with 50 shapes" % path)
    left = most_common(box.left for box in boxes)
    right = most_common(box.right for box in boxes)
    bottom = most_common(box.bottom for box in boxes)
    top = most_common(box.top for box in boxes)
    return (int((left + right) / 2 // step_x), int((bottom + top) / 2 // step_y))


union = set()
drawn = {}
for folder in arguments.runs:
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        sys.exit("%s: no window layouts" % folder)
    windows = set(window_place(path) for path in files)
    if len(windows) != len(files):
        sys.exit("%s: %d window layouts but %d places" % (folder, len(files), len(windows)))
    union |= windows
    print("%-40s %3d windows" % (folder, len(windows)))
    drawn[folder] = windows
print("together %d of %d windows" % (len(union), columns * rows))
if arguments.missing:
    for column in range(columns):
        for row in range(rows):
            if (column, row) not in union:
                print("  never drawn: x %5.1f-%5.1f y %5.1f-%5.1f" % (column * step_x, (column + 1) * step_x,
                                                                      row * step_y, (row + 1) * step_y))

if arguments.touched:
    net_count, touched = touched_windows(*arguments.touched)
    print("%d nets changed or removed; %d windows touched" % (net_count, len(touched)))
    for column, row in sorted(touched):
        runs = [os.path.basename(folder.rstrip("/")) for folder in arguments.runs if (column, row) in drawn[folder]]
        print("  x %5.1f-%5.1f y %5.1f-%5.1f  %s" % (column * step_x, (column + 1) * step_x, row * step_y,
                                                     (row + 1) * step_y, " ".join(runs) if runs else "never drawn"))
    print("touched and drawn %d of %d" % (len(touched & union), len(touched)))
