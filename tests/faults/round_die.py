#!/usr/bin/env python3
"""Die rounded up to a grid in a floorplan DEF."""

import argparse
import math
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--grid_um", type=float, default=1.0)
arguments = parser.parse_args()

print(f"fault build: reading {arguments.def_file}", flush=True)
with open(arguments.def_file) as handle:
    text = handle.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
if not units or not die or not text.rstrip().endswith("END DESIGN"):
    raise SystemExit(f"fault build: ERROR  {arguments.def_file} is not a whole DEF with a DIEAREA at the origin")

# Round the upper corner up to the grid and keep the core where it is, as an
# outline that takes a rounded die size instead of the core plus its margins
step = round(arguments.grid_um * int(units.group(1)))
width, height = (math.ceil(int(value) / step) * step for value in die.groups())
text = text[:die.start()] + f"DIEAREA ( 0 0 ) ( {width} {height} ) ;" + text[die.end():]
print(f"fault build: die ( {die.group(1)} {die.group(2)} ) rounded to ( {width} {height} )", flush=True)
with open(arguments.def_file, "w") as handle:
    handle.write(text)
