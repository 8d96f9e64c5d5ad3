# ==============================================================================
# lef_pin_east.py : bad case, ahb_hsel moved to the east edge
# ==============================================================================

# Copies the abstract with ahb_hsel's shape moved from the west edge to the
# same height on the east edge. The abstract check must refuse the copy.
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
width = float(re.search(r"SIZE\s+(\S+)\s+BY", text).group(1))


def move(match):
    return re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                  lambda rect: "RECT  %g %s %g %s" % (width - float(rect.group(3)), rect.group(2),
                                                      width - float(rect.group(1)), rect.group(4)),
                  match.group(0))


moved, count = re.subn(r"PIN ahb_hsel\n.*?END ahb_hsel\n", move, text, flags=re.S)
if count != 1:
    sys.exit(f"lef_pin_east: {count} pins named ahb_hsel in {source}")
open(target, "w").write(moved)
