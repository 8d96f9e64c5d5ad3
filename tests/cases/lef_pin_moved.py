# ==============================================================================
# lef_pin_moved.py : bad case, one west pin moved up by one M4 track
# ==============================================================================

# Copies the abstract with the shapes of s_axis_tvalid moved up by 0.048 um,
# one M4 track. The comparison of the two grades' abstracts must refuse it.
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()


def move(match):
    return re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                  lambda rect: "RECT  %s %.3f %s %.3f" % (rect.group(1), float(rect.group(2)) + 0.048,
                                                          rect.group(3), float(rect.group(4)) + 0.048),
                  match.group(0))


moved, count = re.subn(r"PIN s_axis_tvalid\n.*?END s_axis_tvalid\n", move, text, flags=re.S)
if count != 1:
    sys.exit(f"lef_pin_moved: {count} pins named s_axis_tvalid in {source}")
open(target, "w").write(moved)
