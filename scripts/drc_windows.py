"""Windows of the die that sign-off's sampled DRC runs have drawn.

Usage: drc_windows.py RUN_DIR [RUN_DIR ...]

Each RUN_DIR is the output folder of a sign-off run with its drc check. The
deck runs on window GDS files cut from the die. Their cut layers are clipped
to the window, so the middle of those shapes places each file on the die's
grid of windows. Fails when a run, its note or a window cannot be read.
"""
import glob
import json
import os
import re
import sys

import klayout.db as db

CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
BOUNDARY_LAYER = 235


def fail(message):
    print(f"FAIL drc_windows: {message}")
    sys.exit(1)


def window_count(run):
    try:
        with open(os.path.join(run, "report.json")) as handle:
            notes = json.load(handle)["checks"]["drc"]["notes"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the drc check of {run}: {error}")
    for note in notes:
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            return int(found.group(1)), int(found.group(2))
    fail(f"no window note in {run}")


def grid(total, width, height):
    shapes = [(columns, total // columns) for columns in range(1, total + 1) if total % columns == 0]
    return min(shapes, key=lambda shape: abs(width / shape[0] - height / shape[1]))


def place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    cuts = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.Region(top.begin_shapes_rec(index))
        if info.layer == BOUNDARY_LAYER:
            die = shapes.bbox().to_dtype(layout.dbu)
        elif info.layer in CUT_LAYERS:
            cuts += shapes
    if die is None or cuts.is_empty():
        fail(f"{path} has no boundary or no cut shapes to place it")
    return die, cuts.bbox().to_dtype(layout.dbu)


def main(runs):
    if not runs:
        fail("no run folder given")
    covered = set()
    total = None
    for run in runs:
        drawn, windows = window_count(run)
        if total not in (None, windows):
            fail(f"{run} counts {windows} windows, an earlier run {total}")
        total = windows
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if len(files) != drawn:
            fail(f"{run} has {len(files)} window files for {drawn} drawn windows")
        found = set()
        for path in files:
            die, box = place(path)
            columns, rows = grid(windows, die.width(), die.height())
            pitch_x = die.width() / columns
            pitch_y = die.height() / rows
            middle_x = (box.left + box.right) / 2
            middle_y = (box.bottom + box.top) / 2
            column = int(middle_x // pitch_x)
            row = int(middle_y // pitch_y)
            if box.width() > 1.5 * pitch_x or box.height() > 1.5 * pitch_y:
                fail(f"{path} spans more than one window ({box})")
            found.add((column, row))
        if len(found) != drawn:
            fail(f"{run}: {drawn} windows drawn but {len(found)} distinct places found")
        new = found - covered
        covered |= found
        print(f"{run}: {drawn} windows, {len(new)} not drawn before, {len(covered)} of {windows} covered")
    print(f"covered {len(covered)} of {total} windows ({100.0 * len(covered) / total:.0f}%)")


if __name__ == "__main__":
    main(sys.argv[1:])
