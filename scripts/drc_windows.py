#!/usr/bin/env python3
"""Die windows that sign-off's DRC draws took, alone and together.

Sign-off runs the design-rule deck on a sample of the die's 10 um windows
and keeps each clip as drc/windowN.gds in its run folder. This script finds
each clip's window from its shapes and counts the windows of every run given
and of all of them together, and lists the windows that no run took.
"""

import argparse
import glob
import math
import os
import sys

WINDOW_UM = 10.0
# Shapes of this layer cover the whole die in every clip
OUTLINE = (235, 0)


def window_of(path, db, columns, rows, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        raise ValueError(f"{path} has no top cell")
    centres = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        bbox = region.bbox().to_dtype(layout.dbu)
        # Rails and straps run through a clip from end to end, and a layer
        # with a few small shapes says little, so only layers that the clip
        # cut to about its own size say where it is
        if WINDOW_UM / 2 <= bbox.width() <= 2 * WINDOW_UM and WINDOW_UM / 2 <= bbox.height() <= 2 * WINDOW_UM:
            centres.append(((bbox.left + bbox.right) / 2, (bbox.bottom + bbox.top) / 2))
    if not centres:
        raise ValueError(f"{path}: no layer cut to a window")
    x = sorted(c[0] for c in centres)[len(centres) // 2]
    y = sorted(c[1] for c in centres)[len(centres) // 2]
    column = min(columns - 1, int(x / (width / columns)))
    row = min(rows - 1, int(y / (height / rows)))
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with a drc folder")
    parser.add_argument("--die", nargs=2, type=float, metavar=("W", "H"), required=True,
                        help="die width and height in um")
    args = parser.parse_args()
    try:
        import klayout.db as db
    except ImportError:
        print("FAIL drc windows: the klayout module is missing (use $PYTHON_EXE)")
        return 1

    width, height = args.die
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    taken = set()
    for run in args.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not clips:
            print(f"FAIL drc windows: {run} has no drc/window*.gds")
            return 1
        windows = set()
        for clip in clips:
            try:
                windows.add(window_of(clip, db, columns, rows, width, height))
            except (ValueError, RuntimeError) as error:
                print(f"FAIL drc windows: {error}")
                return 1
        if len(windows) != len(clips):
            print(f"FAIL drc windows: {run} has {len(clips)} clips but they fall in {len(windows)} windows")
            return 1
        print(f"{run}: {len(windows)} windows")
        taken |= windows

    total = columns * rows
    print(f"together: {len(taken)} of the die's {total} windows ({100 * len(taken) / total:.1f}%), "
          f"{total - len(taken)} unchecked")
    for row in range(rows):
        missing = [column for column in range(columns) if (column, row) not in taken]
        if missing:
            y0 = row * height / rows
            y1 = (row + 1) * height / rows
            print(f"  unchecked in y {y0:6.2f} to {y1:6.2f} um: columns {' '.join(str(c) for c in missing)}")
    print(f"  column c spans x from c * {width / columns:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
