#!/usr/bin/env python3
# DRC window coverage

import argparse
import glob
import math
import os
import sys

import klayout.db as kdb

WINDOW_UM = 10.0


def windows(folder):
    """Grid cells (column, row) of the window clips that one drc check wrote.

    A clip keeps whole every shape near its window, so rails and stripes span
    the die. The layers whose shapes all lie within a few windows mark where
    the clip is, and the die is cut into equal windows of about 10 um.
    """
    found = set()
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    for path in paths:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
        rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
        centres = []
        for layer in layout.layer_indexes():
            region = kdb.Region(top.begin_shapes_rec(layer))
            box = region.bbox().to_dtype(layout.dbu)
            if region.count() > 50 and box.width() < 2.5 * WINDOW_UM and box.height() < 2.5 * WINDOW_UM:
                centres.append(box.center())
        if not centres:
            raise SystemExit("drc_windows: no local layer in %s" % path)
        x = sum(point.x for point in centres) / len(centres)
        y = sum(point.y for point in centres) / len(centres)
        found.add((int(x // (die.width() / columns)), int(y // (die.height() / rows))))
    if len(found) != len(paths):
        raise SystemExit("drc_windows: %s holds %d clips on %d grid cells" % (folder, len(paths), len(found)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Windows covered by several drc checks")
    parser.add_argument("--total", type=int, required=True, help="windows of the die")
    parser.add_argument("folders", nargs="+", help="drc folders of the checks, each with window*.gds")
    arguments = parser.parse_args()

    covered = set()
    for folder in arguments.folders:
        if not glob.glob(os.path.join(folder, "window*.log")):
            raise SystemExit("drc_windows: %s has no window logs; the check did not run" % folder)
        these = windows(folder)
        new = len(these - covered)
        covered |= these
        print("%s: %d windows, %d new, %d covered (%.1f%%)" % (
            folder, len(these), new, len(covered), 100.0 * len(covered) / arguments.total), flush=True)
    print("covered %d of %d windows (%.1f%%)" % (len(covered), arguments.total, 100.0 * len(covered) / arguments.total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
