#!/usr/bin/env python3
# ==============================================================================
# async_flops.py : flip-flops with an asynchronous set or reset
# ==============================================================================

import re
import sys

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------
if len(sys.argv) != 2:
    sys.exit("usage: async_flops.py NETLIST")
path = sys.argv[1]
text = open(path).read()

# ------------------------------------------------------------------------------
# Cell instances
# ------------------------------------------------------------------------------
instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
flops = 0
found = []
for match in instance.finditer(text):
    cell, name, pins = match.groups()
    if not re.match(r"(S?DFF|ASYNC)", cell):
        continue
    flops += 1
    if re.search(r"\.(SETN|RESETN|SET|RESET|CLR|PRE)\s*\(", pins) or "ASR" in cell:
        found.append(f"{name} ({cell})")

# Report and verdict
if flops == 0:
    sys.exit(f"async-flops: no flip-flop found in {path}")

for line in found[:20]:
    print(f"async-flops: {line}")
if found:
    sys.exit(f"async-flops: FAIL, {len(found)} of {flops} flip-flops in {path} have an asynchronous set or reset")
print(f"async-flops: pass, none of {flops} flip-flops in {path} has an asynchronous set or reset")
