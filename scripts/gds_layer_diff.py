#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="GDS of the earlier release")
    parser.add_argument("second", help="GDS of the later release")
    parser.add_argument("--top", default="hhd")
    parser.add_argument("--names", help="the kit's KLayout layer properties, for the layer names")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    names = {}
    if options.names:
        text = open(options.names).read()
        for layer, datatype, name, purpose in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", text):
            names.setdefault((int(layer), int(datatype)), f"{name}.{purpose}")

    layouts = []
    for path in (options.first, options.second):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(options.top) is None:
            raise SystemExit(f"{path} has no cell {options.top}")
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        raise SystemExit("the two streams have different database units")

    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    changed = []
    with open(options.out, "w") as report:
        report.write(f"{'layer':>7} {'name':<16} {'shapes_first':>12} {'shapes_second':>13} {'xor_polygons':>12} {'xor_area_um2':>12}\n")
        for key in keys:
            regions = []
            for layout in layouts:
                index = layout.find_layer(db.LayerInfo(*key))
                region = db.Region()
                if index is not None:
                    region = db.Region(layout.cell(options.top).begin_shapes_rec(index))
                regions.append(region)
            difference = regions[0] ^ regions[1]
            polygons = difference.count()
            area = difference.area() * layouts[0].dbu ** 2
            name = names.get(key, "")
            report.write(f"{key[0]:>4}/{key[1]:<2} {name:<16} {regions[0].count():>12} {regions[1].count():>13} {polygons:>12} {area:>12.4f}\n")
            if polygons:
                changed.append(name or f"{key[0]}/{key[1]}")
        report.write(f"layers_changed {len(changed)}: {' '.join(changed)}\n")
    print(open(options.out).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
