#!/bin/bash
# ==============================================================================
# apply.sh : patched copy of the RTL and testbench
# ==============================================================================
set -euo pipefail

# Arguments
out=$1
shift
patches=("$@")

# Copy rebuilt only when the sources or the patches change
stamp=$( { sha256sum rtl/* tb/* "${patches[@]}"; } | sha256sum | cut -c1-64)
if [ -f "$out/stamp" ] && [ "$(cat "$out/stamp")" = "$stamp" ]; then
  echo "$out"
  exit 0
fi

# Fresh copy, then each patch in order
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb "$out/"
for patch in "${patches[@]}"; do
  patch --quiet --batch --forward -p1 -d "$out" < "$patch" >&2 \
    || { echo "eco: $patch does not apply" >&2; exit 1; }
done

# File list of the copy, in the released order
sed "s#^rtl/#$out/rtl/#" rtl/rxc.f > "$out/rtl/rxc.f"
echo "$stamp" > "$out/stamp"
echo "$out"
