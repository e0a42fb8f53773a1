#!/usr/bin/env bash
# Mojarra-DCE clock tree report
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

fail() {
  echo "clock_tree_report: FAIL $*"
  exit 1
}

# Read the arguments
# --selftest delays one core_clk leaf in memory and passes only if the slow
# corner check then fails.
mode="check"
database=""
spef=""
for argument in "$@"; do
  case "$argument" in
    --selftest) mode="selftest" ;;
    -*) fail "unknown option $argument (usage: $0 [--selftest] database.odb [parasitics.spef])" ;;
    *)
      if [ -z "$database" ]; then
        database="$argument"
      else
        spef="$argument"
      fi
      ;;
  esac
done
[ -n "$database" ] || fail "no database given (usage: $0 [--selftest] database.odb [parasitics.spef])"
work="${MOJARRA_CHECK_ROOT:-build}/clock_tree"
[ "$mode" = "selftest" ] && work="$work/selftest"

# Check the tools and inputs
command -v openroad >/dev/null || fail "openroad not found"
[ -f "$database" ] || fail "database $database not found"
[ -z "$spef" ] || [ -f "$spef" ] || fail "parasitics $spef not found"
platform="build/platform/asap7"
[ -f "$platform/setRC.tcl" ] || fail "platform copy $platform not found (make platform)"
mkdir -p "$work"
start=$SECONDS

# Run one OpenROAD session per corner
corners=(slow fast)
[ "$mode" = "selftest" ] && corners=(slow)
result=0
for corner in "${corners[@]}"; do
  echo "clock_tree_report: measuring $corner corner"
  log="$work/$corner.log"
  CLOCK_DATABASE="$database" CLOCK_CORNER="$corner" CLOCK_PLATFORM="$platform" CLOCK_ROOT="$root" \
    CLOCK_SPEF="$spef" CLOCK_SELFTEST=$([ "$mode" = "selftest" ] && echo 1 || echo 0) \
    timeout 1200 openroad -no_init -no_splash -threads 4 -exit scripts/clock_tree_report.tcl > "$log" 2>&1
  status=$?
  grep "^clock_tree:" "$log"
  if [ "$status" -ne 0 ]; then
    echo "clock_tree_report: $corner session ended with status $status (see $log)"
    result=1
  elif ! grep -q "^clock_tree: done at $corner" "$log"; then
    echo "clock_tree_report: $corner session did not finish (see $log)"
    result=1
  fi
done
echo "clock_tree_report: run time $((SECONDS - start)) s"

# Judge the corners
if [ "$mode" = "selftest" ]; then
  # The delayed sink must come out as the latest one and fail the limits.
  victim=$(sed -n 's/^clock_tree: self-test puts .* in front of //p' "$work/slow.log")
  latest=$(grep -A5 "^clock_tree: core_clk latest sinks" "$work/slow.log" | tail -1)
  if [ "$result" -ne 0 ] && [ -n "$victim" ] && [[ "$latest" == *"$victim"* ]] \
    && grep -q "^clock_tree: FAIL core_clk insertion delay" "$work/slow.log"; then
    echo "clock_tree_report: SELFTEST PASS the check failed on the delayed leaf"
    exit 0
  fi
  echo "clock_tree_report: SELFTEST FAIL the check did not fail on the delayed leaf"
  exit 1
fi
[ "$result" -eq 0 ] || fail "clock tree over its limits or not measured"
echo "clock_tree_report: PASS insertion delay and skew within the limits at SS"
