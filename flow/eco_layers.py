# ==============================================================================
# eco_layers.py : cells, wires and masks that an ECO changed
# ==============================================================================
"""Compares the start and final DEF of an ECO. Prints the cells added,
removed and moved (filler cells apart), the nets whose wiring differs, and
the layers that those wires use before or after, which are the masks that
change besides the base layers of any added cell."""

import re
import sys
from collections import defaultdict

FILLER = re.compile(r"^FILLER")


def read_def(path):
    components = {}
    wiring = {}
    section = None
    current = None
    lines = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            if current is not None:
                wiring[current] = lines
            section = None
            current = None
            continue
        if section == "components" and stripped.startswith("- "):
            words = stripped.split()
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
            components[words[1]] = (words[2], match.groups()[1:] if match else None)
        elif section == "nets":
            if stripped.startswith("- "):
                if current is not None:
                    wiring[current] = lines
                current = stripped.split()[1]
                lines = []
            elif current is not None and ("ROUTED" in stripped or stripped.startswith("NEW")):
                lines.append(stripped.rstrip(";").strip())
    if not components or not wiring:
        sys.exit(f"eco_layers: {path} has no components or no nets")
    return components, wiring


def layers(lines):
    found = set()
    for line in lines:
        match = re.match(r"^(\+ ROUTED|NEW) (\S+)", line)
        if match:
            found.add(match.group(2))
        for via in re.findall(r"\) (VIA(\d)(\d))\b", line):
            found.add(f"V{via[1]}")
    return found


def main():
    start, final = sys.argv[1:3]
    report = sys.argv[3] if len(sys.argv) > 3 else None
    start_cells, start_wiring = read_def(start)
    final_cells, final_wiring = read_def(final)

    # Cells
    added = sorted(name for name in final_cells if name not in start_cells and not FILLER.match(name))
    removed = sorted(name for name in start_cells if name not in final_cells and not FILLER.match(name))
    moved = sorted(name for name in start_cells if name in final_cells and not FILLER.match(name)
                   and start_cells[name] != final_cells[name])

    # Wiring
    changed = sorted(name for name in set(start_wiring) | set(final_wiring)
                     if start_wiring.get(name) != final_wiring.get(name))
    masks = set()
    for name in changed:
        masks |= layers(start_wiring.get(name, [])) | layers(final_wiring.get(name, []))
    order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
    masks = sorted(masks, key=lambda layer: order.index(layer) if layer in order else 99)

    out = open(report, "w") if report else sys.stdout
    print(f"cells added {len(added)}", file=out)
    print(f"cells removed {len(removed)}", file=out)
    print(f"cells moved or changed {len(moved)}", file=out)
    print(f"nets with other wiring {len(changed)}", file=out)
    print(f"wire layers changed {' '.join(masks)}", file=out)
    print("base layers changed every layer of the added cells, up to and including M1", file=out)
    for name in added:
        print(f"  added {name} {final_cells[name][0]}", file=out)
    for name in removed:
        print(f"  removed {name} {start_cells[name][0]}", file=out)
    for name in moved:
        print(f"  moved {name}", file=out)
    for name in changed:
        print(f"  net {name}", file=out)
    if report:
        out.close()
        print(f"eco_layers: {len(added)} cells added, {len(removed)} removed, {len(moved)} moved or changed, "
              f"{len(changed)} nets with other wiring on {' '.join(masks)}")
    if moved:
        sys.exit(f"eco_layers: {len(moved)} released cells moved or changed")


if __name__ == "__main__":
    main()
