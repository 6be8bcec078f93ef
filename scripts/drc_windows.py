#!/usr/bin/env python3
"""Which DRC windows the sign-off runs read, and which remain unread.

The sign-off DRC of a large die reads a sample of windows and names the seed in its command line, not the windows
in its report. Each window it read is left as drc/windowN.gds in the run's folder: this script places each such
clip on the die's grid of windows (by the centre of its cell layers) and prints the union over the runs given.
It judges nothing about the rules; it only counts the windows.
usage: scripts/drc_windows.py --die W H --grid COLS ROWS RUN_FOLDER...   (run under $PYTHON_EXE, which has klayout)
"""

import argparse
import glob
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("drc_windows: FAIL the klayout module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

# layers of the standard cells' front end and first metal, which a clip holds only inside its window
CELL_LAYERS = {(7, 0), (1, 0), (2, 0), (11, 0), (17, 0), (18, 0), (21, 0), (25, 0), (35, 0), (45, 0)}


def fail(text):
    print(f"drc_windows: FAIL {text}")
    sys.exit(1)


def window_of(path, pitch_x, pitch_y, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in CELL_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        found = region.bbox().to_dtype(layout.dbu)
        if found.width() > 2 * pitch_x or found.height() > 2 * pitch_y:
            continue
        box = found if box is None else box & found
    if box is None or box.empty():
        return None
    column = int(box.center().x // pitch_x)
    row = int(box.center().y // pitch_y)
    return min(column, columns - 1), min(row, rows - 1)


def main():
    parser = argparse.ArgumentParser(description="union of the DRC windows read by sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    args = parser.parse_args()
    columns, rows = args.grid
    pitch_x, pitch_y = args.die[0] / columns, args.die[1] / rows
    read = {}
    for run in args.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not clips:
            fail(f"{run}: no drc/window*.gds")
        placed = set()
        for clip in clips:
            window = window_of(clip, pitch_x, pitch_y, columns, rows)
            if window is None:
                fail(f"{clip}: no cell shapes to place it by")
            placed.add(window)
        if len(placed) != len(clips):
            fail(f"{run}: {len(clips)} clips fall on only {len(placed)} windows")
        new = placed - set(read)
        for window in placed:
            read.setdefault(window, run)
        print(f"drc_windows: {run}: {len(clips)} windows, {len(new)} not read before, {len(read)} of "
              f"{columns * rows} read so far")
    unread = sorted((column, row) for column in range(columns) for row in range(rows) if (column, row) not in read)
    print(f"drc_windows: {len(read)} of {columns * rows} windows read, {len(unread)} unread")
    for column, row in unread:
        print(f"drc_windows:   unread: column {column} row {row}, x {column * pitch_x:.1f} to "
              f"{(column + 1) * pitch_x:.1f} um, y {row * pitch_y:.1f} to {(row + 1) * pitch_y:.1f} um")


if __name__ == "__main__":
    main()
