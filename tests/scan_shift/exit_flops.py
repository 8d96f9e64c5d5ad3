#!/usr/bin/env python3
# ==============================================================================
# exit_flops.py : chain places of the bridge's table write controls
# ==============================================================================

import re
import sys

# Command-line arguments
if len(sys.argv) != 3:
    sys.exit("usage: exit_flops.py SCAN_CHAINS_TXT OUTPUT_SVH")
chain_path, output_path = sys.argv[1:]

# Bridge table write controls
WANTED = re.compile(r"^u_bridge\.(table_valid|table_write|action_request|table_engine\[\d+\])$")
REQUIRED = ["u_bridge.table_valid", "u_bridge.table_write", "u_bridge.action_request"]

# ------------------------------------------------------------------------------
# Read the list
# ------------------------------------------------------------------------------
flops = []
for number, line in enumerate(open(chain_path), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
        sys.exit(f"{chain_path}:{number}: cannot read '{line}'")
    instance = fields[3].replace("\\", "")
    register = instance.split("$")[0]
    if WANTED.match(register):
        flops.append((int(fields[0]), int(fields[1]), register, instance))

# Required controls present
found = {register for _, _, register, _ in flops}
missing = [name for name in REQUIRED if name not in found]
if not any(register.startswith("u_bridge.table_engine[") for register in found):
    missing.append("u_bridge.table_engine[k]")
if missing:
    sys.exit(f"{chain_path}: no scan flop for {', '.join(missing)}")

# ------------------------------------------------------------------------------
# Write the include
# ------------------------------------------------------------------------------
# The netlist is flat, so each flop is an escaped instance name in the top.
with open(output_path, "w") as out:
    out.write(f"localparam int EXIT_FLOPS = {len(flops)};\n")
    out.write("localparam int EXIT_CHAIN [EXIT_FLOPS] = '{%s};\n" % ", ".join(str(f[0]) for f in flops))
    out.write("localparam int EXIT_POSITION [EXIT_FLOPS] = '{%s};\n" % ", ".join(str(f[1]) for f in flops))
    out.write("localparam string EXIT_NAME [EXIT_FLOPS] = '{%s};\n" % ", ".join(f'"{f[2]}"' for f in flops))
    out.write("\nfunction automatic logic [EXIT_FLOPS-1:0] exit_flops_qn();\n")
    out.write("  return {%s};\n" % ",\n          ".join(f"dut.\\{f[3]} .QN" for f in reversed(flops)))
    out.write("endfunction\n")
print(f"exit_flops: {len(flops)} flops, {', '.join(sorted(found))}")
