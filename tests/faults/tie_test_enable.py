#!/usr/bin/env python3
"""Clock gate test enable tied low in a DEF."""

import argparse

import def_edit

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--gate", default="u_candidate_combiner.u_soft_output_buffer.u_clock_gate.u_cell")
arguments = parser.parse_args()

layout = def_edit.Layout(arguments.def_file)
masters = def_edit.components(layout)
pin_nets = layout.pin_nets()

# Find the gate's test enable net and a spare tie-low output
source = pin_nets.get((arguments.gate, "SE"))
if source is None:
    def_edit.fail(f"{arguments.gate} has no SE connection")
ties = sorted(net for (instance, pin), net in pin_nets.items()
              if pin == "L" and masters.get(instance, "").startswith("TIELO") and len(layout.connections(net)) == 1)
if not ties:
    def_edit.fail("no unused tie-low cell")

# Move SE from the scan enable tree to the tie, as a clock gate whose
# test_enable was tied to 0 would be built, so the gate stops in shift
layout.move_pin(arguments.gate, "SE", source, ties[0])
print(f"fault build: {arguments.gate} SE moved from {source} to {ties[0]}", flush=True)
layout.write()
