# ==============================================================================
# scan_view_swapped.py : bad case, two flops of a chain view swapped
# ==============================================================================

# Copies a chain view with the instances at two positions of one chain
# traded. Positions and polarities stay, so only the two flops are wrong.
import sys

if len(sys.argv) != 5:
    sys.exit("usage: scan_view_swapped.py SCAN_VIEW OUTPUT CHAIN 'POSITION,POSITION'")
source, target, chain = sys.argv[1:4]
positions = sys.argv[4].split(",")

lines = open(source).read().splitlines(keepends=True)
found = {}
for index, line in enumerate(lines):
    fields = line.split()
    if len(fields) == 5 and fields[0] == "flop" and fields[1] == chain and fields[2] in positions:
        found[fields[2]] = (index, fields[4])
if len(found) != 2:
    sys.exit(f"scan_view_swapped: chain {chain} of {source} has no flops at positions {positions}")

(first, first_name), (second, second_name) = found[positions[0]], found[positions[1]]
lines[first] = lines[first].replace(first_name, second_name)
lines[second] = lines[second].replace(second_name, first_name)
open(target, "w").writelines(lines)
print(f"scan_view_swapped: chain {chain} positions {positions[0]} and {positions[1]} traded "
      f"({first_name}, {second_name})")
