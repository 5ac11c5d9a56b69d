#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

WINDOW_UM = 10.0
CELL_UM = 5.0


def die_of(path):
    with open(path) as layout:
        head = layout.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
    if not units or not area:
        sys.exit(f"FAIL DRC windows: no DIEAREA in {path}")
    scale = int(units.group(1))
    return [int(value) / scale for value in area.groups()]


def window_of(path, die, columns, rows):
    """(column, row) of one window's clip, from the extent of its small shapes, since the wide straps run across the die."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    xs, ys = [], []
    for index in layout.layer_indexes():
        for shape in tops[0].shapes(index).each():
            box = shape.dbbox()
            if 0 < box.width() <= CELL_UM and 0 < box.height() <= CELL_UM:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        raise ValueError(f"{path}: no small shape")
    x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    width, height = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows
    return int((x - die[0]) // width), int((y - die[1]) // height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the deck ran on")
    parser.add_argument("--runs", nargs="+", required=True, help="drc folders of sign-off runs")
    args = parser.parse_args()

    die = die_of(args.layout)
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
    union = set()
    for folder in args.runs:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        if not clips:
            sys.exit(f"FAIL DRC windows: no window clips in {folder}")
        try:
            squares = sorted({window_of(path, die, columns, rows) for path in clips})
        except (OSError, ValueError) as error:
            sys.exit(f"FAIL DRC windows: {error}")
        if len(squares) != len(clips):
            sys.exit(f"FAIL DRC windows: {len(clips)} clips in {folder} fall into {len(squares)} windows")
        union |= set(squares)
        print(f"{folder}: {len(squares)} windows: " + " ".join(f"{column},{row}" for column, row in squares))
    print(f"union: {len(union)} of {columns * rows} windows ({columns} columns by {rows} rows of "
          f"{(die[2] - die[0]) / columns:.2f} x {(die[3] - die[1]) / rows:.2f} um)")


if __name__ == "__main__":
    main()
