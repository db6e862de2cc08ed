#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# The sign-off deck's clips keep every shape within this halo of their window (scripts/drc_windows.py).
HALO_UM = 0.7


def main():
    parser = argparse.ArgumentParser(description="DRC windows in which two streams of one die differ.")
    parser.add_argument("first", help="GDS of the start release")
    parser.add_argument("second", help="GDS of the changed release")
    parser.add_argument("--top", default="hhd")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    options = parser.parse_args()
    columns, rows = options.grid
    width = options.die[0] / columns
    height = options.die[1] / rows

    layouts = []
    for path in (options.first, options.second):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(options.top) is None:
            raise SystemExit(f"{path} has no cell {options.top}")
        layouts.append(layout)

    # A window differs when a shape of either stream that the other lacks lies within the halo.
    windows = set()
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    dbu = layouts[0].dbu
    for key in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo(*key))
            regions.append(db.Region(layout.cell(options.top).begin_shapes_rec(index)) if index is not None else db.Region())
        for polygon in (regions[0] ^ regions[1]).each():
            box = polygon.bbox()
            left, bottom, right, top = box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu
            first_column = max(0, int((left - HALO_UM) // width))
            last_column = min(columns - 1, int((right + HALO_UM) // width))
            first_row = max(0, int((bottom - HALO_UM) // height))
            last_row = min(rows - 1, int((top + HALO_UM) // height))
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    windows.add((column, row))
    print(f"windows that differ: {len(windows)} of {columns * rows}")
    print(" ".join(f"{column},{row}" for column, row in sorted(windows)))


if __name__ == "__main__":
    sys.exit(main())
