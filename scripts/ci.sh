#!/usr/bin/env bash
# Mojarra-DCE landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
config=signoff/mojarra_dce.toml
placed=build/flow/results/asap7/mojarra_dce/base/3_3_place_gp.odb
passed=0
failed=0
started=$(date +%s)

# Run one step and count it
step() {
  local name="$1"
  shift
  local begin=$(date +%s)
  echo "ci: === $name"
  if "$@"; then
    echo "ci: PASS $name ($(( $(date +%s) - begin )) s)"
    passed=$((passed + 1))
  else
    echo "ci: FAIL $name ($(( $(date +%s) - begin )) s)"
    failed=$((failed + 1))
  fi
}

# Check that every tool is installed
step "tools" bash scripts/check_tools.sh

# Judge lock, design, bench, coverage and mutants
step "sign-off lock, design, bench, coverage, mutants" \
  signoff run $config --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

# Simulate four-state from unknown registers
step "four-state simulation after reset" make four-state
step "four-state simulation fails on a planted fault" make four-state-selftest

# Probe the FIFO reset handshake against its clocks
step "reset handshake flops change only on their own clock edge" make reset-probe

# Run the flow through global placement with its own checks
step "flow through global placement" make ci-place
step "SLVT check fails on a planted excess" make vt-selftest

# Judge constraints and taps on the placed database
step "early sign-off on the placed database" \
  signoff run $config --early $placed --out build/signoff/early

# Hold the placed design to the floorplan and scan targets
step "floorplan and scan targets" make check-floorplan
step "floorplan check fails on a planted fault" make check-floorplan-selftest

# Shift every chain of the placed netlist
step "scan shift through every chain" make scan-shift
step "scan shift fails on a broken chain" make scan-shift-selftest

echo "ci: finished in $(( $(date +%s) - started )) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
