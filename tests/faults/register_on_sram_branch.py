#!/usr/bin/env python3
"""Register clocked from an SRAM clock branch in a DEF."""

import argparse

import def_edit

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--register", default="u_config_shadow.configured$_DFF_P_")
parser.add_argument("--macro", default="u_aggressor_ram.u_macro")
arguments = parser.parse_args()

layout = def_edit.Layout(arguments.def_file)
pin_nets = layout.pin_nets()

# Find the register's leaf net and the net at the macro's clock pin
leaf = pin_nets.get((arguments.register, "CLK"))
branch = pin_nets.get((arguments.macro, "clk"))
if leaf is None or branch is None:
    def_edit.fail(f"no clock net of {arguments.register} or of {arguments.macro}")

# Hang the register on the macro's branch, as an ECO that clocks a new
# register from the nearest leaf would, so it launches a whole lead early
layout.move_pin(arguments.register, "CLK", leaf, branch)
print(f"fault build: {arguments.register} CLK moved from {leaf} to {branch}", flush=True)
layout.write()
