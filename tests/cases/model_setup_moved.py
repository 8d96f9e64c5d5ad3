# ==============================================================================
# model_setup_moved.py : bad case, one setup arc of a model moved
# ==============================================================================

# Copies a Liberty model with every value of the named input's setup tables
# raised by the given number of ps. The model check must refuse the copy on
# that arc.
import re
import sys

source, target, pin, shift = sys.argv[1:]
text = open(source).read()

start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"model_setup_moved: no pin {pin} in {source}")
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
block = text[start:end]


def raise_setup(timing):
    if "setup_rising" not in timing.group(0):
        return timing.group(0)
    return re.sub(r'values\(([^)]*)\)',
                  lambda values: "values(" + re.sub(r"-?\d+(\.\d+)?",
                                                    lambda number: "%g" % (float(number.group(0)) + float(shift)),
                                                    values.group(1)) + ")",
                  timing.group(0))


moved = re.sub(r"timing\(\) \{.*?\n      \}", raise_setup, block, flags=re.S)
if "setup_rising" not in block or moved == block:
    sys.exit(f"model_setup_moved: no setup arc of {pin} in {source}")
open(target, "w").write(text[:start] + moved + text[end:])
