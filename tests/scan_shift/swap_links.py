#!/usr/bin/env python3
# ==============================================================================
# swap_links.py : netlist copy with two scan chain links swapped
# ==============================================================================

import re
import sys

# Command-line arguments
if len(sys.argv) != 6:
    sys.exit("usage: swap_links.py NETLIST SCAN_VIEW OUTPUT CHAIN 'POSITION,POSITION'")
netlist_path, view_path, output_path, chain = sys.argv[1:5]
positions = [int(p) for p in sys.argv[5].split(",")]

# ------------------------------------------------------------------------------
# Flops at the two positions
# ------------------------------------------------------------------------------
names = {}
for line in open(view_path):
    fields = line.split()
    if len(fields) == 5 and fields[0] == "flop" and fields[1] == chain and int(fields[2]) in positions:
        names[int(fields[2])] = fields[4]
if len(names) != 2:
    sys.exit(f"swap_links: chain {chain} has no flops at positions {positions}")

text = open(netlist_path).read()


# SI pin of one flop
def find_si(name):
    pattern = re.compile(r"SDF\w*_ASAP7_75t_\w+\s+\\" + re.escape(name) + r"\s*\((.*?)\);", re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"swap_links: {len(found)} scan flops named {name}")
    pin = re.search(r"\.SI\((\S+?)\)", found[0].group(1))
    if not pin:
        sys.exit(f"swap_links: {name} has no SI pin")
    return found[0].start(1) + pin.start(1), found[0].start(1) + pin.end(1)


# ------------------------------------------------------------------------------
# Swap and write
# ------------------------------------------------------------------------------
# The chain then skips the flops between the two, which close on themselves
# in a loop, so it gets shorter.
first, second = sorted(find_si(names[p]) for p in positions)
net_first = text[first[0]:first[1]]
net_second = text[second[0]:second[1]]
text = text[:first[0]] + net_second + text[first[1]:second[0]] + net_first + text[second[1]:]
open(output_path, "w").write(text)
print(f"swap_links: chain {chain}, SI of positions {sorted(positions)} swapped ({net_first}, {net_second})")
