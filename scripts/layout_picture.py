#!/usr/bin/env python3
"""Picture of a routed layout: placement density, SRAMs and clock wiring.

  layout_picture.py --def F.def --lef A.lef [--lef B.lef ...] --out F.png

Standard cells are summed into bins of --bin um and drawn from dark blue
(empty) to yellow (full rows). Macros are drawn in grey with an outline, and
the wires of nets with USE CLOCK on --clock-layers (the tree's trunks) are
drawn over them in pink.
"""

import argparse
import re
import struct
import sys
import zlib

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:2] == ["END", master]:
                    master = None
    return sizes


def read_def(path, layers):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        components.append((match.group(2), float(match.group(3)) / units, float(match.group(4)) / units,
                           match.group(5)))
    wires = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for net in section.split(";"):
        if "+ USE CLOCK" not in net:
            continue
        for path in re.split(r"\+ ROUTED|\bNEW\b", net)[1:]:
            layer = path.split()[0] if path.split() else ""
            if layer not in layers:
                continue
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", path):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
            wires.extend(zip(points, points[1:]))
    return die, components, wires


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def colour(fill):
    """Dark blue through green to yellow for a fill of 0 to 1."""
    fill = max(0.0, min(1.0, fill))
    stops = [(0.0, (10, 12, 40)), (0.35, (20, 70, 140)), (0.6, (30, 150, 110)), (0.8, (170, 200, 40)),
             (1.0, (255, 235, 60))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fill <= high:
            share = (fill - low) / (high - low)
            return [round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=720)
    parser.add_argument("--bin", type=float, default=3.0, help="density bin, um")
    parser.add_argument("--clock-layers", default="M5,M6,M7", help="layers of the clock wires drawn")
    arguments = parser.parse_args()

    print(f"layout picture: reading {arguments.layout}", flush=True)
    sizes = read_sizes(arguments.lef)
    die, components, wires = read_def(arguments.layout, arguments.clock_layers.split(","))
    missing = sorted({master for master, *_ in components if master not in sizes})
    if missing:
        sys.exit(f"layout picture: no LEF size for {len(missing)} masters, e.g. {missing[:3]}")
    scale = arguments.width / (die[2] - die[0])
    width = arguments.width
    height = round((die[3] - die[1]) * scale)

    # Sum the standard cell area into bins
    columns = int((die[2] - die[0]) / arguments.bin) + 1
    bins_y = int((die[3] - die[1]) / arguments.bin) + 1
    area = [0.0] * (columns * bins_y)
    macros = []
    for master, x, y, orient in components:
        cell_width, cell_height = sizes[master]
        if master.startswith("fakeram"):
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            macros.append((x, y, x + cell_width, y + cell_height))
            continue
        if master.startswith(PHYSICAL_ONLY):
            continue
        column = int((x + cell_width / 2 - die[0]) / arguments.bin)
        row = int((y + cell_height / 2 - die[1]) / arguments.bin)
        area[row * columns + column] += cell_width * cell_height

    # Paint density, macros, clock wires and the die outline
    pixels = bytearray(width * height * 3)

    def paint(px, py, rgb):
        if 0 <= px < width and 0 <= py < height:
            offset = ((height - 1 - py) * width + px) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    for py in range(height):
        for px in range(width):
            column = int(px / scale / arguments.bin)
            row = int(py / scale / arguments.bin)
            paint(px, py, colour(area[row * columns + column] / arguments.bin ** 2))
    for x0, y0, x1, y1 in macros:
        for py in range(int(y0 * scale), int(y1 * scale)):
            for px in range(int(x0 * scale), int(x1 * scale)):
                edge = px in (int(x0 * scale), int(x1 * scale) - 1) or py in (int(y0 * scale), int(y1 * scale) - 1)
                paint(px, py, (235, 235, 235) if edge else (120, 120, 128))
    for (x0, y0), (x1, y1) in wires:
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) * scale) + 1
        for step in range(steps + 1):
            share = step / steps
            paint(int((x0 + share * (x1 - x0)) * scale), int((y0 + share * (y1 - y0)) * scale), (255, 90, 200))
    for px in range(width):
        paint(px, 0, (200, 200, 200))
        paint(px, height - 1, (200, 200, 200))
    for py in range(height):
        paint(0, py, (200, 200, 200))
        paint(width - 1, py, (200, 200, 200))
    write_png(arguments.out, width, height, pixels)
    print(f"layout picture: {len(components)} instances, {len(macros)} macros, {len(wires)} clock wire segments, "
          f"{width} x {height} pixels in {arguments.out}")


if __name__ == "__main__":
    main()
