#!/usr/bin/env python3
# GDS geometry comparison

import argparse
import sys
import time

import klayout.db as db


def read_top(path, name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(name)
    if top is None:
        raise ValueError(f"{path} has no cell {name}")
    return layout, top


def layers_of(layout, top):
    """Layer index of every layer and datatype that holds a shape or label in the top cell's tree."""
    found = {}
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


def labels(top, index):
    if index is None:
        return []
    return sorted(str(shape.text) for shape in top.shapes(index).each(db.Shapes.STexts))


def instance_text(instance):
    text = f"{instance.cell.name} {instance.cplx_trans}"
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


def content(layout, cell):
    """Shapes by layer and instances of one cell, as sorted text, so that two layouts can be compared."""
    shapes = {}
    for index in layout.layer_indexes():
        found = sorted(str(shape) for shape in cell.shapes(index).each())
        if found:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = found
    return shapes, sorted(instance_text(instance) for instance in cell.each_inst())


def child_cells(layout, top):
    return {layout.cell(index).name: layout.cell(index) for index in top.called_cells()}


def main():
    parser = argparse.ArgumentParser(description="Check that two GDS files hold the same geometry under two top cells")
    parser.add_argument("gds_a")
    parser.add_argument("top_a")
    parser.add_argument("gds_b")
    parser.add_argument("top_b")
    parser.add_argument("--threads", type=int, default=4, help="threads of the hierarchical XOR")
    args = parser.parse_args()

    results = []

    def report(passed, text):
        results.append(passed)
        print(f"compare_gds: {'PASS' if passed else 'FAIL'} {text}", flush=True)

    # Read both layouts
    start = time.time()
    try:
        print(f"compare_gds: reading {args.gds_a}, top cell {args.top_a}", flush=True)
        layout_a, top_a = read_top(args.gds_a, args.top_a)
        print(f"compare_gds: reading {args.gds_b}, top cell {args.top_b}", flush=True)
        layout_b, top_b = read_top(args.gds_b, args.top_b)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"compare_gds: FAIL the comparison could not run: {error}")
        return 1

    # Compare the database unit, the layers and the outline
    report(layout_a.dbu == layout_b.dbu, f"database unit {layout_a.dbu} um and {layout_b.dbu} um")
    layers_a = layers_of(layout_a, top_a)
    layers_b = layers_of(layout_b, top_b)
    only_a = sorted(set(layers_a) - set(layers_b))
    only_b = sorted(set(layers_b) - set(layers_a))
    report(not only_a and not only_b, f"layers: {len(layers_a)} and {len(layers_b)} layer/datatype pairs"
           + (f", only in {args.top_a}: {only_a}" if only_a else "")
           + (f", only in {args.top_b}: {only_b}" if only_b else ""))
    report(top_a.bbox() == top_b.bbox(), f"bounding box {top_a.bbox()} and {top_b.bbox()}")

    # XOR the flattened top cells layer by layer, and compare the labels that the top cells hold
    # The XOR runs on the hierarchy, since a flat XOR of the fin layers took over 15 s a layer.
    store = db.DeepShapeStore()
    store.threads = args.threads
    for layer in sorted(set(layers_a) | set(layers_b)):
        index_a = layers_a.get(layer)
        index_b = layers_b.get(layer)
        region_a = db.Region(top_a.begin_shapes_rec(index_a), store) if index_a is not None else db.Region()
        region_b = db.Region(top_b.begin_shapes_rec(index_b), store) if index_b is not None else db.Region()
        difference = region_a ^ region_b
        labels_a = labels(top_a, index_a)
        labels_b = labels(top_b, index_b)
        text = f"layer {layer[0]}/{layer[1]}: {region_a.count()} and {region_b.count()} shapes flat, "
        if difference.is_empty():
            text += "XOR empty"
        else:
            box = difference.bbox()
            text += (f"XOR holds {difference.count()} shapes over {box.width() * layout_a.dbu:.3f} x "
                     f"{box.height() * layout_a.dbu:.3f} um at {box.left * layout_a.dbu:.3f} "
                     f"{box.bottom * layout_a.dbu:.3f} um")
        text += f", {len(labels_a)} and {len(labels_b)} labels on the top cell"
        if labels_a != labels_b:
            text += ", labels differ"
        report(difference.is_empty() and labels_a == labels_b, text)

    # Compare the child cells by name, then the shapes and instances of each
    children_a = child_cells(layout_a, top_a)
    children_b = child_cells(layout_b, top_b)
    only_a = sorted(set(children_a) - set(children_b))
    only_b = sorted(set(children_b) - set(children_a))
    report(not only_a and not only_b, f"child cells: {len(children_a)} and {len(children_b)} by name"
           + (f", only in {args.top_a}: {only_a[:5]}" if only_a else "")
           + (f", only in {args.top_b}: {only_b[:5]}" if only_b else ""))
    common = sorted(set(children_a) & set(children_b))
    differing = [name for name in common
                 if content(layout_a, children_a[name]) != content(layout_b, children_b[name])]
    report(not differing, f"child cell contents: {len(common) - len(differing)} of {len(common)} cells with the same "
           f"shapes and instances" + (f", differing: {differing[:5]}" if differing else ""))

    # Compare the placements in the top cells
    placements_a = sorted(instance_text(instance) for instance in top_a.each_inst())
    placements_b = sorted(instance_text(instance) for instance in top_b.each_inst())
    report(placements_a == placements_b, f"top cell instances: {len(placements_a)} and {len(placements_b)}"
           + (", placements differ" if placements_a != placements_b else ", the same placements"))

    failed = results.count(False)
    elapsed = time.time() - start
    if failed:
        print(f"compare_gds: FAIL {failed} of {len(results)} items differ between {args.top_a} in {args.gds_a} and "
              f"{args.top_b} in {args.gds_b} ({elapsed:.0f} s)")
        return 1
    print(f"compare_gds: PASS {args.top_b} in {args.gds_b} holds the geometry of {args.top_a} in {args.gds_a}, "
          f"{len(results)} items ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
