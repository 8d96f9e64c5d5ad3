# ==============================================================================
# compare_manifests.py : hand-off views of two builds compared
# ==============================================================================

import sys


def read_manifest(path):
    entries = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or len(fields[0]) != 64 or not fields[1].isdigit():
            sys.exit(f"FAIL  unread line {number} of {path}: {line}")
        entries[fields[2]] = (fields[0], int(fields[1]))
    if not entries:
        sys.exit(f"FAIL  {path} lists no view")
    return entries


if len(sys.argv) != 3:
    sys.exit("usage: compare_manifests.py MANIFEST OTHER_MANIFEST")
first, second = (read_manifest(path) for path in sys.argv[1:])

# Views by sha256
differ = 0
for name in sorted(set(first) | set(second)):
    if name not in first or name not in second:
        print(f"FAIL  {name} is in one build only")
        differ += 1
    elif first[name] != second[name]:
        print(f"FAIL  {name} differs: {first[name][1]} bytes, sha256 {first[name][0][:16]}, "
              f"against {second[name][1]} bytes, sha256 {second[name][0][:16]}")
        differ += 1
    else:
        print(f"SAME  {name:18} {first[name][1]:12d} bytes  sha256 {first[name][0][:16]}")

if differ:
    sys.exit(f"compare_manifests: {differ} views differ between the builds")
print(f"compare_manifests: all {len(first)} views repeat exactly")
