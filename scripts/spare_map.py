#!/usr/bin/env python3
"""Inventory and map of the spare cells in a placed or final DEF."""
import argparse
import re
import struct
import sys
import zlib
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = die = None
    cells = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None or die is None or not cells:
        sys.exit(f"spare_map: {path} has no units, die area or placed components")
    return units, die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--png", help="map, 5 um a pixel: macros grey, spare clusters red, used ones blue and larger, "
                        "branch gates green")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used", help="ECO mapping (TSV with an instance column): clusters with a used cell blue")
    args = parser.parse_args()
    used = set()
    if args.used:
        with open(args.used) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if "instance" not in header:
                sys.exit(f"spare_map: {args.used} has no instance column")
            column = header.index("instance")
            used = {line.rstrip("\n").split("\t")[column] for line in handle if line.strip()}

    units, die, cells = read_def(args.def_file)
    cells = [cell for cell in cells if not cell[1].startswith(("sg13g2_fill", "sg13g2_decap"))]
    spares = [cell for cell in cells if cell[0].startswith(args.prefix)]
    if not spares:
        sys.exit(f"spare_map: no instance named {args.prefix}* in {args.def_file}")
    clusters = {}
    used_clusters = set()
    gates = [cell for cell in spares if cell[0].startswith(args.prefix + "gate_")]
    spares = [cell for cell in spares if not cell[0].startswith(args.prefix + "gate_")]
    for name, master, x, y in spares:
        cluster = re.match(re.escape(args.prefix) + r"(\d+)", name)
        if not cluster:
            sys.exit(f"spare_map: {name} names no cluster")
        clusters.setdefault(int(cluster.group(1)), []).append((x, y))
        if name in used:
            used_clusters.add(int(cluster.group(1)))
    missing = {name for name in used if name.startswith(args.prefix)} - {name for name, _, _, _ in spares}
    if missing:
        sys.exit(f"spare_map: used cells not in the layout: {', '.join(sorted(missing))}")
    if args.used:
        print(f"SPARES used: {sum(1 for name, _, _, _ in spares if name in used)} cells in {len(used_clusters)} clusters")
    masters = Counter(master for _, master, _, _ in spares)
    print(f"SPARES {len(spares)} cells in {len(clusters)} clusters, {100.0 * len(spares) / len(cells):.2f} % of "
          f"{len(cells)} placed instances without fill")
    for master, count in sorted(masters.items()):
        print(f"  {master:24s} {count}")
    if gates:
        print(f"SPARE branch cells {len(gates)}, {sum(1 for cell in gates if 'slgcp' in cell[1])} clock gates")

    if args.png:
        scale = 5 * units
        width = (die[2] - die[0]) // scale + 1
        height = (die[3] - die[1]) // scale + 1
        pixels = [[(255, 255, 255)] * width for _ in range(height)]
        for _, master, x, y in cells:
            if master.startswith("RM_IHPSG13_2P_1024"):
                size = (int(685.49 / 5), int(385.37 / 5))
            elif master.startswith("RM_IHPSG13_2P_512"):
                size = (int(685.49 / 5), int(219.77 / 5))
            elif master.startswith("RM_IHPSG13_2P_256"):
                size = (int(702.83 / 5), int(136.97 / 5))
            else:
                continue
            for row in range(max(0, y // scale), min(height, y // scale + size[1])):
                for column in range(max(0, x // scale), min(width, x // scale + size[0])):
                    pixels[height - 1 - row][column] = (170, 170, 170)
        for number, members in clusters.items():
            cx = sum(x for x, _ in members) // len(members) // scale
            cy = sum(y for _, y in members) // len(members) // scale
            reach, colour = (4, (0, 60, 220)) if number in used_clusters else (2, (200, 0, 0))
            for row in range(cy - reach, cy + reach + 1):
                for column in range(cx - reach, cx + reach + 1):
                    if 0 <= row < height and 0 <= column < width:
                        pixels[height - 1 - row][column] = colour
        for _, master, x, y in gates:
            if "slgcp" not in master:
                continue
            for row in range(y // scale - 3, y // scale + 4):
                for column in range(x // scale - 3, x // scale + 4):
                    if 0 <= row < height and 0 <= column < width:
                        pixels[height - 1 - row][column] = (0, 160, 60)
        write_png(args.png, width, height, pixels)
        print(f"SPARE MAP {args.png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
