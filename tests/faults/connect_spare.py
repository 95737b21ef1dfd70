#!/usr/bin/env python3
"""Unused spare gate driving a logic input in a DEF, not listed as used."""

import argparse
import os
import re

import def_edit

GATES = ("nand2", "nor2", "aoi22", "oai22", "ao22", "xor2", "inv0", "inv1", "inv2", "buf")
LOGIC_INPUTS = ("A", "B", "C", "A1", "A2", "B1", "B2")
USED = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "compact", "spares_used.tsv")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--spare", help="spare gate to connect, by default the first unused one")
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

# Find a logic gate input on a signal net without ports
sink = None
for net in layout.index:
    statement = layout.nets[layout.index[net]]
    if "USE CLOCK" in statement or net.startswith("spare_"):
        continue
    connections = layout.connections(net)
    if len(connections) < 3 or any(instance == "PIN" for instance, _ in connections):
        continue
    for instance, pin in connections[1:]:
        if pin in LOGIC_INPUTS and not instance.startswith("spare_") and \
                re.match(r"(NAND|NOR|AND|OR|AO|OA|XOR|XNOR)\d", masters.get(instance, "")):
            sink = (net, instance, pin)
            break
    if sink:
        break
if sink is None:
    def_edit.fail("no logic gate input found")

# Move that input onto the spare's output, as a metal fix that took the
# spare and was never listed
net, instance, pin = sink
output = pin_nets.get((spare, "Y"))
if output is None:
    output = f"{spare}_eco_out"
    layout.nets.append(f"    - {output} ( {spare} Y ) + USE SIGNAL ;")
    layout.index[output] = len(layout.nets) - 1
    count = re.search(r"^NETS (\d+) ;", layout.head, re.M)
    layout.head = layout.head[:count.start()] + f"NETS {int(count.group(1)) + 1} ;" + layout.head[count.end():]
layout.move_pin(instance, pin, net, output)
print(f"fault build: {instance} {pin} moved from {net} to {output}, driven by {spare} Y", flush=True)
layout.write()
