# ==============================================================================
# eco_frozen.py : frozen table of an ECO level from its change list
# ==============================================================================
"""Writes signoff/LEVEL.frozen.toml: the ECO starts at its grade's routed
layout and keeps ports, pins, pin order, outline, placement and clock tree,
except for the released cells that the patch removed, named one by one, and
the new registers, which join the clock tree."""

import re
import sys

changes, level, grade, run = sys.argv[1:5]
removed = []
for line in open(changes):
    match = re.match(r"^  removed (\S+) (\S+)$", line)
    if match:
        removed.append(re.sub(r"\\(.)", r"\1", match.group(1)))
if not removed:
    sys.exit(f"eco_frozen: {changes} lists no removed cell")

new_registers = ["g_engine*.u_engine.accept_hit_late*", "g_engine*.u_engine.accept_id_late*"]
names = new_registers + sorted(removed)

print(f"""# ==============================================================================
# {level}.frozen.toml : what the ECO of {grade} keeps
# ==============================================================================
# Written by flow/eco_frozen.py from the change list of run {run}
# (build/{level}/handoff/changes.txt).

[frozen]
start  = "build/{grade}/flow/results/asap7/rxc/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The patched cones replace each engine's accept select and the next-state logic of first_id, result_first and result_valid, and of hrdata_q[8] to [10], so the {len(removed)} released cells that drove only those are removed. The 80 registers accept_hit_late and accept_id_late are added as sinks of the engines' gated clock trees, off the scan chains."
except = [""")
for name in names:
    print(f'  "{name}",')
print("]")
