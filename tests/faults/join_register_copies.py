#!/usr/bin/env python3
"""Joined register copies in a DEF."""

import argparse
import re

import def_edit

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--register", default="u_candidate_combiner.epdcch_copy")
arguments = parser.parse_args()

layout = def_edit.Layout(arguments.def_file)

# Find the output net of every copy
name = re.escape(arguments.register.replace("[", "\\[").replace("]", "\\]"))
bit = re.compile(name + r"\\\[(\d+)\\\]\$\w+")
outputs = {}
for (instance, pin), net in layout.pin_nets().items():
    match = bit.fullmatch(instance)
    if match and pin == "QN":
        outputs[int(match.group(1))] = net
if len(outputs) < 2:
    def_edit.fail(f"{len(outputs)} copies of {arguments.register} found")

# Move every copy's loads onto the lowest copy, as synthesis does when it
# joins registers that are equal from reset. Scan links stay where they are.
first, *others = sorted(outputs)
moved = 0
for copy in others:
    net = outputs[copy]
    loads = [c for c in layout.connections(net) if c[1] not in ("QN", "SI")]
    layout.set_connections(net, [c for c in layout.connections(net) if c not in loads])
    layout.set_connections(outputs[first], layout.connections(outputs[first]) + loads)
    moved += len(loads)
print(f"fault build: {moved} loads of {len(others)} copies moved onto {arguments.register}[{first}]", flush=True)
layout.write()
