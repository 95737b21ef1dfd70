#!/usr/bin/env python3
"""Port register clocked from the root of the tree in a DEF."""

import argparse

import def_edit

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--register", default="u_candidate_combiner.u_soft_output_buffer.out_valid$_DFFE_PP_")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--pin", default="CLK", help="clock pin of the register or macro")
arguments = parser.parse_args()

layout = def_edit.Layout(arguments.def_file)
pin_nets = layout.pin_nets()

# Find the register's leaf net and the net after the tree's root buffer
leaf = pin_nets.get((arguments.register, arguments.pin))
port_net = pin_nets.get(("PIN", arguments.clock))
if leaf is None or port_net is None:
    def_edit.fail(f"no clock net of {arguments.register} or of the port {arguments.clock}")
roots = [instance for instance, pin in layout.connections(port_net) if instance != "PIN" and pin == "A"]
root = pin_nets.get((roots[0], "Y")) if len(roots) == 1 else None
if root is None:
    def_edit.fail(f"the port {arguments.clock} does not drive exactly one root buffer")

# Hang the register on the root net, as an ECO that leaves it off the tree
# would, so its clock arrives a whole insertion delay early
layout.move_pin(arguments.register, arguments.pin, leaf, root)
print(f"fault build: {arguments.register} {arguments.pin} moved from {leaf} to {root}", flush=True)
layout.write()
