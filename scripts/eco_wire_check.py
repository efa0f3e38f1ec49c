"""Compares the signal wiring of two DEF files net by net and holds an ECO to its rules.

Run with the Python that has the klayout module:
  $PYTHON_EXE scripts/eco_wire_check.py START.def ECO.def --lef TECH.lef --mapping eco/mapping.tsv
"""
import argparse
import csv
import re
import sys

import pya

from def_nets import Layout

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_def(path, lef):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [lef]
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_special_routing = False
    config.produce_pins = False
    config.produce_obstructions = False
    config.produce_cell_outlines = False
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def wiring(layout):
    """Per layer a map net -> Region, and the set of vias as (name, x, y)."""
    top = layout.top_cell()
    by_name = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 0 and info.name in ROUTING_LAYERS:
            by_name[info.name] = index
    if not by_name:
        sys.exit("eco_wire_check: no routing layers read")
    wires = {}
    for name, index in by_name.items():
        nets = {}
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net is None:
                continue
            nets.setdefault(net, pya.Region()).insert(shape.polygon)
        wires[name] = nets
    # A via goes by its cut layer and place, so a via of another enclosure on the
    # same cut counts as kept.
    cuts = {}
    vias = {}
    for instance in top.each_inst():
        cell_name = layout.cell(instance.cell_index).name
        if not cell_name.startswith("VIA_"):
            continue
        if cell_name not in cuts:
            names = [name for name in via_layers(layout, instance.cell_index) if name.startswith(("Via", "TopVia"))]
            cuts[cell_name] = names[0] if names else cell_name
        vias[(cuts[cell_name], instance.trans.disp.x, instance.trans.disp.y)] = cell_name
    return wires, vias, cuts


def via_owners(path):
    """Via name and place -> net, from the wiring statements of the NETS section."""
    owners = {}
    section = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            net = text.split()[1].replace("\\", "")
            for element in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", text)[1:]:
                x = y = None
                for point, name in re.findall(r"\(\s*([-\d*]+\s+[-\d*]+)(?:\s+-?\d+)?\s*\)|\b(Via\w+)\b", element):
                    if point:
                        px, py = point.split()
                        x = x if px == "*" else int(px)
                        y = y if py == "*" else int(py)
                    elif x is not None:
                        owners[("VIA_" + name, x, y)] = net
    return owners


def via_layers(layout, cell_index):
    cell = layout.cell(cell_index)
    names = []
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            names.append(layout.get_info(index).name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--allow", default="Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3",
                        help="layers on which wiring may change")
    parser.add_argument("--report", help="output TSV, one row per changed net and layer")
    args = parser.parse_args()
    allowed = set(args.allow.split(","))

    rows = list(csv.DictReader(open(args.mapping), delimiter="\t"))
    if not rows or "net" not in rows[0]:
        sys.exit("eco_wire_check: the mapping has no net column")

    start = read_def(args.start_def, args.lef)
    eco = read_def(args.eco_def, args.lef)
    start_wires, start_vias, start_cuts = wiring(start)
    eco_wires, eco_vias, eco_cuts = wiring(eco)

    # CHANGED NETS
    # Metal is compared as area; a via by its name and place, and counted to the
    # net whose wire holds its centre on either side.
    changes = {}
    for layer in ROUTING_LAYERS:
        before, after = start_wires.get(layer, {}), eco_wires.get(layer, {})
        for net in set(before) | set(after):
            old = before.get(net, pya.Region())
            new = after.get(net, pya.Region())
            removed = (old - new).area() / 1e6
            added = (new - old).area() / 1e6
            if removed > 0 or added > 0:
                changes.setdefault(net, {})[layer] = [removed, added]

    owners = {}
    for side, path, cuts in (("removed", args.start_def, start_cuts), ("added", args.eco_def, eco_cuts)):
        owners[side] = {(cuts.get(name, name), x, y): net for (name, x, y), net in via_owners(path).items()}
    unowned = 0
    swapped = 0
    for side, vias, others in (("removed", start_vias, eco_vias), ("added", eco_vias, start_vias)):
        for key, cell_name in vias.items():
            if key in others:
                if side == "removed" and others[key] != cell_name:
                    swapped += 1
                continue
            net = owners[side].get(key)
            if net is None:
                unowned += 1
                net = "(no net)"
            counts = changes.setdefault(net, {}).setdefault(key[0], [0, 0])
            counts[0 if side == "removed" else 1] += 1
    print(f"vias of another enclosure on a kept cut: {swapped}")

    # RULES
    # A net that only gains pins keeps every wire and via that it had.
    connections = Layout(args.start_def)
    mapped = {row["net"] for row in rows}
    losing = {connections.pins_of.get(row["instance"], {}).get(row["pin"]) for row in rows} - {None}
    gaining = {net for net in mapped if net in connections.nets} - losing
    faults = []
    for net, layers in sorted(changes.items()):
        if net not in mapped | losing:
            faults.append(f"{net}: changed, but the mapping does not change it ({', '.join(sorted(layers))})")
        if net in gaining:
            lost = [layer for layer, (removed, _) in layers.items() if removed > 0]
            if lost:
                faults.append(f"{net}: only gains pins, but lost wire or vias on {', '.join(sorted(lost))}")
        for layer, (removed, added) in layers.items():
            if layer not in allowed:
                faults.append(f"{net}: {layer} changed (removed {removed:g}, added {added:g})")
    print(f"nets rerouted: {len(changes)}")
    for net, layers in sorted(changes.items()):
        text = "  ".join(f"{layer} -{removed:g}/+{added:g}" for layer, (removed, added) in sorted(layers.items()))
        print(f"  {net}: {text}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("net\tlayer\tremoved\tadded\n")
            for net, layers in sorted(changes.items()):
                for layer, (removed, added) in sorted(layers.items()):
                    handle.write(f"{net}\t{layer}\t{removed:g}\t{added:g}\n")
    if unowned:
        faults.append(f"{unowned} changed vias lie on no net's wire")
    for fault in faults:
        print(f"FAIL {fault}")
    print("WIRE CHECK " + ("FAILED" if faults else "PASSED"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
