#!/usr/bin/env python3
"""Unused spare gate with one input off its tie net in a DEF."""

import argparse
import os
import re

import def_edit

GATES = ("nand2", "nor2", "aoi22", "oai22", "ao22", "xor2", "inv0", "inv1", "inv2", "buf")
USED = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "compact", "spares_used.tsv")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--spare", help="spare gate to untie, by default the first unused one")
parser.add_argument("--used", default=USED, help="spares that an ECO uses")
arguments = parser.parse_args()

layout = def_edit.Layout(arguments.def_file)
masters = def_edit.components(layout)
pin_nets = layout.pin_nets()

# Pick an unused spare gate
if not os.path.isfile(arguments.used):
    def_edit.fail(f"{arguments.used} does not exist")
with open(arguments.used) as handle:
    used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
spare = arguments.spare or next((name for name in sorted(masters) if name not in used and
                                 re.fullmatch(r"spare_g\d{2,}_(%s)" % "|".join(GATES), name)), None)
if spare is None or spare not in masters:
    def_edit.fail(f"no unused spare gate {arguments.spare or ''} in the layout")

# Take its first input off the group's tie-low net and leave it open, as an
# ECO that took the input and never listed the gate would
tie = pin_nets.get((re.sub(r"_[a-z0-9]+$", "_tielo", spare), "L"))
tied = sorted(pin for (instance, pin), net in pin_nets.items() if instance == spare and net == tie)
if tie is None or not tied:
    def_edit.fail(f"{spare} has no input on its group's tie-low net")
layout.set_connections(tie, [c for c in layout.connections(tie) if c != (spare, tied[0])])
print(f"fault build: {spare} {tied[0]} taken off {tie}", flush=True)
layout.write()
