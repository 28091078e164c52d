#!/usr/bin/env python3
"""Which of the windows that the sign-off's DRC ran on hold cells of the ECO, by kind of change.
A window is taken as the box where most of its layers are clipped: the median of their edges."""

import argparse
import glob
import os
import re
import statistics
import sys

import klayout.db as db

MIN_SHAPES = 100


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    edges = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.count() >= MIN_SHAPES:
            box = region.bbox().to_dtype(layout.dbu)
            edges.append((box.left, box.bottom, box.right, box.top))
    if not edges:
        raise ValueError(f"{path} has no layer with {MIN_SHAPES} shapes or more")
    return tuple(statistics.median(edge[side] for edge in edges) for side in range(4))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="the ECO's cell list: kind, name, master, x and y in um")
    parser.add_argument("drc", help="the sign-off's drc folder with its window GDS files")
    arguments = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(arguments.drc, "window*.gds")),
                   key=lambda path: int(re.search(r"(\d+)\.gds$", path).group(1)))
    if not paths:
        print(f"eco_windows: no window GDS in {arguments.drc}", file=sys.stderr)
        return 1
    try:
        windows = {os.path.basename(path)[:-4]: window_box(path) for path in paths}
        cells = []
        for line in open(arguments.cells):
            words = line.split()
            if len(words) != 5:
                raise ValueError(f"line not understood: {line.strip()}")
            cells.append((words[0], words[1], float(words[3]), float(words[4])))
    except (OSError, ValueError) as error:
        print(f"eco_windows: {error}", file=sys.stderr)
        return 1
    if not cells:
        print(f"eco_windows: {arguments.cells} lists no cell", file=sys.stderr)
        return 1

    kinds = sorted({kind for kind, _, _, _ in cells})
    print(f"{len(windows)} windows drawn, {len(cells)} cells of the ECO")
    print(f"{'kind':<12} {'cells':>6} {'in a drawn window':>18}")
    hit = {}
    for kind in kinds:
        listed = [(x, y) for cell_kind, _, x, y in cells if cell_kind == kind]
        covered = 0
        for x, y in listed:
            inside = [name for name, (left, bottom, right, top) in windows.items()
                      if left <= x <= right and bottom <= y <= top]
            covered += bool(inside)
            for name in inside:
                hit.setdefault(name, set()).add(kind)
        print(f"{kind:<12} {len(listed):>6} {covered:>18}")
    for name, found in sorted(hit.items(), key=lambda item: int(item[0][6:])):
        left, bottom, right, top = windows[name]
        print(f"{name}: ({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f}) um holds {', '.join(sorted(found))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
