#!/usr/bin/env python3
"""Core resized to another starting utilization in a floorplan DEF."""

import argparse
import math
import os
import re
import sys
from importlib.machinery import SourceFileLoader
from importlib.util import module_from_spec, spec_from_loader

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts")
sys.dont_write_bytecode = True
sys.path.insert(0, SCRIPTS)
loader = SourceFileLoader("outline_check", os.path.join(SCRIPTS, "outline_check"))
outline_check = module_from_spec(spec_from_loader("outline_check", loader))
loader.exec_module(outline_check)

ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;\n",
                 re.M)

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--netlist", required=True, help="synthesized netlist that the floorplan was sized from")
parser.add_argument("--spares", help="spare cell plan whose area counts with the netlist's")
parser.add_argument("--utilization", type=float, default=0.64)
arguments = parser.parse_args()


def fail(message):
    print(f"fault build: ERROR  {message}", flush=True)
    sys.exit(2)


print(f"fault build: reading {arguments.def_file}", flush=True)
if not os.path.isfile(arguments.def_file):
    fail(f"{arguments.def_file} does not exist")
with open(arguments.def_file) as handle:
    text = handle.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
rows = [[int(value) if value.lstrip("-").isdigit() else value for value in row.groups()] for row in ROW.finditer(text)]
if not units or not die or not rows or not text.rstrip().endswith("END DESIGN"):
    fail(f"{arguments.def_file} is not a whole DEF with UNITS, DIEAREA and ROW statements")
scale = int(units.group(1))
try:
    sizes = outline_check.lef_sizes(outline_check.netlist_reader.platform_lefs())
    cell_area, spare_area, _, macro_area = outline_check.design_area(arguments.netlist, arguments.spares, sizes)
except (OSError, ValueError, outline_check.netlist_reader.NetlistError) as error:
    fail(str(error))

# Measure the present core from its rows
site, row_height = rows[0][6], min(abs(b[2] - a[2]) for a, b in zip(rows, rows[1:]) if b[2] != a[2])
core_lx = min(row[1] for row in rows)
core_ly = min(row[2] for row in rows)
core_ux = max(row[1] + row[4] * row[6] for row in rows)
core_uy = max(row[2] for row in rows) + row_height
die_lx, die_ly, die_ux, die_uy = (int(value) for value in die.groups())
aspect = (core_ux - core_lx) / (core_uy - core_ly)

# Size the core for the new utilization at the same aspect, on the site and
# row grid, and keep the die margins
area = (cell_area + spare_area + macro_area) / arguments.utilization * scale * scale
width = math.floor(math.sqrt(area * aspect) / site) * site
count = math.floor(math.sqrt(area / aspect) / row_height)
height = count * row_height

# Replace the rows by whole rows across the new core. The macro cut-outs go,
# which the outline check does not look at.
orientation_at = {row[2]: row[3] for row in rows}
orientations = [orientation_at[core_ly], orientation_at.get(core_ly + row_height, orientation_at[core_ly])]
new_rows = "".join(f"ROW ROW_{index} {rows[0][0]} {core_lx} {core_ly + index * row_height} {orientations[index % 2]} "
                   f"DO {width // site} BY 1 STEP {site} 0 ;\n" for index in range(count))
first = ROW.search(text)
text = ROW.sub("", text)
text = text[:first.start()] + new_rows + text[first.start():]
die_box = (die_lx, die_ly, core_lx + width + (die_ux - core_ux), core_ly + height + (die_uy - core_uy))
text = re.sub(r"^DIEAREA .*;$", "DIEAREA ( %d %d ) ( %d %d ) ;" % die_box, text, count=1, flags=re.M)
used = (cell_area + spare_area + macro_area) * scale * scale / (width * height)
print(f"fault build: core {(core_ux - core_lx) / scale:.2f} x {(core_uy - core_ly) / scale:.2f} um resized to "
      f"{width / scale:.2f} x {height / scale:.2f} um ({100 * used:.2f}% starting utilization), die "
      f"{(die_box[2] - die_box[0]) / scale:.2f} x {(die_box[3] - die_box[1]) / scale:.2f} um", flush=True)
with open(arguments.def_file, "w") as handle:
    handle.write(text)
print(f"fault build: wrote {arguments.def_file}", flush=True)
