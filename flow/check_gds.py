# ==============================================================================
# check_gds.py : no shapes on the removed layers
# ==============================================================================

import re
import sys

import klayout.db as kdb

REMOVED = ("M8", "M9", "V7", "V8")


def removed_layers(lyt_path):
    # Layer numbers come from the kit's own map, which still names them.
    text = open(lyt_path).read()
    numbers = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9]+)(?:\.[A-Z]+)? : (\d+)/(\d+)'", text):
        if name in REMOVED:
            numbers.setdefault(name, set()).add(int(layer))
    missing = [name for name in REMOVED if name not in numbers]
    if missing:
        sys.exit(f"FAIL  kit layer map names no {', '.join(missing)}")
    return numbers


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_gds.py GDS KIT_LYT")
    gds_path, lyt_path = sys.argv[1:]
    numbers = removed_layers(lyt_path)

    # Single top cell
    layout = kdb.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL  {len(tops)} top cells in {gds_path}")
    top = tops[0]

    # Shapes per layer
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        counts[(info.layer, info.datatype)] = shapes

    # Removed layers empty
    failures = 0
    for name in REMOVED:
        found = sum(count for (layer, _), count in counts.items() if layer in numbers[name])
        status = "PASS" if found == 0 else "FAIL"
        failures += found > 0
        print(f"{status}  no {name} shapes ({'/'.join(str(n) for n in sorted(numbers[name]))})  {found} found")

    # Empty layout fails
    drawn = sum(counts.values())
    print(f"top cell {top.name}, {len(counts)} layers, {drawn} shapes")
    if drawn == 0:
        sys.exit("FAIL  the GDS holds no shapes")
    if failures:
        sys.exit(f"check_gds: {failures} checks failed")
    print("check_gds: all checks passed")


main()
