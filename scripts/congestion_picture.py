#!/usr/bin/env python3
"""Picture of the global route's demand and overflow.

  congestion_picture.py --def F.def --lef A.lef [--lef B.lef ...] \
      --guides route.guide --congestion congestion.rpt --out F.png

Each net counts once in each gcell (--gcell um wide) and layer that its route
guides cover, and the counts are summed into bins of --bin um, so that a bin's
figure is the mean count of nets on each layer of each gcell in it. It is drawn from dark blue (no nets) to yellow
(--capacity nets, the capacity that the router's congestion report gives for
most gcell edges). The layers are --layers, M2 to M7 by default, the signal
layers of the layout. Macros are drawn in grey with an outline, the
router's overflow markers of the congestion report in red, and the die outline
in light grey. The script fails on a missing file or a guide line that it
cannot read.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
import layout_picture  # noqa: E402

MARKER = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=720)
    parser.add_argument("--bin", type=float, default=3.0, help="bin, um")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell width, um")
    parser.add_argument("--capacity", type=float, default=16.0, help="nets on a layer of a gcell drawn as full")
    arguments = parser.parse_args()

    layers = set(arguments.layers.split(","))
    sizes = layout_picture.read_sizes(arguments.lef)
    die, components, _ = layout_picture.read_def(arguments.layout, [])
    text = open(arguments.layout).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = arguments.width / (die[2] - die[0])
    width = arguments.width
    height = round((die[3] - die[1]) * scale)
    columns = int((die[2] - die[0]) / arguments.bin) + 1
    rows = int((die[3] - die[1]) / arguments.bin) + 1
    demand = [0.0] * (columns * rows)

    # Each net counts once in each gcell and layer that its guides cover,
    # however many of its guide boxes overlap there
    gcell = arguments.gcell
    usage = {}
    boxes = 0

    def close_net(cells):
        for key in cells:
            usage[key] = usage.get(key, 0) + 1

    cells = set()
    with open(arguments.guides) as guides:
        for line in guides:
            words = line.split()
            if not words or words in (["("], [")"]):
                continue
            if len(words) == 1:
                close_net(cells)
                cells = set()
                continue
            if len(words) != 5:
                sys.exit(f"congestion picture: guide line not understood: {line.strip()}")
            if words[4] not in layers:
                continue
            lx, ly, ux, uy = (int(word) / units for word in words[:4])
            boxes += 1
            for gy in range(int((ly - die[1]) / gcell + 1e-6), int((uy - die[1]) / gcell - 1e-6) + 1):
                for gx in range(int((lx - die[0]) / gcell + 1e-6), int((ux - die[0]) / gcell - 1e-6) + 1):
                    cells.add((gx, gy, words[4]))
    close_net(cells)
    for (gx, gy, _), nets in usage.items():
        column = int((gx + 0.5) * gcell / arguments.bin)
        row = int((gy + 0.5) * gcell / arguments.bin)
        if 0 <= column < columns and 0 <= row < rows:
            demand[row * columns + column] += nets
    if not boxes:
        sys.exit(f"congestion picture: no guides on {sorted(layers)} in {arguments.guides}")
    full = (arguments.bin / gcell) ** 2 * len(layers) * arguments.capacity
    markers = [tuple(float(v) for v in match) for match in MARKER.findall(open(arguments.congestion).read())]

    pixels = bytearray(width * height * 3)

    def paint(px, py, rgb):
        if 0 <= px < width and 0 <= py < height:
            offset = ((height - 1 - py) * width + px) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    for py in range(height):
        for px in range(width):
            column = int(px / scale / arguments.bin)
            row = int(py / scale / arguments.bin)
            paint(px, py, layout_picture.colour(demand[row * columns + column] / full))
    for master, x, y, orient in components:
        if not master.startswith("fakeram"):
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x0, y0, x1, y1 = x, y, x + cell_width, y + cell_height
        for py in range(int(y0 * scale), int(y1 * scale)):
            for px in range(int(x0 * scale), int(x1 * scale)):
                edge = px in (int(x0 * scale), int(x1 * scale) - 1) or py in (int(y0 * scale), int(y1 * scale) - 1)
                paint(px, py, (235, 235, 235) if edge else (120, 120, 128))
    for x0, y0, x1, y1 in markers:
        centre_x, centre_y = int((x0 + x1) / 2 * scale), int((y0 + y1) / 2 * scale)
        for dy in range(-3, 4):
            for dx in range(-3, 4):
                if max(abs(dx), abs(dy)) >= 2:
                    paint(centre_x + dx, centre_y + dy, (255, 40, 40))
    for px in range(width):
        paint(px, 0, (200, 200, 200))
        paint(px, height - 1, (200, 200, 200))
    for py in range(height):
        paint(0, py, (200, 200, 200))
        paint(width - 1, py, (200, 200, 200))
    layout_picture.write_png(arguments.out, width, height, pixels)
    peak = max(demand) / full * arguments.capacity
    print(f"congestion picture: {boxes} guide boxes on {len(layers)} layers, at most {peak:.1f} nets a layer "
          f"of a gcell in a bin, "
          f"{len(markers)} overflow markers, {width} x {height} pixels in {arguments.out}")


if __name__ == "__main__":
    main()
