#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the cells' own layouts."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_layer_map(lyt):
    # The technology file's LEF/DEF layer map, as KLayout writes it:
    # layer_map('M1 : 19/0';'M1.PIN : 19/251';...).
    text = ElementTree.parse(lyt).getroot().find(".//lefdef/layer-map").text
    return [entry.strip("'") for entry in re.findall(r"'[^']*'", text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of every cell and block")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF AND LEF
    # Macros come in as empty cells of their LEF's size, to be filled from
    # the layouts below. The DEF is read in the cell layouts' database unit,
    # because a layout read later into the same cells keeps its numbers.
    library_units = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        library_units.add(round(library.dbu, 9))
    if len(library_units) != 1:
        sys.exit(f"merge_gds: the layouts have different database units {sorted(library_units)}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = library_units.pop()
    # The reader takes a relative LEF path from the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_resolution_mode = 2
    layer_map = db.LayerMap()
    for index, entry in enumerate(lefdef_layer_map(args.lyt)):
        layer_map.map(entry, index)
    config.layer_map = layer_map
    config.create_other_layers = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    # CELL LAYOUTS
    # A block's layout holds its own copies of the kit's cells, which are the
    # same, so the copy read first stands.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(os.path.abspath(path), gds_options)

    # Every used cell must now have shapes or instances, except those named
    # empty (macros that the kit ships without a layout).
    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_ghost_cell() or (cell.bbox().empty() and name not in args.empty):
            if not any(re.fullmatch(pattern, name) for pattern in args.empty):
                missing.append(name)
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells without a layout, e.g. {', '.join(missing[:5])}")

    # Cells read from the libraries that the design does not use are dropped.
    keep = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)

    layout.write(args.out)
    print(f"merge_gds: {top.name} with {len(used)} cell masters written to {args.out}")


if __name__ == "__main__":
    main()
