#!/usr/bin/env python3
"""Unused spare cell moved along its row in a DEF."""

import argparse
import os
import re

import def_edit

GATES = ("nand2", "nor2", "aoi22", "oai22", "ao22", "xor2", "inv0", "inv1", "inv2", "buf")
USED = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "compact", "spares_used.tsv")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--spare", help="spare to move, by default the first unused spare gate")
parser.add_argument("--sites", type=int, default=3)
parser.add_argument("--used", default=USED, help="spares that an ECO uses")
arguments = parser.parse_args()

layout = def_edit.Layout(arguments.def_file)
masters = def_edit.components(layout)

# Pick an unused spare gate
if not os.path.isfile(arguments.used):
    def_edit.fail(f"{arguments.used} does not exist")
with open(arguments.used) as handle:
    used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
spare = arguments.spare or next((name for name in sorted(masters) if name not in used and
                                 re.fullmatch(r"spare_g\d{2,}_(%s)" % "|".join(GATES), name)), None)
if spare is None or spare not in masters:
    def_edit.fail(f"no unused spare gate {arguments.spare or ''} in the layout")

# Shift it east by a few placement sites, as a legalizer that moved it would
step = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) \d+", layout.head, re.M)
place = re.search(r"^(\s*- " + re.escape(spare) + r" \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))",
                  layout.head, re.M)
if not step or not place:
    def_edit.fail(f"{spare} is not placed, or the layout has no rows")
x = int(place.group(2)) + arguments.sites * int(step.group(1))
layout.head = layout.head[:place.start()] + f"{place.group(1)}{x} {place.group(3)}{place.group(4)}" + \
    layout.head[place.end():]
print(f"fault build: {spare} moved from ( {place.group(2)} {place.group(3)} ) to ( {x} {place.group(3)} )",
      flush=True)
layout.write()
