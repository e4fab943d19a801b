#!/usr/bin/env python3
# ============================================================================
# stream_gds.py
# Streams the routed DEF to GDS with KLayout
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_def(args):
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    # LEF paths are given absolute, since KLayout counts relative ones from
    # the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def merge_cells(layout, top_name, gds_files):
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"stream_gds: the DEF has no cell {top_name}")

    # The cells that the DEF made from LEF abstracts are emptied, so that the
    # kit's layouts fill them by name. Via cells stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(layout.cell(top_name))
    return merged, merged_top


def check_cells(merged, top_name, allow_empty):
    errors = 0
    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"stream_gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"stream_gds: orphan cell {cell.name}")
            errors += 1
    return errors


def count_vias(merged, top):
    vias = 0
    for instance in top.each_inst():
        if merged.cell(instance.cell_index).name.startswith("VIA_"):
            vias += 1
    return vias


def write_picture(gds, lyp, png, box, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds, True)
    if lyp and os.path.isfile(lyp):
        view.load_layer_props(lyp)
    view.max_hier()
    view.zoom_box(box)
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--png")
    parser.add_argument("--lyp")
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    layout = read_def(args)
    merged, top = merge_cells(layout, args.top, args.gds)
    errors = check_cells(merged, args.top, args.allow_empty)
    vias = count_vias(merged, top)
    print(f"stream_gds: {sum(1 for _ in top.each_inst())} instances, {vias} via instances in {args.top}")
    if vias == 0:
        print("stream_gds: the top cell has no vias")
        errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} errors, no GDS written")

    merged.write(args.out)
    print(f"stream_gds: wrote {args.out}")
    if args.png:
        write_picture(args.out, args.lyp, args.png, top.dbbox(), 2400)
        print(f"stream_gds: wrote {args.png}")


if __name__ == "__main__":
    main()
