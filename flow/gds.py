#!/usr/bin/env python3
# ============================================================================
# gds.py : final DEF and kit layouts streamed to GDS
# ============================================================================
"""Run as: $PYTHON_EXE flow/gds.py --def D --top T --map M --lef L... --gds G... --out O"""

import argparse
import re
import sys

import klayout.db as db

PIN, DRAWING = 2, 0
# The SRAMs' bit-cell library cells hold no shapes of their own
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def read_def(path, map_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_file
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_net_names = True
    config.produce_inst_names = True
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.map, args.lef)
    if not layout.has_cell(args.top):
        sys.exit(f"gds: the DEF has no cell {args.top}")
    top_index = layout.cell(args.top).cell_index()

    # Abstracts from the LEF make way for the kit's layouts; the router's
    # via cells stay
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    top = streamed.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    errors = 0
    for cell in streamed.each_cell():
        if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
            print(f"gds: cell {cell.name} has no layout in the kit's GDS")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}")
            errors += 1

    # The block's own pins are streamed on the pin datatype only. The same
    # shapes go on the drawing datatype too, or the decks see no metal where
    # a port meets its wire.
    copied = 0
    for index in list(streamed.layer_indexes()):
        info = streamed.get_info(index)
        if info.datatype != PIN:
            continue
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        drawing = streamed.layer(info.layer, DRAWING)
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawing).insert(shape)
            copied += 1
    print(f"gds: {copied} pin shapes copied to the drawing datatype")

    # No time stamps, so that a rebuild streams the same bytes
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    streamed.write(args.out, options)
    print(f"gds: {args.out} written, {sum(1 for _ in streamed.each_cell())} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
