#!/usr/bin/env python3
"""Die windows that sign-off's DRC draws took, alone and together.

Sign-off runs the design-rule deck on a sample of the die's 10 um windows
and keeps each clip as drc/windowN.gds in its run folder. This script finds
each clip's window from its shapes and counts the windows of every run given
and of all of them together, and lists the windows that no run took.

With --wires DEF --nets FILE it also lists the windows that the routed wiring
of the nets named in FILE (one a line) runs through, and which runs took
each; a named net that the DEF does not route is an error.
"""

import argparse
import glob
import math
import os
import re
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


def net_windows(def_path, names, columns, rows, width, height):
    """Windows that the routed wiring of the named nets passes through."""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    if not units or not start:
        raise ValueError(f"{def_path} has no UNITS or no NETS section")
    scale = int(units.group(1))
    body = text[start.end():text.index("END NETS", start.end())]
    found = {}
    for entry in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1) not in names:
            continue
        windows = set()
        # RECT patches are offsets from the last point, and lie inside its window
        entry = re.sub(r"RECT\s*\([^)]*\)", "", entry)
        for path in re.split(r"\bNEW\b|\+\s*ROUTED|\+\s*FIXED|\+\s*COVER", entry)[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", path):
                point = (last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale)
                segment = (last or point, point)
                x0, x1 = sorted(p[0] for p in segment)
                y0, y1 = sorted(p[1] for p in segment)
                for column in range(int(x0 / (width / columns)), min(columns - 1, int(x1 / (width / columns))) + 1):
                    for row in range(int(y0 / (height / rows)), min(rows - 1, int(y1 / (height / rows))) + 1):
                        windows.add((column, row))
                last = point
        if windows:
            found[match.group(1)] = windows
    missing = sorted(set(names) - set(found))
    if missing:
        raise ValueError(f"{def_path} routes no wiring for {len(missing)} named nets: {' '.join(missing[:5])}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with a drc folder")
    parser.add_argument("--die", nargs=2, type=float, metavar=("W", "H"), required=True,
                        help="die width and height in um")
    parser.add_argument("--wires", metavar="DEF", help="a routed DEF whose nets --nets names")
    parser.add_argument("--nets", metavar="FILE", help="nets to place in windows, one a line")
    args = parser.parse_args()
    if bool(args.wires) != bool(args.nets):
        parser.error("--wires and --nets go together")
    try:
        import klayout.db as db
    except ImportError:
        print("FAIL drc windows: the klayout module is missing (use $PYTHON_EXE)")
        return 1

    width, height = args.die
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    taken = set()
    taken_by = {}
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
        for window in windows:
            taken_by.setdefault(window, []).append(run)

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
    if args.wires:
        with open(args.nets) as handle:
            names = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        try:
            found = net_windows(args.wires, names, columns, rows, width, height)
        except ValueError as error:
            print(f"FAIL drc windows: {error}")
            return 1
        wired = set().union(*found.values())
        print(f"wires: {len(found)} nets run through {len(wired)} windows, "
              f"{len(wired & taken)} of them taken, {len(wired - taken)} unchecked")
        for column, row in sorted(wired, key=lambda w: (w[1], w[0])):
            nets = sorted(net for net, windows in found.items() if (column, row) in windows)
            runs = taken_by.get((column, row), [])
            print(f"  window column {column} row {row}: {len(nets)} nets; "
                  f"{'taken by ' + ' '.join(runs) if runs else 'UNCHECKED'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
