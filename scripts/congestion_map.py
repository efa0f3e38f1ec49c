#!/usr/bin/env python3
"""GCell usage of a global route by region, and a picture of it."""
import argparse
import csv
import os
import struct
import sys
import zlib

import numpy

HALO = 20.0
LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")


def fail(message):
    print(f"CONGESTION MAP ERROR: {message}")
    sys.exit(2)


def read_csv(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# Blue through green and yellow to red from 0 to 100 %, magenta above
def colour(fraction):
    stops = numpy.array([[40, 40, 160], [40, 160, 200], [60, 180, 60], [230, 220, 40], [220, 40, 30]], float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    result = stops[low] * (1 - weight) + stops[low + 1] * weight
    result[fraction > 1.0] = [230, 0, 230]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder with gcells.csv and macros.csv from scripts/congestion_map.tcl")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--scale", type=int, default=2, help="pixels per GCell")
    parser.add_argument("--bound", action="append", default=[], metavar="REGION=COUNT",
                        help="most GCells at 100 %% allowed in a region")
    args = parser.parse_args()
    bounds = {}
    for text in args.bound:
        name, _, count = text.rpartition("=")
        if not name or not count.isdigit():
            fail(f"unread bound {text}")
        bounds[name] = int(count)

    gcells = read_csv(os.path.join(args.folder, "gcells.csv"))
    macros = read_csv(os.path.join(args.folder, "macros.csv"))
    if len(macros) != 12:
        fail(f"{len(macros)} macros, 12 expected")

    # GRID
    xs = sorted({float(row["x0"]) for row in gcells})
    ys = sorted({float(row["y0"]) for row in gcells})
    x_index = {x: i for i, x in enumerate(xs)}
    y_index = {y: j for j, y in enumerate(ys)}
    usage = {layer: numpy.zeros((len(ys), len(xs))) for layer in LAYERS}
    capacity = {layer: numpy.zeros((len(ys), len(xs))) for layer in LAYERS}
    x1 = numpy.zeros(len(xs))
    y1 = numpy.zeros(len(ys))
    for row in gcells:
        if row["layer"] not in usage:
            fail(f"unexpected layer {row['layer']}")
        i = x_index[float(row["x0"])]
        j = y_index[float(row["y0"])]
        usage[row["layer"]][j, i] = float(row["usage"])
        capacity[row["layer"]][j, i] = float(row["capacity"])
        x1[i] = float(row["x1"])
        y1[j] = float(row["y1"])
    centre_x = (numpy.array(xs) + x1) / 2
    centre_y = (numpy.array(ys) + y1) / 2
    fraction = {layer: numpy.divide(usage[layer], capacity[layer], out=numpy.zeros_like(usage[layer]),
                                     where=capacity[layer] > 0) for layer in LAYERS}
    overflow = sum(float(numpy.maximum(usage[layer] - capacity[layer], 0).sum()) for layer in LAYERS)

    # Metal2 to Metal4 are obstructed over the macros, so a GCell whose centre
    # lies on a macro shows Metal5 alone.
    on_macro = numpy.zeros((len(ys), len(xs)), bool)
    touches_macro = numpy.zeros((len(ys), len(xs)), bool)
    for macro in macros:
        inside_x = (centre_x > float(macro["x0"])) & (centre_x < float(macro["x1"]))
        inside_y = (centre_y > float(macro["y0"])) & (centre_y < float(macro["y1"]))
        on_macro |= inside_y[:, None] & inside_x[None, :]
        overlap_x = (x1 > float(macro["x0"])) & (numpy.array(xs) < float(macro["x1"]))
        overlap_y = (y1 > float(macro["y0"])) & (numpy.array(ys) < float(macro["y1"]))
        touches_macro |= overlap_y[:, None] & overlap_x[None, :]
    worst = numpy.maximum.reduce([fraction[layer] for layer in LAYERS])
    worst[on_macro] = fraction["Metal5"][on_macro]
    total_capacity = sum(capacity[layer] for layer in LAYERS)
    mean_usage = numpy.divide(sum(usage[layer] for layer in LAYERS), total_capacity,
                              out=numpy.zeros_like(total_capacity), where=total_capacity > 0)

    # REGIONS
    # Stacks from the macro boxes: rows of each master from north to south
    stacks = {}
    for macro in macros:
        stacks.setdefault(macro["master"], []).append(macro)
    hist = next((rows for master, rows in stacks.items() if "512x32" in master), None)
    prof = next((rows for master, rows in stacks.items() if "256x32" in master), None)
    if not hist or not prof or len(hist) != 8 or len(prof) != 4:
        fail("expected eight 512x32 and four 256x32 macros")

    def rows_of(group):
        bottoms = sorted({float(macro["y0"]) for macro in group}, reverse=True)
        return [(bottom, max(float(m["y1"]) for m in group if float(m["y0"]) == bottom)) for bottom in bottoms]

    hist_rows = rows_of(hist)
    prof_rows = rows_of(prof)
    hist_x0 = min(float(m["x0"]) for m in hist)
    prof_x0 = min(float(m["x0"]) for m in prof)
    east = max(float(m["x1"]) for m in macros)
    regions = [
        ("HIST channel, bank 0", hist_x0, east, hist_rows[1][1], hist_rows[0][0]),
        ("HIST back-to-back gap", hist_x0, east, hist_rows[2][1], hist_rows[1][0]),
        ("HIST channel, bank 1", hist_x0, east, hist_rows[3][1], hist_rows[2][0]),
        ("between the stacks, whole gap", min(hist_x0, prof_x0), east, prof_rows[0][1], hist_rows[3][0]),
        ("between the stacks, rows inside the halos", min(hist_x0, prof_x0), east,
         prof_rows[0][1] + HALO, hist_rows[3][0] - HALO),
        ("PROF channel", prof_x0, east, prof_rows[1][1], prof_rows[0][0]),
    ]
    print(f"CONGESTION MAP {args.folder}: {len(xs)} x {len(ys)} GCells, overflow {overflow:.0f} tracks")
    # A region's GCells lie wholly inside it and touch no macro, because a GCell
    # that a macro edge cuts counts the macro's obstruction as usage.
    print(f"  {'region':44s} {'x um':>16s} {'y um':>16s} {'GCells':>6s}  worst usage by layer (%), and where")
    full_counts = {}
    for name, left, right, bottom, top in regions:
        select = ((numpy.array(xs) >= left) & (x1 <= right))[None, :] & \
            ((numpy.array(ys) >= bottom) & (y1 <= top))[:, None] & ~touches_macro
        count = int(select.sum())
        if count == 0:
            fail(f"no GCell in the region {name}")
        parts = []
        for layer in LAYERS:
            values = numpy.where(select, fraction[layer], -1)
            j, i = numpy.unravel_index(int(values.argmax()), values.shape)
            parts.append(f"{layer} {100 * values[j, i]:.0f}")
        values = numpy.where(select, worst, -1)
        j, i = numpy.unravel_index(int(values.argmax()), values.shape)
        mean = float(worst[select].mean())
        full = int((worst[select] >= 1.0).sum())
        full_counts[name] = full
        print(f"  {name:44s} {left:7.2f}-{right:7.2f} {bottom:7.2f}-{top:7.2f} {count:6d}  {', '.join(parts)}; "
              f"worst {100 * values[j, i]:.0f} at ({xs[i]:.1f}, {ys[j]:.1f}), mean {100 * mean:.0f}, {full} full")
    values = numpy.where(touches_macro, -1, worst)
    j, i = numpy.unravel_index(int(values.argmax()), values.shape)
    print(f"  worst GCell clear of the macros: {100 * values[j, i]:.0f} % at ({xs[i]:.1f}, {ys[j]:.1f}), "
          f"{int((values >= 1.0).sum())} of {int((values >= 0).sum())} full")
    quiet = numpy.where(touches_macro, numpy.inf, usage["Metal2"] + usage["Metal3"] + usage["Metal4"] + usage["Metal5"])
    j, i = numpy.unravel_index(int(quiet.argmin()), quiet.shape)
    print(f"  least used GCell clear of the macros, at ({xs[i]:.1f}, {ys[j]:.1f}): " +
          ", ".join(f"{layer} {100 * fraction[layer][j, i]:.0f}" for layer in LAYERS) + " %")

    # BOUNDS
    over = 0
    for name, bound in bounds.items():
        if name not in full_counts:
            fail(f"no region {name} to bound")
        verdict = "over" if full_counts[name] > bound else "within"
        over += verdict == "over"
        print(f"CONGESTION CHECK {name}: {full_counts[name]} GCells at 100 %, {verdict} the bound of {bound}")

    # PICTURE
    # Usage over Metal2 to Metal5 together, north up, one square of scale pixels
    # a GCell, macros in grey and a scale from 0 to 100 % on the right.
    # The worst layer alone would show mostly the grid's via stacks, which take
    # a track on every layer at each TopMetal1 strap.
    if args.png:
        shades = colour(mean_usage)
        shades[on_macro] = 190
        image = shades[::-1]
        image = numpy.repeat(numpy.repeat(image, args.scale, axis=0), args.scale, axis=1)
        height = image.shape[0]
        pixel_x = (x1[-1] - xs[0]) / image.shape[1]
        pixel_y = (y1[-1] - ys[0]) / height
        for macro in macros:
            left = int(float(macro["x0"]) / pixel_x)
            right = min(int(float(macro["x1"]) / pixel_x), image.shape[1] - 1)
            top = max(height - 1 - int(float(macro["y1"]) / pixel_y), 0)
            bottom = min(height - 1 - int(float(macro["y0"]) / pixel_y), height - 1)
            image[top:bottom + 1, [left, right]] = 0
            image[[top, bottom], left:right + 1] = 0
        bar = numpy.linspace(1.0, 0.0, height)[:, None].repeat(12, axis=1)
        gap = numpy.full((height, 6, 3), 255.0)
        image = numpy.concatenate([image, gap, colour(bar)], axis=1)
        write_png(args.png, image)
        print(f"  picture {args.png}: {image.shape[1]} x {image.shape[0]} pixels")
    if bounds:
        print(f"CONGESTION CHECK {'FAILED' if over else 'PASSED'}: {over} of {len(bounds)} regions over their bound")
        sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
