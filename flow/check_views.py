# ==============================================================================
# check_views.py : hand-off views against their manifest
# ==============================================================================

import hashlib
import os
import re
import sys
from collections import Counter


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path):
    entries = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or len(fields[0]) != 64 or not fields[1].isdigit():
            sys.exit(f"FAIL  unread line {number} of {path}: {line.rstrip()}")
        digest, size, name = fields
        if name in entries:
            sys.exit(f"FAIL  {name} is listed twice in {path}")
        entries[name] = (digest, int(size))
    return entries


# ------------------------------------------------------------------------------
# Spare-cell list
# ------------------------------------------------------------------------------
SPARE_GROUPS = [f"engine{index}" for index in range(8)] + \
    ["dispatch", "aligner", "rob", "lookup", "bridge", "ahb"]
SPARE_MIX = {"DFFHQN": 2, "NAND2": 4, "NOR2": 4, "AOI22": 2, "OAI22": 2,
             "XOR2": 2, "INV": 4, "BUF": 2, "TIEHI": 1, "TIELO": 1}
SPARE_CELL = re.compile(rf"({'|'.join(SPARE_MIX)})x[12]_ASAP7_75t_L")
SPARE_NAME = re.compile(r"spare_([a-z]+[0-9]*)_[a-z0-9]+_[0-9]+")


def spare_faults(path, name):
    """Faults of a spare-cell list: one line a spare, sorted by name."""
    faults = []
    names = []
    mix = {group: Counter() for group in SPARE_GROUPS}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        try:
            spare, cell, group = fields[:3]
            [float(value) for value in fields[3:]]
        except ValueError:
            fields = []
        if len(fields) != 5:
            faults.append(f"{name} line {number} is not 'name cell group x_um y_um': {line.strip()}")
            continue
        names.append(spare)
        match = SPARE_NAME.fullmatch(spare)
        if not match or match.group(1) != group:
            faults.append(f"{name} line {number}: {spare} is not a spare of group {group}")
        if group not in mix:
            faults.append(f"{name} line {number}: no spare group {group}")
            continue
        kind = SPARE_CELL.fullmatch(cell)
        if not kind:
            faults.append(f"{name} line {number}: {spare} is a {cell}, not an x1 or x2 LVT cell of the mix")
            continue
        mix[group][kind.group(1)] += 1

    if names != sorted(names):
        faults.append(f"{name} is not sorted by name")
    if len(names) != len(set(names)):
        faults.append(f"{name} lists a spare twice")
    expected = sum(SPARE_MIX.values())
    for group in SPARE_GROUPS:
        count = sum(mix[group].values())
        if mix[group] != Counter(SPARE_MIX):
            held = ", ".join(f"{mix[group][kind]} {kind}" for kind in SPARE_MIX)
            faults.append(f"{name} group {group} holds {count} spares of {expected} ({held})")
    return faults, len(names)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_views.py VIEWS_DIR VIEW...")
    folder, views = sys.argv[1], sys.argv[2:]
    manifest = os.path.join(folder, "manifest.txt")
    if not os.path.isfile(manifest):
        sys.exit(f"FAIL  {manifest} is missing")
    entries = read_manifest(manifest)

    # Each view against its entry
    failures = 0
    for name in views:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            print(f"FAIL  {name} is missing")
            failures += 1
            continue
        size = os.path.getsize(path)
        if size == 0:
            print(f"FAIL  {name} is empty")
            failures += 1
            continue
        if name not in entries:
            print(f"FAIL  {name} is not in the manifest")
            failures += 1
            continue
        digest = sha256(path)
        if (digest, size) != entries[name]:
            print(f"FAIL  {name} does not match the manifest: {size} bytes, sha256 {digest[:16]}, "
                  f"listed {entries[name][1]} bytes, sha256 {entries[name][0][:16]}")
            failures += 1
            continue
        print(f"PASS  {name:18} {size:12d} bytes  sha256 {digest[:16]}")

        # Spare groups and mix
        if name.endswith("_spares.txt"):
            faults, count = spare_faults(path, name)
            for fault in faults:
                print(f"FAIL  {fault}")
            failures += bool(faults)
            if not faults:
                print(f"PASS  {name} lists {count} spares, {len(SPARE_GROUPS)} groups of the full mix")

    # Entries without a view
    for name in sorted(set(entries) - set(views)):
        print(f"FAIL  the manifest lists {name}, which is not a view")
        failures += 1

    if failures:
        sys.exit(f"check_views: {failures} of {len(views)} views failed")
    print(f"check_views: {len(views)} views match the manifest")


main()
