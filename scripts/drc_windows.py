import argparse
import glob
import os
import sys

import klayout.db as db
import numpy

# WINDOW GRID
# The deck runs on clips of the streamed GDS, one a window. A clip keeps every shape that touches
# its window and a small halo, so the window is the one grid cell that every shape of the clip
# reaches. Text and other shapes outside the window's halo may not exceed this count.
STRAYS = 40
HALO_UM = 0.7
BOUNDARY_LAYER = 235


def shape_boxes(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        for shape in top.each_shape(index):
            box = shape.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    return numpy.array(boxes)


def window_of(boxes, columns, rows, width, height):
    reached = []
    for column in range(columns):
        for row in range(rows):
            left = column * width - HALO_UM
            right = (column + 1) * width + HALO_UM
            bottom = row * height - HALO_UM
            top = (row + 1) * height + HALO_UM
            count = numpy.sum((boxes[:, 0] <= right) & (boxes[:, 2] >= left) &
                              (boxes[:, 1] <= top) & (boxes[:, 3] >= bottom))
            if count >= len(boxes) - STRAYS:
                reached.append((column, row))
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    args = parser.parse_args()
    columns, rows = args.grid
    width = args.die[0] / columns
    height = args.die[1] / rows

    union = set()
    failed = False
    for run in args.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not clips:
            print(f"FAIL {run}: no window clips")
            failed = True
            continue
        judged = set()
        for clip in clips:
            boxes = shape_boxes(clip)
            if len(boxes) == 0:
                print(f"FAIL {clip}: no shapes")
                failed = True
                continue
            reached = window_of(boxes, columns, rows, width, height)
            if len(reached) != 1:
                print(f"FAIL {clip}: window not found, candidates {reached}")
                failed = True
                continue
            judged.add(reached[0])
        new = judged - union
        union |= judged
        print(f"{run}: {len(clips)} clips, {len(judged)} windows, {len(new)} new, union {len(union)}")

    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - union)
    print(f"union {len(union)} of {columns * rows} windows")
    if missing:
        print("not judged: " + " ".join(f"{c},{r}" for c, r in missing))
    sys.exit(1 if failed or missing else 0)


if __name__ == "__main__":
    main()
