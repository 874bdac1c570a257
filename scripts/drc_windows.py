#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_windows.py: which of the die's DRC windows a set of draws judged
# ----------------------------------------------------------------------
# The sign-off command runs its DRC deck on a draw of the die's windows
# and reports how many it judged, not which. Each judged window leaves
# its clip, drc/windowN.gds, in the run's folder. This script locates
# each clip on the die's grid of windows and counts the union over the
# folders given, with the windows that no draw judged. It judges no rule:
# the verdict of each draw is the sign-off command's.
#
# The grid is the die split into equal columns and rows whose count is
# the whole number of 10-um windows that covers each side (27 x 17 = 459
# for the frozen outline). A clip holds every shape that touches its
# window widened by a halo, so cells and wires reach out of it whole. Its
# vias, the smallest shapes, place it: the one window that they reach
# beyond by at most 1 um. A clip without vias, or whose vias lie within
# 1 um of two windows (a strip of cells on a window's edge), is not
# placed, and is listed and counted for no window.
#
# Usage (with a Python that has the klayout module):
#   drc_windows.py DIR [DIR ...]
# Each DIR is a sign-off output folder that holds drc/window*.gds and the
# run's report.json, whose drc note gives how many windows the deck ran
# on, of how many; the clips and the grid must agree with it.
# Exit 0 when every window was judged by some draw, 1 when some were not,
# 2 when an input cannot be read, disagrees with its report, or places two
# clips of one draw on one window.

import argparse
import glob
import json
import math
import os
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    print("FAIL the klayout Python module is missing (run with $PYTHON_EXE)")
    sys.exit(2)

WINDOW_UM = 10.0
# A via is kept in a clip when it touches the window widened by its halo;
# the vias of the 552 clips of six draws reached at most 0.88 um beyond
# their window, and never less than 5.3 um beyond any other window but
# one clip at the keep-out's edge.
HALO_UM = 1.0
# The via layers V1 to V8 in the GDS numbers of the platform's layer map.
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(2)


def window_grid(die):
    """Columns, rows and pitches of the windows of a die box in um."""
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    return columns, rows, die.width() / columns, die.height() / rows


def locate(path):
    """Die box, grid and (column, row) of one clip, or None with a reason."""
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not 1")
    top = tops[0]
    die = top.dbbox()
    if die.width() <= 0 or die.height() <= 0:
        fail(f"{path} has an empty outline")
    columns, rows, pitch_x, pitch_y = window_grid(die)
    outline = ((round(die.left, 3), round(die.bottom, 3), round(die.right, 3), round(die.top, 3)),
               (columns, rows))
    extent = kdb.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS and not top.shapes(index).is_empty():
            extent += top.dbbox_per_layer(index)
    if extent.empty():
        return outline, None, "no via shape"
    # How far the vias reach beyond each window.
    reach = sorted(
        (max(die.left + column * pitch_x - extent.left,
             extent.right - (die.left + (column + 1) * pitch_x),
             die.bottom + row * pitch_y - extent.bottom,
             extent.top - (die.bottom + (row + 1) * pitch_y), 0.0), (column, row))
        for column in range(columns) for row in range(rows))
    if reach[0][0] <= HALO_UM < reach[1][0]:
        return outline, reach[0][1], None
    return outline, None, "vias within %.2f um of window %s and %.2f um of %s" % (
        reach[0][0], reach[0][1], reach[1][0], reach[1][1])


def judged_windows(folders):
    """Die, grid, the draws that judged each window, clips not placed, and the reports' window count."""
    die = grid = None
    judged = {}
    unplaced = []
    die_windows = None
    for folder in folders:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                       key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1)))
        if not clips:
            fail(f"{folder} holds no drc/window*.gds")
        # The run's own report says how many windows it judged, of how many.
        report = os.path.join(folder, "report.json")
        try:
            with open(report) as handle:
                notes = json.load(handle)["checks"]["drc"]["notes"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{report} gives no notes of the drc check ({error})")
        stated = [re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in notes]
        stated = [match for match in stated if match]
        if len(stated) != 1:
            fail(f"{report} does not say how many windows the deck ran on")
        drawn, windows = int(stated[0].group(1)), int(stated[0].group(2))
        if len(clips) != drawn:
            fail(f"{folder} holds {len(clips)} window clips, and its report says {drawn}")
        if die_windows is None:
            die_windows = windows
        elif windows != die_windows:
            fail(f"{report} gives the die {windows} windows, and another report {die_windows}")
        places = set()
        for clip in clips:
            (clip_die, clip_grid), place, reason = locate(clip)
            if die is None:
                die, grid = clip_die, clip_grid
            elif (clip_die, clip_grid) != (die, grid):
                fail(f"{clip} has the outline {clip_die}, not {die} as the other clips")
            if place is None:
                unplaced.append(f"{clip}: {reason}")
                continue
            if place in places:
                fail(f"{clip} lies on window {place}, which another clip of {folder} holds")
            places.add(place)
            judged.setdefault(place, []).append(folder)
        print(f"{folder}: {len(clips)} clips, {len(places)} placed")
    return die, grid, judged, unplaced, die_windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    die, grid, judged, unplaced, die_windows = judged_windows(args.folders)
    total = grid[0] * grid[1]
    if total != die_windows:
        fail(f"the grid of {grid[0]} x {grid[1]} windows is not the {die_windows} of the reports")
    missing = [(c, r) for r in range(grid[1]) for c in range(grid[0]) if (c, r) not in judged]
    print(f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {grid[0]} x {grid[1]} = {total} windows")
    print(f"Judged by at least one of {len(args.folders)} draws: {total - len(missing)} of {total}")
    counts = [len(judged.get((c, r), [])) for r in range(grid[1]) for c in range(grid[0])]
    print(f"Draws per window: min {min(counts)}, max {max(counts)}")
    # Map, north row first: the number of draws that judged each window.
    print("Map, north row first, west on the left: draws that judged each window ('.' none)")
    for r in reversed(range(grid[1])):
        print(f"row {r:2d} " + "".join(
            "." if not judged.get((c, r)) else str(min(9, len(judged[(c, r)])))
            for c in range(grid[0])))
    for line in unplaced:
        print(f"Not placed, counted for no window: {line}")
    if missing:
        print("Windows no draw judged (column, row): " +
              " ".join(f"({c},{r})" for c, r in missing))
        print(f"DRC WINDOWS: {len(missing)} of {total} not judged")
        return 1
    print(f"DRC WINDOWS: all {total} judged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
