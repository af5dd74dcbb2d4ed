#!/usr/bin/env python3
# GDS merge

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"merge_gds: FAIL {message}")
    sys.exit(1)


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def def_design(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                return words[1]
            if words[:1] == ["COMPONENTS"]:
                break
    fail(f"{path} has no DESIGN line")


def def_components(path):
    count = None
    masters = {}
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS "):
                count = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                masters[master] = masters.get(master, 0) + 1
    if count is None:
        fail(f"{path} has no COMPONENTS section")
    return count, masters


def metal_layers(layout):
    # Pin shapes sit on datatype 251, the drawn metal on 0, and labels on 2
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cell and macro layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--abstract", default="",
                        help="regular expression of macros without a layout, which keep their LEF outline")
    parser.add_argument("--top", required=True,
                        help="top cell of the written layout, which may be named apart from the DEF's design")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.lyt] + args.lef + args.gds:
        if not os.path.isfile(path):
            fail(f"{path} not found")

    # Read the DEF with the platform's layer map and the LEF views
    print(f"merge_gds: reading {args.def_file}")
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    # Take every macro's outline from its LEF, so that one without a layout is no empty ghost cell.
    # Its LEF pins stay out: the deck reads them as metal, and their 24 nm stubs break the M4 width and spacing rules.
    config.macro_resolution_mode = 1
    config.produce_lef_pins = False
    config.produce_lef_labels = False
    # Leave the channel fences and placement blockages out, since the layer map has no layer for them
    config.produce_regions = False
    config.produce_placement_blockages = False
    via_prefix = config.via_cellname_prefix
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    design = def_design(args.def_file)
    top = layout.cell(design)
    if top is None:
        fail(f"no cell {design} in {args.def_file}")
    if args.top != design and layout.cell(args.top) is not None:
        fail(f"the design already holds a cell {args.top}, which the top cell cannot take as its name")

    # Find which cells the layout files provide
    provided = set()
    for path in args.gds:
        names = cell_names(path)
        print(f"merge_gds: {path} holds {len(names)} cells")
        provided |= names
    abstract = re.compile(args.abstract) if args.abstract else None

    # Empty every cell that a layout file provides, keep vias and allowed abstracts, stop on the rest
    kept = []
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith(via_prefix):
            continue
        if cell.name in provided:
            cell.clear()
        elif abstract and abstract.fullmatch(cell.name):
            kept.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        fail(f"{len(missing)} cells have no layout, first {sorted(missing)[:5]}")
    for name in kept:
        print(f"merge_gds: {name} has no layout in the kit and keeps its LEF outline")

    # Load the cell layouts into the emptied cells
    for path in args.gds:
        layout.read(path)

    # Draw the block's pins as metal too, and label them on the pin layer as the cells are
    layers = metal_layers(layout)
    pins = 0
    for (number, datatype), index in list(layers.items()):
        if datatype != 251:
            continue
        drawn = layout.layer(number, 0)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon():
                top.shapes(drawn).insert(shape)
                pins += 1
        label_index = layers.get((number, 2))
        if label_index is not None:
            for shape in top.shapes(label_index).each(db.Shapes.STexts):
                top.shapes(index).insert(shape)
    print(f"merge_gds: {pins} pin shapes of {design} drawn on their metal layers")

    # Keep only the design's tree, with the design as the top cell under the name asked for
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Write without time stamps, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"merge_gds: wrote {args.out}")

    # Check that the result opens, has one top cell, every component and no empty cell
    check = db.Layout()
    check.read(args.out)
    tops = [cell.name for cell in check.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, expected {args.top}")
    check_top = check.cell(args.top)
    instances = {}
    for instance in check_top.each_inst():
        name = instance.cell.name
        if not name.startswith(via_prefix):
            instances[name] = instances.get(name, 0) + 1
    count, masters = def_components(args.def_file)
    placed = sum(instances.values())
    if placed != count:
        fail(f"{placed} cell instances, the DEF has {count} components")
    for master, number in masters.items():
        if instances.get(master, 0) != number:
            fail(f"{instances.get(master, 0)} instances of {master}, the DEF has {number}")
    empty = [cell.name for cell in check.each_cell() if cell.bbox().empty()]
    if empty:
        fail(f"{len(empty)} empty cells, first {sorted(empty)[:5]}")
    print(f"merge_gds: {args.out} opens with top cell {args.top}, {placed} instances of {len(instances)} cells "
          f"as in the DEF, {check.cells()} cells in all, none empty")
    print("merge_gds: PASS")


if __name__ == "__main__":
    main()
