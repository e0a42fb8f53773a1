#!/usr/bin/env bash
# Mojarra-DCE tool check
set -uo pipefail

missing=0

# Look for each tool the build calls
for tool in signoff yosys openroad verilator iverilog klayout python3 make; do
  if path=$(command -v "$tool"); then
    echo "tools: $tool at $path"
  else
    echo "tools: $tool is missing"
    missing=1
  fi
done

# Look for the flow and the kit
for folder in "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" "${FLOW_HOME:-/opt/orfs/flow}/Makefile"; do
  if [ -e "$folder" ]; then
    echo "tools: found $folder"
  else
    echo "tools: $folder is missing"
    missing=1
  fi
done

exit $missing
