#!/usr/bin/env bash
# Mojarra-DCE landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
config=signoff/mojarra_dce.toml
build_config=signoff/mojarra_dce_iae.toml
results=build/flow/results/asap7/mojarra_dce/base
logs=build/flow/logs/asap7/mojarra_dce/base
placed=$results/3_3_place_gp.odb
steps=build/ci
started=$(date +%s)
rm -rf "$steps"
mkdir -p "$steps"

# Stop every step still running when the run is interrupted
stop() {
  local pid
  for pid in "$@"; do
    stop $(pgrep -P "$pid")
    kill "$pid" 2>/dev/null
  done
}
trap 'stop $(pgrep -P $$); exit 130' INT
trap 'stop $(pgrep -P $$); exit 143' TERM

# Run one step and keep its verdict
# Steps run side by side, so each one writes to its own log, which is printed whole with the
# verdict when the step ends. The verdict reads FAIL until the step has ended well. The tool
# runs in the background, so that an interrupt reaches the trap above at once.
step() {
  local name="$1"
  shift
  local log="$steps/$(printf '%s' "$name" | tr 'A-Z' 'a-z' | tr -cs 'a-z0-9' '-').log"
  local begin=$(date +%s)
  local verdict=FAIL
  echo FAIL > "$log.verdict"
  echo "ci: start $name"
  "$@" > "$log" 2>&1 &
  if wait $!; then
    verdict=PASS
  fi
  echo "$verdict" > "$log.verdict"
  echo "$(( $(date +%s) - begin ))" > "$log.seconds"
  {
    flock 9
    echo "ci: === $name"
    cat "$log"
    echo "ci: $verdict $name ($(( $(date +%s) - begin )) s)"
  } 9>> "$steps/print.lock"
  return 0
}

# Check that every tool is installed
step "tools" bash scripts/check_tools.sh

# Write the iae build's sources, which the flow and the checks below read
step "iae build: patched sources" make iae-sources

# Judge the sources beside the flow
# The flow takes 8 cores and these steps the other 7.
export MOJARRA_DESIGN=designs/mojarra_dce_iae.json
groups=()
(
  step "four-state simulation after reset" make four-state
  step "four-state simulation fails on a planted fault" make four-state-selftest
  step "reset handshake flops change only on their own clock edge" make reset-probe
  step "reset scenarios with a delay on every reset branch" make reset-branch
  step "reset branch check fails on the asynchronous reset" make reset-branch-selftest
  step "iae build: sign-off lock, design, bench, coverage, mutants" \
    signoff run $build_config --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci_iae
  step "release 1.1 sources: sign-off lock, design, bench, coverage, mutants" \
    signoff run $config --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci
) &
groups+=($!)

# Run the flow through global placement
step "flow through global placement" make place FLOW_CORES=8

# Check constraints, macros, supplies, SLVT and floorplan on the placed database
(
  step "constraints, macros and supplies on the placed database" bash flow/ci_place.sh "$results" "$logs"
  step "SLVT check fails on a planted excess" make vt-selftest FLOW_CORES=1
  step "floorplan and scan targets" make check-floorplan FLOW_CORES=1
  step "floorplan check fails on a planted fault" make check-floorplan-selftest
) &
groups+=($!)

# Shift every chain of the placed netlist, and a broken chain beside it
(
  step "scan shift through every chain" make scan-shift
) &
groups+=($!)
(
  step "scan shift fails on a broken chain" make scan-shift-selftest
) &
groups+=($!)

# Judge constraints and taps on the placed database
step "early sign-off on the placed database" \
  signoff run $build_config --early $placed -j 6 --out build/signoff/early

# Wait for every group
# A group that ends early leaves steps without a verdict, so it counts as a failed step.
lost=0
for group in "${groups[@]}"; do
  if ! wait "$group"; then
    echo "ci: FAIL a group of steps ended early (process $group)"
    lost=$((lost + 1))
  fi
done

# Count the verdicts
passed=$(grep -lx PASS "$steps"/*.verdict | wc -l)
failed=$(( $(grep -Lx PASS "$steps"/*.verdict | wc -l) + lost ))
echo "ci: finished in $(( $(date +%s) - started )) s, steps took $(( $(cat "$steps"/*.seconds | paste -sd+) )) s together"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
