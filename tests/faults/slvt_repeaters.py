#!/usr/bin/env python3
"""SLVT buffers and inverters in a DEF."""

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

# Swap every LVT buffer, hold buffer and inverter to its SLVT twin, as a
# repair step does when its don't-use list leaves it only the SLVT repeaters
component = re.compile(r"^(\s*- \S+ )((?:BUF|HB|INV|CKINV)\w*)_ASAP7_75t_L\b", re.M)
text, swapped = component.subn(r"\1\2_ASAP7_75t_SL", text)
if swapped == 0:
    raise SystemExit("fault build: ERROR  no LVT repeaters found")
print(f"fault build: {swapped} repeaters swapped to SLVT", flush=True)
with open(arguments.def_file, "w") as handle:
    handle.write(text)
