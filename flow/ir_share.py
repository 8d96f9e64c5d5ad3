# ==============================================================================
# ir_share.py : power file of a drop estimate without an ECO's added cells
# ==============================================================================
"""Writes a copy of a drop estimate's work folder (the layout DEF and header
linked, the power of each instance copied) in which the cells that an ECO
added draw no power where they lie within a radius of the estimate's worst
VDD node. Solved again by flow/ir_solve.tcl, the copies tell how much of the
estimate's worst drop the added cells give, and from how far away. An
analysis for the run records, and no check.

Usage: ir_share.py ESTIMATE_DIR CHANGES_VIEW RADIUS_UM OUT_DIR
(RADIUS_UM "all" takes every added cell.)"""

import csv
import math
import os
import re
import sys


def fail(text):
    sys.exit(f"ir_share: {text}")


def main():
    if len(sys.argv) != 5:
        fail("usage: ir_share.py ESTIMATE_DIR CHANGES_VIEW RADIUS_UM OUT_DIR")
    estimate, changes, radius_text, out = sys.argv[1:]
    radius = math.inf if radius_text == "all" else float(radius_text)

    # Cells that the ECO added, by the change list view
    added = set()
    for line in open(changes):
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "added":
            added.add(fields[1].replace("\\", ""))
    if not added:
        fail(f"{changes} lists no added cell")

    # Worst VDD node of the estimate
    worst = None
    with open(os.path.join(estimate, "ir_VDD.csv")) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            fail(f"unread header of ir_VDD.csv: {header}")
        for row in reader:
            volts = float(row[5])
            if worst is None or volts < worst[0]:
                worst = (volts, float(row[3]), float(row[4]), row[0])
    if worst is None:
        fail("no node in ir_VDD.csv")

    # Places of the added cells in the estimate's layout
    places = {}
    units = None
    inside = False
    for line in open(os.path.join(estimate, "ir_layout.def")):
        if units is None:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                name = found.group(1).replace("\\", "")
                if name in added:
                    places[name] = (int(found.group(2)), int(found.group(3)))
    if units is None:
        fail("no UNITS line in ir_layout.def")
    missing = added - set(places)
    if missing:
        fail(f"{len(missing)} added cells are not in ir_layout.def, such as {sorted(missing)[0]}")

    # Copy with the near cells at no power
    os.makedirs(out, exist_ok=True)
    for name in ("ir_layout.def", "ir_header.txt"):
        target = os.path.join(out, name)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(estimate, name)), target)
    cleared = 0
    cleared_watts = 0.0
    total = 0.0
    with open(os.path.join(estimate, "ir_power.txt")) as source, \
         open(os.path.join(out, "ir_power.txt"), "w") as copy:
        for line in source:
            fields = line.split()
            if len(fields) != 2:
                fail(f"unread line in ir_power.txt: {line.rstrip()}")
            name, watts = fields[0], float(fields[1])
            total += watts
            if name in places:
                x, y = places[name]
                if math.hypot(x / units - worst[1], y / units - worst[2]) < radius:
                    cleared += 1
                    cleared_watts += watts
                    watts = 0.0
            copy.write(f"{name} {watts!r}\n")
    print(f"ir_share: worst VDD node {1000 * (0.70 - worst[0]):.2f} mV at ({worst[1]:.2f}, {worst[2]:.2f}) um, "
          f"{worst[3]}; radius {radius_text} um: {cleared} of {len(added)} added cells, "
          f"{1000 * cleared_watts:.3f} mW of {1000 * total:.2f} mW, at no power")


if __name__ == "__main__":
    main()
