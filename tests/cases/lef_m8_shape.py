# ==============================================================================
# lef_m8_shape.py : bad case, one M8 obstruction added
# ==============================================================================

# Copies the abstract with an M8 rectangle at the end of its obstructions.
# The abstract check must refuse the copy.
import sys

source, target = sys.argv[1:]
text = open(source).read()
marker = "  END\nEND rxc\n"
if text.count(marker) != 1:
    sys.exit(f"lef_m8_shape: no single end of macro rxc in {source}")
shape = "    LAYER M8 ;\n     RECT  0 0 12 12 ;\n"
open(target, "w").write(text.replace(marker, shape + marker))
