import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # The LEF files are named here, because those in the technology file count from the DEF's folder
    # and a miss there only warns while the vias go missing.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The LEF abstracts are emptied and filled again from the kit's GDS. Vias that the DEF made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # The top cell and what it places go to a fresh layout, which drops unused library cells.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [cell.name for cell in merged.each_cell()
               if cell.is_empty() and cell.name != args.top and not (allowed and allowed.fullmatch(cell.name))]
    if missing:
        sys.exit(f"cells with no layout: {', '.join(sorted(missing))}")

    # PINS
    # The DEF's pins come in on the pin datatype only. They are drawn on the metal datatype too, so
    # that the deck sees the wire reach the die edge.
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = merged.layer(info.layer, DRAWN_DATATYPE)
        merged_top.shapes(drawn).insert(merged_top.shapes(index))

    # STREAM
    # The writer stamps the library and every structure with the time of writing unless told not
    # to. With the stamps off, all dates are zero and a rebuild from the same DEF gives the same file.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"wrote {args.out}: {sum(1 for _ in merged.each_cell()) - 1} cells under {args.top}")


if __name__ == "__main__":
    main()
