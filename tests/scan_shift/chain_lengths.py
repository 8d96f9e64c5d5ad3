#!/usr/bin/env python3
# ==============================================================================
# chain_lengths.py : scan chain lengths from the stitch's chain list
# ==============================================================================

import sys

CHAINS = 16

# Command-line arguments
if len(sys.argv) != 3:
    sys.exit("usage: chain_lengths.py SCAN_CHAINS_TXT OUTPUT_SVH")
chain_path, output_path = sys.argv[1:]

# ------------------------------------------------------------------------------
# Read the list
# ------------------------------------------------------------------------------
lengths = [0] * CHAINS
for number, line in enumerate(open(chain_path), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
        sys.exit(f"{chain_path}:{number}: cannot read '{line}'")
    chain, position = int(fields[0]), int(fields[1])
    if chain >= CHAINS or position != lengths[chain]:
        sys.exit(f"{chain_path}:{number}: chain {chain} position {position} out of order")
    lengths[chain] += 1

# Empty chains
if min(lengths) == 0:
    sys.exit(f"{chain_path}: empty chains {[c for c in range(CHAINS) if lengths[c] == 0]}")

# ------------------------------------------------------------------------------
# Write the include
# ------------------------------------------------------------------------------
with open(output_path, "w") as out:
    out.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, lengths))))
print(f"chain_lengths: {CHAINS} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} long")
