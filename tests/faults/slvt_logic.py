#!/usr/bin/env python3
"""SLVT logic cells in a DEF."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
arguments = parser.parse_args()

print(f"fault build: reading {arguments.def_file}", flush=True)
with open(arguments.def_file) as handle:
    text = handle.read()
if not text.rstrip().endswith("END DESIGN"):
    raise SystemExit(f"fault build: ERROR  {arguments.def_file} does not end with END DESIGN")

# Swap every LVT logic cell to its SLVT twin, as a layout does whose Vt list
# names SLVT first; flops, clock gates and physical cells stay
component = re.compile(r"^(\s*- \S+ )(?!DFF|SDF|ICG|TAPCELL|FILLER|DECAP)(\w+)_ASAP7_75t_L\b", re.M)
text, swapped = component.subn(r"\1\2_ASAP7_75t_SL", text)
if swapped == 0:
    raise SystemExit("fault build: ERROR  no LVT logic cells found")
print(f"fault build: {swapped} logic cells swapped to SLVT", flush=True)
with open(arguments.def_file, "w") as handle:
    handle.write(text)
