"""Lists every spare cell of a layout with its function, domain and distances to the ECO's logic."""
import argparse
import math
import re
import sys

from def_nets import Layout

FUNCTIONS = {"flop0": "flop", "flop1": "flop", "nand2": "nand2", "nor2": "nor2", "mux2": "mux2",
             "inv0": "inv", "inv1": "inv", "ao21": "a21o", "buf": "buf"}
CLOCK_PORTS = ("clk_hist", "clk_ro", "clk_ahb")


def cell_sizes(lef_path):
    sizes = {}
    name = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def clock_domain(layout, net):
    seen = set()
    while net not in CLOCK_PORTS:
        if net in seen or net not in layout.driver:
            return "none"
        seen.add(net)
        instance, _ = layout.driver[net]
        if instance == "PIN":
            return "none"
        pins = layout.pins_of[instance]
        net = pins.get("A", pins.get("CLK"))
        if net is None:
            return "none"
    return net


def reset_root(layout, net):
    """Follows a reset net up through buffers to the flop or port that drives it."""
    while True:
        instance, _ = layout.driver.get(net, ("PIN", ""))
        if instance == "PIN":
            return net
        master = layout.components[instance][0]
        if not re.match(r"sg13g2_(buf|inv)_", master):
            return net
        net = layout.pins_of[instance]["A"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--anchor", action="append", default=[], metavar="NAME=REGEX",
                        help="instances whose centre gives a reference point")
    parser.add_argument("--reset", action="append", default=[], metavar="NAME=INSTANCE/PIN",
                        help="a reset pin whose tree's leaves are listed")
    parser.add_argument("--spares", required=True, help="output TSV of spare cells")
    parser.add_argument("--leaves", required=True, help="output TSV of reset leaves")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    sizes = cell_sizes(args.lef)

    def centre(instance):
        master, x, y, _ = layout.components[instance]
        width, height = sizes[master]
        return layout.um(x) + width / 2, layout.um(y) + height / 2

    anchors = {}
    for item in args.anchor:
        name, pattern = item.split("=", 1)
        members = [instance for instance in layout.components if re.search(pattern, instance)]
        if not members:
            sys.exit(f"eco_survey: anchor {name} matches no instance")
        points = [centre(instance) for instance in members]
        anchors[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        print(f"anchor {name}: {len(members)} cells, centre ({anchors[name][0]:.1f}, {anchors[name][1]:.1f}) um")

    # SPARE CELLS
    rows = []
    for instance, (master, _, _, _) in layout.components.items():
        match = re.fullmatch(r"spare_(\d+)_(\w+)", instance)
        if not match or match.group(2) not in FUNCTIONS:
            continue
        x, y = centre(instance)
        function = FUNCTIONS[match.group(2)]
        domain = clock_domain(layout, layout.pins_of[instance].get("CLK", "")) if function == "flop" else ""
        distances = [math.hypot(x - ax, y - ay) for ax, ay in anchors.values()]
        rows.append((int(match.group(1)), instance, function, master, x, y, domain, distances))
    if not rows:
        sys.exit("eco_survey: no spare cells found")
    rows.sort(key=lambda row: (row[0], row[1]))
    with open(args.spares, "w") as handle:
        handle.write("\t".join(["cluster", "instance", "function", "master", "x_um", "y_um", "domain"]
                               + [f"to_{name}_um" for name in anchors]) + "\n")
        for cluster, instance, function, master, x, y, domain, distances in rows:
            handle.write("\t".join([str(cluster), instance, function, master, f"{x:.2f}", f"{y:.2f}", domain]
                                   + [f"{d:.1f}" for d in distances]) + "\n")
    flops = [row for row in rows if row[2] == "flop"]
    for domain in sorted({row[6] for row in flops}):
        print(f"spare flops on {domain}: {sum(1 for row in flops if row[6] == domain)}")
    print(f"spare cells: {len(rows)} in {len({row[0] for row in rows})} clusters")

    # RESET LEAVES
    with open(args.leaves, "w") as handle:
        handle.write("tree\troot\tleaf_net\tloads\tx_um\ty_um\t" + "\t".join(f"to_{name}_um" for name in anchors) + "\n")
        for item in args.reset:
            name, pin_path = item.split("=", 1)
            instance, pin = pin_path.rsplit("/", 1)
            if instance not in layout.pins_of or pin not in layout.pins_of[instance]:
                sys.exit(f"eco_survey: reset pin {pin_path} not found")
            root = reset_root(layout, layout.pins_of[instance][pin])
            leaves, stack = [], [root]
            while stack:
                net = stack.pop()
                buffers = [load for load in layout.loads(net)
                           if load[0] != "PIN" and re.match(r"sg13g2_(buf|inv)_", layout.components[load[0]][0])]
                if buffers:
                    stack.extend(layout.pins_of[load[0]][[p for p in layout.pins_of[load[0]] if p in ("X", "Y")][0]]
                                 for load in buffers)
                if len(buffers) < len(layout.loads(net)):
                    leaves.append(net)
            for net in sorted(leaves):
                loads = layout.loads(net)
                points = [centre(i) for i, _ in loads if i != "PIN"]
                x = sum(p[0] for p in points) / len(points)
                y = sum(p[1] for p in points) / len(points)
                distances = [math.hypot(x - ax, y - ay) for ax, ay in anchors.values()]
                handle.write("\t".join([name, root, net, str(len(loads)), f"{x:.1f}", f"{y:.1f}"]
                                       + [f"{d:.1f}" for d in distances]) + "\n")
            print(f"reset tree {name} (root {root}): {len(leaves)} leaf nets")


if __name__ == "__main__":
    main()
