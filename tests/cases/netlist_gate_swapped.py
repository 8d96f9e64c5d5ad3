# ==============================================================================
# netlist_gate_swapped.py : bad case, one AND gate made an OR
# ==============================================================================

# Copies a netlist with its first AND2x2 instance turned into an OR2x2 of
# the same flavour. The equivalence proof must find the difference.
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(L|SL)(\s+\S+)", re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"netlist_gate_swapped: no AND2x2 instance in {source}")
text = text[:match.start()] + f"{match.group(1)}OR2x2_ASAP7_75t_{match.group(2)}{match.group(3)}" + text[match.end():]
open(target, "w").write(text)
print(f"netlist_gate_swapped: {match.group(3).strip()} is now an OR2x2")
