#!/usr/bin/env bash
# Mojarra-DCE floorplan check self-test
set -uo pipefail

placed="$1"
work="$2"
root="$(cd "$(dirname "$0")/.." && pwd)"
mkdir -p "$work"

# Plant a rotated macro and a pin on the wrong edge in a copy of the placed database
cp "$(dirname "$placed")"/2_1_floorplan.odb "$work/" 2>/dev/null
cp "$(dirname "$placed")"/scan_chains.txt "$work/" 2>/dev/null
echo "check-floorplan-selftest: planting faults in $work/3_3_place_gp.odb"
if ! FLOW_ODB="$placed" FLOW_PLANTED="$work/3_3_place_gp.odb" \
    openroad -no_init -no_splash -threads 8 -exit "$root/flow/plant_fault.tcl" >"$work/plant.log" 2>&1; then
  echo "check-floorplan-selftest: FAIL could not plant the faults, see $work/plant.log"
  exit 1
fi

# The check must fail on the copy and name both faults
FLOW_ODB="$work/3_3_place_gp.odb" openroad -no_init -no_splash -threads 8 -exit \
  "$root/scripts/check_floorplan.tcl" >"$work/check.log" 2>&1
status=$?
grep "^check_floorplan:" "$work/check.log"
if [ "$status" -eq 0 ]; then
  echo "check-floorplan-selftest: FAIL the check passed a rotated macro and a misplaced pin"
  exit 1
fi
if ! grep -q "slice 3 is R90" "$work/check.log" || ! grep -q "rec_data\[0\] is on the east edge" "$work/check.log"; then
  echo "check-floorplan-selftest: FAIL the check failed without naming both planted faults"
  exit 1
fi
echo "check-floorplan-selftest: PASS the check failed on the planted faults (exit $status)"
