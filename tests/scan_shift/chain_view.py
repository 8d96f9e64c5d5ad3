#!/usr/bin/env python3
# ==============================================================================
# chain_view.py : testbench includes from the scan chain view
# ==============================================================================

import os
import re
import sys

CHAINS = 16

# Bridge table write controls
EXIT_WANTED = re.compile(r"^u_bridge\.(table_valid|table_write|action_request|table_engine\[\d+\])$")
EXIT_REQUIRED = ["u_bridge.table_valid", "u_bridge.table_write", "u_bridge.action_request"]

# Command-line arguments
if len(sys.argv) != 3:
    sys.exit("usage: chain_view.py SCAN_VIEW OUTPUT_DIR")
view_path, output_dir = sys.argv[1:]


def fail(number, text):
    sys.exit(f"chain_view: {view_path}:{number}: {text}")


# ------------------------------------------------------------------------------
# Read the view
# ------------------------------------------------------------------------------
chains = {}
flops = []
names = set()
for number, line in enumerate(open(view_path), 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "chain" and len(fields) == 7:
        _, chain, scan_in, scan_out, clock, length, out_inv = fields
        if not chain.isdigit() or int(chain) >= CHAINS or int(chain) in chains:
            fail(number, f"chain {chain} is out of range or listed twice")
        chain = int(chain)
        if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
            fail(number, f"chain {chain} runs from {scan_in} to {scan_out}")
        if not length.isdigit() or int(length) == 0 or out_inv not in ("0", "1"):
            fail(number, f"chain {chain} has length '{length}' and out_inv '{out_inv}'")
        chains[chain] = {"clock": clock, "length": int(length), "out_inv": int(out_inv), "flops": 0}
    elif fields[0] == "flop" and len(fields) == 5:
        _, chain, position, inv, name = fields
        if not chain.isdigit() or int(chain) not in chains:
            fail(number, f"flop {name} is on chain {chain}, which has no chain line above")
        record = chains[int(chain)]
        if position != str(record["flops"]) or inv not in ("0", "1"):
            fail(number, f"flop {name} at chain {chain} position {position} inv {inv} is out of order")
        if name in names:
            fail(number, f"flop {name} is listed twice")
        names.add(name)
        record["flops"] += 1
        flops.append((int(chain), int(position), int(inv), name))
    else:
        fail(number, f"cannot read '{line.strip()}'")

# Chain lines against their flops
missing = [chain for chain in range(CHAINS) if chain not in chains]
if missing:
    sys.exit(f"chain_view: {view_path}: no chain line for chains {missing}")
for chain, record in sorted(chains.items()):
    if record["flops"] != record["length"]:
        sys.exit(f"chain_view: {view_path}: chain {chain} lists {record['flops']} flops, length {record['length']}")

# Exit flops
exits = []
for index, (chain, position, inv, name) in enumerate(flops):
    register = name.split("$")[0]
    if EXIT_WANTED.match(register):
        exits.append((index, register))
found = {register for _, register in exits}
absent = [name for name in EXIT_REQUIRED if name not in found]
if not any(register.startswith("u_bridge.table_engine[") for register in found):
    absent.append("u_bridge.table_engine[k]")
if absent:
    sys.exit(f"chain_view: {view_path}: no scan flop for {', '.join(absent)}")


# ------------------------------------------------------------------------------
# Write the includes
# ------------------------------------------------------------------------------
def array(kind, name, size, values):
    return f"localparam {kind} {name} [{size}] = '{{{', '.join(map(str, values))}}};\n"


# The netlist is flat, so each flop is an escaped instance name in the top.
def qn_function(name, count, indices):
    references = ",\n          ".join(f"dut.\\{flops[index][3]} .QN" for index in reversed(indices))
    return f"\nfunction automatic logic [{count}-1:0] {name}();\n  return {{{references}}};\nendfunction\n"


with open(os.path.join(output_dir, "chains.svh"), "w") as out:
    out.write(array("int", "CHAIN_LENGTH", CHAINS, [chains[c]["length"] for c in range(CHAINS)]))
    out.write(array("bit", "CHAIN_OUT_INV", CHAINS, [chains[c]["out_inv"] for c in range(CHAINS)]))
    out.write(f"\nlocalparam int FLOPS = {len(flops)};\n")
    out.write(array("int", "FLOP_CHAIN", "FLOPS", [f[0] for f in flops]))
    out.write(array("int", "FLOP_POSITION", "FLOPS", [f[1] for f in flops]))
    out.write(array("bit", "FLOP_INV", "FLOPS", [f[2] for f in flops]))
    out.write(array("string", "FLOP_NAME", "FLOPS", [f'"{f[3]}"' for f in flops]))
    out.write(qn_function("flops_qn", "FLOPS", range(len(flops))))

with open(os.path.join(output_dir, "exit_flops.svh"), "w") as out:
    out.write(f"localparam int EXIT_FLOPS = {len(exits)};\n")
    out.write(array("int", "EXIT_CHAIN", "EXIT_FLOPS", [flops[i][0] for i, _ in exits]))
    out.write(array("int", "EXIT_POSITION", "EXIT_FLOPS", [flops[i][1] for i, _ in exits]))
    out.write(array("bit", "EXIT_INV", "EXIT_FLOPS", [flops[i][2] for i, _ in exits]))
    out.write(array("string", "EXIT_NAME", "EXIT_FLOPS", [f'"{register}"' for _, register in exits]))
    out.write(qn_function("exit_flops_qn", "EXIT_FLOPS", [i for i, _ in exits]))

lengths = [chains[c]["length"] for c in range(CHAINS)]
print(f"chain_view: {CHAINS} chains, {len(flops)} flops, {min(lengths)} to {max(lengths)} long, "
      f"{len(exits)} exit flops ({', '.join(sorted(found))})")
