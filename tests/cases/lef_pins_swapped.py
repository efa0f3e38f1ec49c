#!/usr/bin/env python3
"""Copy an abstract with the port shapes of two pins exchanged, so that their order along the edge changes."""
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: lef_pins_swapped.py IN.lef OUT.lef PIN_A PIN_B")
    source, target, first, second = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()
    ports = {}
    pin = None
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["PORT"] and pin in (first, second):
            start = index
        elif words == ["END"] and start is not None:
            ports[pin] = (start, index)
            start = None
    if set(ports) != {first, second}:
        sys.exit(f"lef_pins_swapped: ports of {first} and {second} not both found")
    (a0, a1), (b0, b1) = sorted(ports.values())
    swapped = lines[:a0] + lines[b0:b1 + 1] + lines[a1 + 1:b0] + lines[a0:a1 + 1] + lines[b1 + 1:]
    with open(target, "w") as handle:
        handle.writelines(swapped)
    print(f"swapped the ports of {first} and {second}")


if __name__ == "__main__":
    main()
