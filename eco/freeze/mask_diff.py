#!/usr/bin/env python3
# ============================================================================
# mask_diff.py : layer-by-layer comparison of two GDS files
# ============================================================================
"""Flattens every layer of both layouts, takes their XOR, and lists the
layers on which they differ, named from the kit's layer properties. Texts
are compared as strings and places. Fails when a layer outside the allowed
list differs."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    return names


def texts(layout, index):
    found = set()
    if index is None:
        return found
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = kdb.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, help="layer properties file of the kit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--may-differ", default="", help="layers that a metal change may alter, by name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    layouts = []
    for path in (args.before, args.after):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit(f"mask_diff: database units differ ({layouts[0].dbu} and {layouts[1].dbu})")
    keys = sorted({(info.layer, info.datatype) for layout in layouts
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})

    store = kdb.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in keys:
        regions, labels = [], []
        for layout in layouts:
            index = layout.find_layer(*key)
            regions.append(kdb.Region() if index is None else kdb.Region(layout.top_cell().begin_shapes_rec(index), store))
            labels.append(texts(layout, index))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        polygons = 0 if difference.is_empty() else difference.count()
        label_changes = len(labels[0] ^ labels[1])
        rows.append((key, names.get(key, "unnamed"), polygons, area, label_changes))

    changed = [row for row in rows if row[2] or row[4]]
    with open(args.out, "w") as out:
        out.write(f"# Layers of {args.after} that differ from {args.before}\n")
        out.write(f"{'layer':<10} {'name':<22} {'xor polygons':>13} {'xor area um2':>14} {'texts':>7}\n")
        for key, name, polygons, area, label_changes in rows:
            out.write(f"{key[0]:>4}/{key[1]:<5} {name:<22} {polygons:>13} {area:>14.3f} {label_changes:>7}\n")
        out.write(f"# {len(changed)} of {len(rows)} layers differ: "
                  + (", ".join(row[1] for row in changed) if changed else "none") + "\n")
    print(open(args.out).read(), end="")

    allowed = set(args.may_differ.split())
    outside = [row[1] for row in changed if row[1].split(".")[0] not in allowed]
    if outside:
        print(f"MASKS FAIL: {len(outside)} layers differ outside {' '.join(sorted(allowed))}: {', '.join(outside)}")
        sys.exit(1)
    print(f"MASKS PASS: {len(changed)} layers differ, all of them in {' '.join(sorted(allowed))}")


if __name__ == "__main__":
    main()
