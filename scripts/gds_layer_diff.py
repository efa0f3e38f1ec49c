#!/usr/bin/env python3
"""Layers whose shapes differ between two GDS files of one block, and the masks they make."""
import argparse
import hashlib
import os
import re
import sys
import time

import klayout.db as db

# Layers that become a mask of their own. Markers, boundaries, text and
# recognition layers do not.
MASK_LAYERS = {
    "Activ", "GatPoly", "Cont", "NWell", "nBuLay", "pSD", "nSD", "SalBlock", "ThickGateOx", "EXTBlock",
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "MIM", "Vmim", "Passiv",
}
MASK_PURPOSES = {"drawing", "filler", "slit"}


def fail(message):
    print(f"GDS DIFF ERROR: {message}")
    sys.exit(2)


def read_layer_names(path):
    names = {}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the layer names: {error}")
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]+)</name>", entry)
        source = re.search(r"<source>\s*(\d+)/(\d+)", entry)
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1).strip())
    if not names:
        fail(f"{path} names no layer")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    if not layers:
        fail(f"{path} has no shapes under {top.name}")
    return layout, top, layers


def region(top, layers, key, store):
    if key not in layers:
        return db.Region()
    return db.Region(top.begin_shapes_rec(layers[key]), store)


# Labels are compared as a multiset of text and place, flattened from the top.
# A digest of each cell's labels, its own and those of its instances, settles
# equal files without flattening; only a layer whose digests differ is counted
# flat.
def label_digests(layout, top):
    keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        parts = {}
        for index, key in keys.items():
            own = sorted(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))
            if own:
                parts.setdefault(key, []).append(repr(own))
        for instance in cell.each_inst():
            child = digests[instance.cell_index]
            if not child:
                continue
            placement = f"{instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"
            for key, digest in child.items():
                parts.setdefault(key, []).append(digest + placement)
        digests[cell_index] = {key: hashlib.sha256("\n".join(sorted(entries)).encode()).hexdigest()
                               for key, entries in parts.items()}
    return digests[top.cell_index()]


def flat_labels(top, layers, key):
    found = {}
    if key not in layers:
        return found
    shapes = top.begin_shapes_rec(layers[key])
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        entry = str(shapes.shape().text.transformed(shapes.trans()))
        found[entry] = found.get(entry, 0) + 1
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_gds")
    parser.add_argument("new_gds")
    parser.add_argument("--top", help="top cell of both files (default: the only top cell)")
    parser.add_argument("--allow", default="",
                        help="comma-separated layers that may differ: a name (Metal1) takes every purpose, "
                             "a name with its purpose (Metal1.pin) only that one")
    parser.add_argument("--layer-names",
                        default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    args = parser.parse_args()

    names = read_layer_names(args.layer_names)
    allowed = {word.strip() for word in args.allow.split(",") if word.strip()}
    started = time.time()
    old_layout, old_top, old_layers = read_layout(args.old_gds, args.top)
    new_layout, new_top, new_layers = read_layout(args.new_gds, args.top)
    if old_top.name != new_top.name:
        fail(f"top cells differ: {old_top.name} and {new_top.name}")
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        fail(f"database units differ: {old_layout.dbu} and {new_layout.dbu}")
    print(f"GDS DIFF {args.old_gds} ({len(old_layers)} layers) against {args.new_gds} ({len(new_layers)} layers), "
          f"top cell {old_top.name}")

    # The hierarchical store gives the same XOR as flat regions, in seconds where
    # a large layer takes minutes flat.
    store = db.DeepShapeStore()
    store.threads = 1

    print(f"  {'layer':9s} {'name':22s} {'old shapes':>11s} {'new shapes':>11s} {'xor polygons':>13s} "
          f"{'xor um2':>12s} {'labels':>7s}")
    old_label_digests = label_digests(old_layout, old_top)
    new_label_digests = label_digests(new_layout, new_top)
    changed = []
    for key in sorted(set(old_layers) | set(new_layers)):
        name = names.get(key, f"{key[0]}/{key[1]}")
        old_region = region(old_top, old_layers, key, store)
        new_region = region(new_top, new_layers, key, store)
        difference = old_region ^ new_region
        polygons = difference.count()
        area = difference.area() * old_layout.dbu ** 2
        label_changes = 0
        if old_label_digests.get(key) != new_label_digests.get(key):
            old_labels = flat_labels(old_top, old_layers, key)
            new_labels = flat_labels(new_top, new_layers, key)
            label_changes = sum(abs(old_labels.get(entry, 0) - new_labels.get(entry, 0))
                                for entry in set(old_labels) | set(new_labels))
        if polygons == 0 and label_changes == 0:
            continue
        changed.append((key, name))
        print(f"  {key[0]:>4d}/{key[1]:<4d} {name:22s} {old_region.count():11d} {new_region.count():11d} "
              f"{polygons:13d} {area:12.3f} {label_changes:7d}")

    unchanged = len(set(old_layers) | set(new_layers)) - len(changed)
    print(f"  {unchanged} layers unchanged")
    masks = sorted({name.split(".")[0] for key, name in changed
                    if "." in name and name.split(".")[0] in MASK_LAYERS and name.split(".")[1] in MASK_PURPOSES})
    print(f"changed layers: {', '.join(name for _, name in changed) if changed else 'none'}")
    print(f"masks changed: {len(masks)}{' (' + ' '.join(masks) + ')' if masks else ''}")
    print(f"compared in {time.time() - started:.0f} s")

    outside = [name for _, name in changed if name not in allowed and name.split(".")[0] not in allowed]
    if outside:
        print(f"GDS DIFF FAILED: {', '.join(outside)} outside the allowed layers ({args.allow or 'none'})")
        sys.exit(1)
    print("GDS DIFF PASSED")


if __name__ == "__main__":
    main()
