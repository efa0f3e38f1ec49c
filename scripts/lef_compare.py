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


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py REFERENCE.lef NEW.lef")
    old_size, old_pins = read_lef(sys.argv[1])
    new_size, new_pins = read_lef(sys.argv[2])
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
