# ==============================================================================
# lef_west_swap.py : bad case, two west pins swapped
# ==============================================================================

# Copies the abstract with the shapes of ahb_haddr[3] and ahb_haddr[4]
# exchanged, so both stay on the west edge at planned heights but out of
# order. The abstract check must refuse the copy.
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()


def port_of(name):
    match = re.search(r"(PIN %s\n.*?)(\s+PORT\n.*?END\n)(.*?END %s\n)" % (re.escape(name), re.escape(name)), text, re.S)
    if not match:
        sys.exit(f"lef_west_swap: no pin {name} in {source}")
    return match


first, second = port_of("ahb_haddr[3]"), port_of("ahb_haddr[4]")
swapped = {first.group(0): first.group(1) + second.group(2) + first.group(3),
           second.group(0): second.group(1) + first.group(2) + second.group(3)}
for old, new in swapped.items():
    text = text.replace(old, new, 1)
open(target, "w").write(text)
