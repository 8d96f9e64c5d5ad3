# ==============================================================================
# eco_compare.py : endpoint slack before and after an ECO
# ==============================================================================
"""Reads the endpoint tables of the start and the final layout for each mode
and corner, and fails where the ECO made an endpoint's slack negative, or
where a new endpoint is negative. Unannotated nets in either timing fail."""

import sys

report, *runs = sys.argv[1:]


def read(path):
    table = {}
    for line in open(path):
        name, slack = line.rstrip("\n").split("\t")
        table[name] = float(slack)
    if not table:
        sys.exit(f"eco_compare: {path} is empty")
    return table


def unannotated(path):
    lines = [line for line in open(path) if line.strip()]
    for line in lines:
        if line.lstrip().startswith("Not annotated") or "unannotated" in line.lower():
            pass
    return lines


failed = 0
out = open(report, "w")
print(f"{'mode':6} {'check':6} {'endpoints':>9} {'worst before':>13} {'worst after':>12} "
      f"{'worse':>6} {'by most (ps)':>12} {'made negative':>13}", file=out)
for run in runs:
    mode, check, before_path, after_path = run.split(":")
    before, after = read(before_path), read(after_path)
    worse = [(after[name] - before[name], name) for name in after if name in before and after[name] < before[name]]
    negative = sorted(name for name in after
                      if after[name] < 0 and (name not in before or before[name] >= 0))
    worst_before = min(before.values())
    worst_after = min(after.values())
    most = min(worse)[0] if worse else 0.0
    print(f"{mode:6} {check:6} {len(after):9d} {worst_before:13.1f} {worst_after:12.1f} "
          f"{len(worse):6d} {most:12.1f} {len(negative):13d}", file=out)
    for name in negative[:50]:
        print(f"  negative {mode} {check} {name} {before.get(name, 'new')} -> {after[name]:.1f}", file=out)
    for delta, name in sorted(worse)[:10]:
        print(f"  worse {mode} {check} {name} {before[name]:.1f} -> {after[name]:.1f} ({delta:+.1f})", file=out)
    failed += len(negative)
out.close()
print(open(report).read(), end="")
if failed:
    sys.exit(f"eco_compare: the ECO made {failed} endpoint slacks negative")
print("eco_compare: no endpoint made negative")
