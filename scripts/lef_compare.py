#!/usr/bin/env python3
"""Compare the outline and the pins of two abstracts: name, direction, use, layer and shapes."""
import re
import sys


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            words = line.rstrip(";").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": set()}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT":
                if layer is None or len(words) != 5:
                    sys.exit(f"lef_compare: {path}:{number}: unread shape: {line}")
                pin["shapes"].add((layer, *(round(float(value), 3) for value in words[1:5])))
            elif in_port and words[0] == "END":
                in_port = False
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in pins:
                pin = None
            elif in_port:
                sys.exit(f"lef_compare: {path}:{number}: unread line in a port: {line}")
    if size is None or not pins:
        sys.exit(f"lef_compare: {path} has no SIZE or no pin")
    return size, pins


def edge_and_place(pin, size):
    """The edge that a signal pin's shapes touch and the centre along it."""
    edges = set()
    along = []
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        touches = [name for name, hit in (("west", x0 <= 0.0), ("east", x1 >= size[0]),
                                           ("south", y0 <= 0.0), ("north", y1 >= size[1])) if hit]
        edges.update(touches)
        along.append((x0 + x1) / 2 if touches[:1] in (["south"], ["north"]) else (y0 + y1) / 2)
    if len(edges) != 1:
        return None, None
    return edges.pop(), min(along)


def compare_moved(old_size, old_pins, new_size, new_pins):
    """Same pins, directions, uses, layers, edges and order along each edge; positions may move."""
    faults = []
    moves = {}
    order = {}
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins or name not in old_pins:
            faults.append(f"{name}: {'missing' if name not in new_pins else 'not in the reference'}")
            continue
        old, new = old_pins[name], new_pins[name]
        if (old["direction"], old["use"]) != (new["direction"], new["use"]):
            faults.append(f"{name}: {new['direction']} {new['use']}, reference {old['direction']} {old['use']}")
        # A supply pin's straps scale with the outline, so only their layers must match.
        if old["use"] in ("POWER", "GROUND") or new["use"] in ("POWER", "GROUND"):
            if {shape[0] for shape in old["shapes"]} != {shape[0] for shape in new["shapes"]}:
                faults.append(f"{name}: layers differ")
            continue
        if sorted(shape[0] for shape in old["shapes"]) != sorted(shape[0] for shape in new["shapes"]):
            faults.append(f"{name}: layers differ")
        old_edge, old_place = edge_and_place(old, old_size)
        new_edge, new_place = edge_and_place(new, new_size)
        if old_edge is None or new_edge is None or old_edge != new_edge:
            faults.append(f"{name}: edge {new_edge}, reference {old_edge}")
            continue
        moves.setdefault(new_edge, []).append(new_place - old_place)
        order.setdefault(new_edge, []).append((old_place, new_place, name))
    for edge, entries in order.items():
        by_old = [name for _, _, name in sorted(entries, key=lambda entry: (entry[0], entry[2]))]
        by_new = [name for _, _, name in sorted(entries, key=lambda entry: (entry[1], entry[2]))]
        if by_old != by_new:
            first = next(index for index, pair in enumerate(zip(by_old, by_new)) if pair[0] != pair[1])
            faults.append(f"{edge} edge: order differs from {by_old[first]}")
    return faults, moves


def main():
    moved = "--moved" in sys.argv[1:]
    paths = [argument for argument in sys.argv[1:] if argument != "--moved"]
    if len(paths) != 2:
        sys.exit("usage: lef_compare.py [--moved] REFERENCE.lef NEW.lef")
    old_size, old_pins = read_lef(paths[0])
    new_size, new_pins = read_lef(paths[1])
    if moved:
        faults, moves = compare_moved(old_size, old_pins, new_size, new_pins)
        for fault in faults[:20]:
            print(f"LEF COMPARE FAIL {fault}")
        if faults:
            sys.exit(f"LEF COMPARE FAILED: {len(faults)} differences")
        for edge in ("north", "south", "west", "east"):
            if edge in moves:
                values = moves[edge]
                print(f"LEF COMPARE {edge} edge: {len(values)} pins in the same order, moved {min(values):+.2f} to "
                      f"{max(values):+.2f} um along it")
        print(f"LEF COMPARE PASSED: outline {old_size[0]} x {old_size[1]} um to {new_size[0]} x {new_size[1]} um, "
              f"{len(new_pins)} pins with the same names, directions, layers, edges and order")
        return
    faults = []
    if old_size != new_size:
        faults.append(f"outline {new_size[0]} x {new_size[1]}, reference {old_size[0]} x {old_size[1]}")
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            faults.append(f"{name}: missing")
        elif name not in old_pins:
            faults.append(f"{name}: not in the reference")
        elif old_pins[name] != new_pins[name]:
            faults.append(f"{name}: {sorted(new_pins[name]['shapes'])} {new_pins[name]['direction']}, "
                          f"reference {sorted(old_pins[name]['shapes'])} {old_pins[name]['direction']}")
    for fault in faults[:20]:
        print(f"LEF COMPARE FAIL {fault}")
    if faults:
        sys.exit(f"LEF COMPARE FAILED: {len(faults)} differences")
    shapes = sum(len(pin["shapes"]) for pin in new_pins.values())
    print(f"LEF COMPARE PASSED: outline {new_size[0]} x {new_size[1]} um, {len(new_pins)} pins, {shapes} shapes equal")


if __name__ == "__main__":
    main()
