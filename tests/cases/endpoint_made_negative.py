# ==============================================================================
# endpoint_made_negative.py : bad case, one endpoint's slack made negative
# ==============================================================================

# Copies an endpoint table with the first endpoint of positive slack set to
# -1 ps. The comparison must refuse it on that endpoint.
import sys

source, target = sys.argv[1:]
lines = open(source).read().splitlines()
for index, line in enumerate(lines):
    name, slack = line.split("\t")
    if float(slack) >= 0:
        lines[index] = f"{name}\t-1.0"
        break
else:
    sys.exit(f"endpoint_made_negative: no endpoint of positive slack in {source}")
open(target, "w").write("\n".join(lines) + "\n")
print(f"endpoint_made_negative: {name} is now -1.0 ps")
