# ==============================================================================
# gds_m8_shape.py : bad case, one M8 shape added
# ==============================================================================

# Copies the final GDS with one M8 rectangle (80/0) in its top cell. The
# layer check must refuse the copy.
import sys

import klayout.db as kdb

source, target = sys.argv[1:]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
top.shapes(layout.layer(80, 0)).insert(kdb.Box(0, 0, 1000, 1000))
layout.write(target)
