"""Checks an ECO mapping file against the start layout and counts the nets that it changes."""
import argparse
import csv
import math
import sys

from def_nets import Layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mapping")
    parser.add_argument("def_file")
    parser.add_argument("--new-prefix", default="eco_")
    parser.add_argument("--table", help="output TSV of the used cells with their roles and places")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    rows = list(csv.DictReader(open(args.mapping), delimiter="\t"))
    if not rows or set(rows[0]) != {"instance", "pin", "net", "role"}:
        sys.exit("eco_mapping: expected columns instance, pin, net, role")

    errors = []
    gained, lost, new = {}, {}, {}
    for number, row in enumerate(rows, start=2):
        instance, pin, net = row["instance"], row["pin"], row["net"]
        if instance not in layout.components:
            errors.append(f"line {number}: no instance {instance}")
            continue
        old = layout.pins_of.get(instance, {}).get(pin)
        if net.startswith(args.new_prefix):
            if net in layout.nets:
                errors.append(f"line {number}: new net {net} exists already")
            new.setdefault(net, []).append((instance, pin))
        elif net not in layout.nets:
            errors.append(f"line {number}: no net {net}")
            continue
        else:
            gained.setdefault(net, []).append((instance, pin))
        if old == net:
            errors.append(f"line {number}: {instance}/{pin} is on {net} already")
        if old is not None:
            lost.setdefault(old, []).append((instance, pin))
    if errors:
        sys.exit("eco_mapping: " + "\n".join(errors))

    # A net that ends with only its driver counts too: its wire goes.
    for net, pins in new.items():
        drivers = [p for p in pins if p[1] in ("X", "Y", "Q", "Q_N")]
        if len(drivers) != 1 or len(pins) < 2:
            errors.append(f"new net {net}: {len(drivers)} drivers and {len(pins)} pins")
    if errors:
        sys.exit("eco_mapping: " + "\n".join(errors))
    changed = set(new) | set(gained) | set(lost)
    ties = {net for net in lost if net.endswith("_high")}
    print(f"mapping rows: {len(rows)}")
    print(f"new nets: {len(new)}")
    print(f"2.0 nets gaining pins: {len(set(gained))}")
    print(f"2.0 nets losing pins: {len(set(lost))} ({len(ties)} tie nets)")
    print(f"changed nets: {len(changed)}")

    if args.table:
        cells = {}
        for row in rows:
            cells.setdefault(row["instance"], row["role"])
        with open(args.table, "w") as handle:
            handle.write("instance\tmaster\tx_um\ty_um\trole\n")
            for instance, role in cells.items():
                x, y = layout.location(instance)
                handle.write(f"{instance}\t{layout.components[instance][0]}\t{x:.2f}\t{y:.2f}\t{role}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
