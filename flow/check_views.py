# ==============================================================================
# check_views.py : hand-off views against their manifest
# ==============================================================================

import hashlib
import os
import sys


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

    # Entries without a view
    for name in sorted(set(entries) - set(views)):
        print(f"FAIL  the manifest lists {name}, which is not a view")
        failures += 1

    if failures:
        sys.exit(f"check_views: {failures} of {len(views)} views failed")
    print(f"check_views: {len(views)} views match the manifest")


main()
