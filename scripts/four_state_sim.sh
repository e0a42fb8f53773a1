#!/usr/bin/env bash
# Mojarra-DCE four-state reset simulation
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
mode="${1:-check}"
design="${MOJARRA_DESIGN:-design.json}"
work="${MOJARRA_CHECK_ROOT:-build}/four_state"
[ "$mode" = "--selftest" ] && work="$work/selftest"

fail() {
  echo "four_state_sim: FAIL $*"
  exit 1
}

# Check the tools
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v python3 >/dev/null || fail "python3 not found"

# Read the source list of the design
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read $design"
[ "${#files[@]}" -gt 0 ] || fail "$design lists no files"
mkdir -p "$work"

# Patch a copy of the RTL for the self-test
# The self-test passes only if the check fails on this copy. Without its
# reset the skid flag of the event FIFO keeps its unknown start value through
# reset, and evt_valid is built from it.
source_dir="."
if [ "$mode" = "--selftest" ]; then
  source_dir="$work/source"
  rm -rf "$source_dir"
  mkdir -p "$source_dir"
  cp -r sim "$source_dir/"
  target=""
  for file in "${files[@]}"; do
    mkdir -p "$source_dir/$(dirname "$file")"
    cp "$file" "$source_dir/$file" || fail "cannot copy $file"
    [ "$(basename "$file")" = dce_event_fifo.sv ] && target="$source_dir/$file"
  done
  [ -n "$target" ] || fail "$design lists no dce_event_fifo.sv"
  pattern="^      skid_valid <= 1'b0;\$"
  [ "$(grep -c "$pattern" "$target")" = 1 ] || fail "self-test patch does not match $target"
  sed -i "/$pattern/d" "$target"
  grep -q "$pattern" "$target" && fail "self-test patch was not applied"
  echo "four_state_sim: self-test removed the reset of skid_valid in $target"
elif [ "$mode" != "check" ]; then
  fail "unknown argument $mode (usage: $0 [--selftest])"
fi

sources=()
for file in "${files[@]}"; do
  sources+=("$source_dir/$file")
done

# Compile with Icarus
# Icarus notes that a combinational block reading a constant part-select is
# made sensitive to the whole vector. That changes no result, so these notes
# are counted and left out of the log shown here.
echo "four_state_sim: compiling ${#sources[@]} RTL files with Icarus"
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  tests/four_state/four_state_tb.v tests/four_state/icg_model.v \
  "${sources[@]}" "$source_dir"/sim/*.v > "$work/compile.log" 2>&1
status=$?
sorry_count=$(grep -c "constant selects in always_\* processes are not fully supported" "$work/compile.log")
grep -v "constant selects in always_\* processes are not fully supported" "$work/compile.log"
echo "four_state_sim: $sorry_count sensitivity notes from Icarus on constant part-selects"
[ "$status" -eq 0 ] || fail "Icarus could not compile the RTL (see $work/compile.log)"

# Simulate
echo "four_state_sim: simulating"
timeout 600 vvp -n "$work/four_state.vvp" | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulation ended with status $status"

# Judge the last verdict line
verdict=$(grep -E "^four_state: (PASS|FAIL)" "$work/sim.log" | tail -1)
if [ "$mode" = "--selftest" ]; then
  if [[ "$verdict" == "four_state: FAIL"* ]]; then
    echo "four_state_sim: SELFTEST PASS the check failed on the patched RTL"
    exit 0
  fi
  echo "four_state_sim: SELFTEST FAIL the check did not fail on the patched RTL"
  exit 1
fi
if [[ "$verdict" == "four_state: PASS"* ]] && ! grep -q "FAIL" "$work/sim.log"; then
  echo "four_state_sim: PASS"
  exit 0
fi
fail "no control output may be X or Z after reset"
