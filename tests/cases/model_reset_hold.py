# ==============================================================================
# model_reset_hold.py : bad case, a hold arc put back on an input
# ==============================================================================

# Copies a Liberty model with a hold arc of the given value added to the named
# input against the named clock, as the model writer wrote it before the
# block's bounds were put in. The model check must refuse the copy on that
# arc, because the block has no hold check there.
import sys

source, target, pin, clock, value = sys.argv[1:]
text = open(source).read()

start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"model_reset_hold: no pin {pin} in {source}")
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
if f'related_pin : "{clock}";\n        timing_type : hold_rising;' in text[start:end]:
    sys.exit(f"model_reset_hold: {pin} already has a hold arc against {clock}")

hold = ("  timing() {\n"
        f'        related_pin : "{clock}";\n'
        "        timing_type : hold_rising;\n"
        f'        rise_constraint(scalar) {{\n          values("{value}");\n        }}\n'
        f'        fall_constraint(scalar) {{\n          values("{value}");\n        }}\n'
        "      }\n    ")
open(target, "w").write(text[:end] + hold + text[end:])
