#!/usr/bin/env python3
"""Global route through the gap between the two SRAM rows.

  gap_route.py --def F.def --guides route.guide --congestion congestion.rpt

The south row's top edge and the north row's bottom edge are taken from the
macros of the DEF, and the gap is where the two rows overlap in x. The script
reads the global route's guides and counts the nets whose guides enter the gap,
the nets that run through it from one side to the other (west to east or
south to north), and the guide boxes by layer, and lists the overflow markers
of the router's congestion report that fall inside the gap. It fails when a
file is missing or unreadable, when the rows do not overlap, or when an
overflow marker lies in the gap.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
MARKER = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")



def fail(message):
    print(f"FAIL  {message}")
    print("GAP ROUTE CHECK FAILED")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF views of the SRAM macros")
    parser.add_argument("--guides", required=True, help="route guides of the global route")
    parser.add_argument("--congestion", required=True, help="congestion report of the global route")
    arguments = parser.parse_args()

    try:
        text = open(arguments.def_file).read()
        sizes = lef_sizes(arguments.lef)
    except OSError as error:
        fail(str(error))
    units = UNITS.search(text)
    if not units:
        fail(f"no UNITS line in {arguments.def_file}")
    dbu = int(units.group(1))

    macros = []
    for name, master, x, y, orient in COMPONENT.findall(text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            lx, ly = int(x) / dbu, int(y) / dbu
            macros.append((name, lx, ly, lx + width, ly + height))
    if len(macros) < 2:
        fail(f"{len(macros)} SRAM macros found in {arguments.def_file}")
    middle = (min(m[2] for m in macros) + max(m[4] for m in macros)) / 2
    south = [m for m in macros if m[2] < middle]
    north = [m for m in macros if m[2] >= middle]
    if not south or not north:
        fail("the macros do not form a south and a north row")
    gap_ly = max(m[4] for m in south)
    gap_uy = min(m[2] for m in north)
    gap_lx = max(min(m[1] for m in south), min(m[1] for m in north))
    gap_ux = min(max(m[3] for m in south), max(m[3] for m in north))
    if gap_ux <= gap_lx or gap_uy <= gap_ly:
        fail(f"the rows do not overlap: x {gap_lx:.1f} to {gap_ux:.1f}, y {gap_ly:.1f} to {gap_uy:.1f}")
    print(f"gap: x {gap_lx:.2f} to {gap_ux:.2f} um, y {gap_ly:.2f} to {gap_uy:.2f} um "
          f"({gap_ux - gap_lx:.2f} x {gap_uy - gap_ly:.2f} um)")

    # Guides: a net's name, then one box a line between parentheses
    entering = set()
    through = set()
    boxes = Counter()
    spans = defaultdict(lambda: [float("inf"), float("-inf"), float("inf"), float("-inf")])
    net = None
    lines = 0
    try:
        with open(arguments.guides) as guides:
            for line in guides:
                words = line.split()
                if not words:
                    continue
                if len(words) == 1 and words[0] not in "()":
                    net = words[0]
                    continue
                if words[0] in "()":
                    continue
                if len(words) != 5 or net is None:
                    fail(f"{arguments.guides}: line not understood: {line.strip()}")
                lx, ly, ux, uy = (int(word) / dbu for word in words[:4])
                lines += 1
                if ux > gap_lx and lx < gap_ux and uy > gap_ly and ly < gap_uy:
                    entering.add(net)
                    boxes[words[4]] += 1
                    span = spans[net]
                    span[0] = min(span[0], lx)
                    span[1] = max(span[1], ux)
                    span[2] = min(span[2], ly)
                    span[3] = max(span[3], uy)
    except OSError as error:
        fail(str(error))
    if not lines:
        fail(f"no guides in {arguments.guides}")
    for name, (lx, ux, ly, uy) in spans.items():
        if (lx <= gap_lx and ux >= gap_ux) or (ly <= gap_ly and uy >= gap_uy):
            through.add(name)
    print(f"guides: {lines} boxes read, {len(entering)} nets enter the gap, {len(through)} run through it")
    print("guide boxes in the gap by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(boxes.items())))

    try:
        report = open(arguments.congestion).read()
    except OSError as error:
        fail(str(error))
    markers = [tuple(float(value) for value in match) for match in MARKER.findall(report)]
    inside = [m for m in markers if m[2] > gap_lx and m[0] < gap_ux and m[3] > gap_ly and m[1] < gap_uy]
    print(f"overflow markers: {len(markers)} in the report, {len(inside)} in the gap")
    for marker in inside:
        print(f"FAIL  overflow at ({marker[0]:.2f}, {marker[1]:.2f}) - ({marker[2]:.2f}, {marker[3]:.2f}) um")
    if inside:
        print("GAP ROUTE CHECK FAILED")
        sys.exit(1)
    print("GAP ROUTE CHECK PASSED")


if __name__ == "__main__":
    main()
