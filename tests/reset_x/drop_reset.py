#!/usr/bin/env python3
# ==============================================================================
# drop_reset.py : netlist copy with one flop that never resets
# ==============================================================================

import re
import sys

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------
if len(sys.argv) != 4:
    sys.exit("usage: drop_reset.py NETLIST OUTPUT INSTANCE")
netlist_path, output_path, instance = sys.argv[1:]

text = open(netlist_path).read()

# ------------------------------------------------------------------------------
# Find the flop
# ------------------------------------------------------------------------------
pattern = re.compile(r"(DFF\w*_ASAP7_75t_\w+)\s+\\(\S*" + re.escape(instance) + r"\S*)\s*\((.*?)\);", re.S)
matches = list(pattern.finditer(text))
if len(matches) != 1:
    sys.exit(f"drop_reset: {len(matches)} flops match {instance}, expected exactly 1")
match = matches[0]
cell, name, pins = match.group(1), match.group(2), match.group(3)

# QN and D pins
qn = re.search(r"\.QN\((\S+?)\)", pins)
d = re.search(r"\.D\((\S+?)\)", pins)
if not qn or not d:
    sys.exit(f"drop_reset: {name} has no QN or D pin")

# ------------------------------------------------------------------------------
# Rewire D through a new inverter
# ------------------------------------------------------------------------------
# The flop then keeps whatever it powered up with, which is what a lost reset
# gives a flop that holds its value while the block is idle.
hold_net = "drop_reset_hold"
new_pins = pins[:d.start()] + f".D({hold_net})" + pins[d.end():]
new_flop = (f"wire {hold_net};\n"
            f"  INVx1_ASAP7_75t_L drop_reset_invert (\n    .Y({hold_net}),\n    .A({qn.group(1)})\n  );\n"
            f"  {cell} \\{name} ({new_pins});")
text = text[:match.start()] + new_flop + text[match.end():]

# Write the copy
open(output_path, "w").write(text)
print(f"drop_reset: {name} ({cell}) now holds its start value; D was {d.group(1)}")
