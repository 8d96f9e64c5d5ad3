# ==============================================================================
# netlist_spares.py : spare groups in a netlist copy
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(prog="netlist_spares")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--groups", required=True, help="comma-separated, e.g. ahb,bridge")
parser.add_argument("--read-by", metavar="REGISTER",
                    help="register whose D pin is moved to the first group's flip-flop 0")
options = parser.parse_args()


def fail(message):
    sys.exit(f"netlist_spares: {message}")


# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------
GROUPS = [f"engine{index}" for index in range(8)] + \
    ["dispatch", "aligner", "rob", "lookup", "bridge", "ahb"]

# kind, cell, count, input pins, tie of the inputs
MIX = [
    ("dff",   "DFFHQNx1", 2, ["D"],                    "lo"),
    ("nand2", "NAND2x1",  4, ["A", "B"],               "hi"),
    ("nor2",  "NOR2x1",   4, ["A", "B"],               "lo"),
    ("aoi22", "AOI22x1",  2, ["A1", "A2", "B1", "B2"], "lo"),
    ("oai22", "OAI22x1",  2, ["A1", "A2", "B1", "B2"], "hi"),
    ("xor2",  "XOR2x1",   2, ["A", "B"],               "lo"),
    ("inv",   "INVx1",    4, ["A"],                    "lo"),
    ("buf",   "BUFx2",    2, ["A"],                    "lo"),
]

groups = options.groups.split(",")
for group in groups:
    if group not in GROUPS:
        fail(f"no spare group '{group}' (groups: {', '.join(GROUPS)})")

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
text = open(options.source).read()
if text.count("endmodule") != 1:
    fail(f"{options.source} must hold exactly one module")


# The flip-flops take the first leaf of their domain's tree, or the port
# where the netlist has no tree.
def clock_net(clock):
    leaves = sorted(set(re.findall(rf"\bclknet_leaf_(\d+)_{clock}\b", text)), key=int)
    if leaves:
        return f"clknet_leaf_{leaves[0]}_{clock}"
    if not re.search(rf"\binput\s+{clock}\s*;", text):
        fail(f"no clock {clock} in {options.source}")
    return clock


# ------------------------------------------------------------------------------
# Groups added
# ------------------------------------------------------------------------------
# A group that the netlist already holds is kept as it is.
lines = []
wires = []
added = []
for group in groups:
    prefix = f"spare_{group}"
    if re.search(rf"\s{prefix}_\w+\s*\(", text):
        continue
    added.append(group)
    tie = {"hi": f"{prefix}_tie_hi", "lo": f"{prefix}_tie_lo"}
    wires += tie.values()
    lines.append(f" TIEHIx1_ASAP7_75t_L {prefix}_tiehi_0 (.H({tie['hi']}));")
    lines.append(f" TIELOx1_ASAP7_75t_L {prefix}_tielo_0 (.L({tie['lo']}));")
    clock = clock_net("hclk" if group == "ahb" else "core_clk")
    for kind, cell, count, inputs, level in MIX:
        for index in range(count):
            pins = [f".{pin}({tie[level]})" for pin in inputs]
            if kind == "dff":
                pins = [f".CLK({clock})"] + pins + [".QN()"]
            else:
                pins.append(".Y()")
            lines.append(f" {cell}_ASAP7_75t_L {prefix}_{kind}_{index} ({', '.join(pins)});")
if lines:
    text = text.replace("endmodule", "\n".join(lines) + "\nendmodule", 1)

# ------------------------------------------------------------------------------
# Spare read by the logic
# ------------------------------------------------------------------------------
# The register's D pin is taken from the spare flip-flop, which then is no
# longer spare.
note = ""
if options.read_by:
    spare = f"spare_{groups[0]}_dff_0"
    spare_net = f"{spare}_qn"
    wires.append(spare_net)

    # Register input
    register = re.compile(rf"(\n\s*\w+\s+\\{re.escape(options.read_by)}\$\S*\s*\()([^;]*;)")
    found = register.findall(text)
    if len(found) != 1:
        fail(f"register {options.read_by} found {len(found)} times in {options.source}")
    opening, connections = found[0]
    changed, count = re.subn(r"\.D\(\s*[^)\s]+\s*\)", f".D({spare_net})", connections)
    if count != 1:
        fail(f"register {options.read_by} has {count} D pins")
    text = text.replace(opening + connections, opening + changed, 1)

    # Spare output
    instance = re.compile(rf"(\n\s*DFFHQNx1_ASAP7_75t_L\s+\\?{spare}\s*\()([^;]*)\);")
    found = instance.findall(text)
    if len(found) != 1:
        fail(f"spare {spare} found {len(found)} times")
    opening, connections = found[0]
    changed, count = re.subn(r"\.QN\([^)]*\)", f".QN({spare_net})", connections)
    if count == 0:
        changed = connections.rstrip() + f", .QN({spare_net})"
    text = text.replace(opening + connections + ");", opening + changed + ");", 1)
    note = f", {options.read_by} reads {spare}"

# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------
# Nets are declared ahead of the netlist's own, because a net that is used
# before its declaration counts as declared twice.
first_wire = re.search(r"^\s*wire\b", text, re.M)
if not first_wire:
    fail(f"no wire declaration in {options.source}")
declarations = "".join(f" wire {wire};\n" for wire in wires)
text = text[:first_wire.start()] + declarations + text[first_wire.start():]
open(options.target, "w").write(text)
print(f"netlist_spares: {len(lines)} spare cells added in {len(added)} groups "
      f"({', '.join(added) or 'none'}){note}")
