# ==============================================================================
# views_spares_mix.py : bad case, a spare group off the mix
# ==============================================================================

import hashlib
import os
import sys

if len(sys.argv) != 2:
    sys.exit("usage: views_spares_mix.py FOLDER")
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

# Every group in full, placed on a plain grid
GROUPS = [f"engine{index}" for index in range(8)] + \
    ["dispatch", "aligner", "rob", "lookup", "bridge", "ahb"]
MIX = [("dff", "DFFHQNx1", 2), ("nand2", "NAND2x1", 4), ("nor2", "NOR2x1", 4),
       ("aoi22", "AOI22x1", 2), ("oai22", "OAI22x1", 2), ("xor2", "XOR2x1", 2),
       ("inv", "INVx1", 4), ("buf", "BUFx2", 2), ("tiehi", "TIEHIx1", 1), ("tielo", "TIELOx1", 1)]

rows = []
for column, group in enumerate(GROUPS):
    slot = 0
    for kind, cell, count in MIX:
        for index in range(count):
            rows.append([f"spare_{group}_{kind}_{index}", f"{cell}_ASAP7_75t_L", group,
                         f"{10 + 30 * column + 1.08 * slot:.3f}", f"{8.64 + 0.27 * column:.3f}"])
            slot += 1

# Engine 3's second XOR2 made a NAND2
for row in rows:
    if row[0] == "spare_engine3_xor2_1":
        row[1] = "NAND2x1_ASAP7_75t_L"

# List and manifest
lines = ["# rxc_spares.txt : bad case, engine3 holds a NAND2 in place of an XOR2",
         "#",
         f"# {'name':28} {'cell':22} {'group':9} {'x_um':>10} {'y_um':>10}"]
lines += [f"  {name:28} {cell:22} {group:9} {x:>10} {y:>10}" for name, cell, group, x, y in sorted(rows)]
text = ("\n".join(lines) + "\n").encode()
open(os.path.join(folder, "rxc_spares.txt"), "wb").write(text)
with open(os.path.join(folder, "manifest.txt"), "w") as manifest:
    manifest.write(f"{hashlib.sha256(text).hexdigest()} {len(text):12d}  rxc_spares.txt\n")
