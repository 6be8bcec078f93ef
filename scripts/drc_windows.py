#!/usr/bin/env python3
"""Which DRC windows the sign-off runs read, and which remain unread.

The sign-off DRC of a large die reads a sample of windows and names the seed in its command line, not the windows
in its report. Each window it read is left as drc/windowN.gds in the run's folder: this script places each such
clip on the die's grid of windows (by the centre of the shapes that stay inside it) and prints the union over the runs given.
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

def fail(text):
    print(f"drc_windows: FAIL {text}")
    sys.exit(1)


def window_of(path, pitch_x, pitch_y, columns, rows):
    """The grid window of a clip: the centre of the union of its layers' extents, counting only layers whose
    shapes stay within the window and its margin (rails, straps and macro metal run on beyond it)."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        found = region.bbox().to_dtype(layout.dbu)
        if found.width() > 1.3 * pitch_x or found.height() > 1.3 * pitch_y:
            continue
        box = found if box is None else box + found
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
                fail(f"{clip}: no shapes to place it by")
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
