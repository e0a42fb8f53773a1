#!/usr/bin/env bash
# Mojarra-DCE platform set-up
set -euo pipefail

kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target="${1:-build/platform/asap7}"
withdrawn="fakeram_256x128"

# Copy the installed platform
echo "setup_platform: copying $kit to $target"
rm -rf "$target"
mkdir -p "$(dirname "$target")"
cp -a "$kit" "$target"
chmod -R u+w "$target"

# Remove every view of the withdrawn shape
echo "setup_platform: removing views of $withdrawn"
find "$target" -name "*${withdrawn}*" -print -delete

# Drop any mention of it from text files
{ grep -rlI "$withdrawn" "$target" || true; } | while read -r file; do
  echo "setup_platform: removing mentions in $file"
  sed -i "/${withdrawn}/d" "$file"
done

# Check that nothing names it any more
if find "$target" -name "*${withdrawn}*" | grep -q . || grep -rqa "$withdrawn" "$target"; then
  echo "setup_platform: FAIL $withdrawn is still present in $target"
  exit 1
fi
echo "setup_platform: PASS $target has no $withdrawn view"
