#!/usr/bin/env python3
"""One signal pin of a DEF moved along its edge by a few tracks."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pin", default="soft_ready")
parser.add_argument("--shift_dbu", type=int, default=384)
arguments = parser.parse_args()

print(f"fault build: reading {arguments.def_file}", flush=True)
with open(arguments.def_file) as handle:
    text = handle.read()
pattern = re.compile(r"(- " + re.escape(arguments.pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \))", re.S)
match = pattern.search(text)
if not match or not text.rstrip().endswith("END DESIGN"):
    raise SystemExit(f"fault build: ERROR  {arguments.def_file} has no placed pin {arguments.pin}")
x, y = int(match.group(2)), int(match.group(3))
# Move along the edge: in y on the west and east edges, in x on the others
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
if not die:
    raise SystemExit(f"fault build: ERROR  {arguments.def_file} has no DIEAREA at the origin")
if x < 1000 or x > int(die.group(1)) - 1000:
    y += arguments.shift_dbu
else:
    x += arguments.shift_dbu
text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]
print(f"fault build: pin {arguments.pin} moved from ( {match.group(2)} {match.group(3)} ) to ( {x} {y} )", flush=True)
with open(arguments.def_file, "w") as handle:
    handle.write(text)
