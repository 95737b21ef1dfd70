#!/usr/bin/env python3
"""Scan links re-stitched past their hold buffers in a DEF."""

import argparse
import re

import def_edit

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pattern", default=r"hold\d+")
arguments = parser.parse_args()

layout = def_edit.Layout(arguments.def_file)
pin_nets = layout.pin_nets()
pattern = re.compile(arguments.pattern)

# Take each SI pin that a hold buffer drives alone back onto the buffer's
# input net, as a chain stitched again after the hold repair would be. The
# buffers stay in place with no load.
bypassed = 0
for (instance, pin), net in sorted(pin_nets.items()):
    if pin != "Y" or not pattern.fullmatch(instance):
        continue
    loads = [c for c in layout.connections(net) if c != (instance, "Y")]
    source = pin_nets.get((instance, "A"))
    if len(loads) == 1 and loads[0][1] == "SI" and source is not None:
        layout.move_pin(loads[0][0], "SI", net, source)
        bypassed += 1
if bypassed == 0:
    def_edit.fail("no hold buffer drives a scan input alone")
print(f"fault build: {bypassed} scan inputs taken past their hold buffers", flush=True)
layout.write()
