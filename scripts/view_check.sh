#!/usr/bin/env bash
# Mojarra-DCE hand-off view check
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

fail() {
  echo "view_check: FAIL $*"
  exit 1
}

# Read the arguments
mode="check"
for argument in "$@"; do
  case "$argument" in
    --selftest) mode="selftest" ;;
    *) fail "unknown argument $argument (usage: $0 [--selftest])" ;;
  esac
done

# Take the inputs from the environment
handoff="${VIEW_HANDOFF_DIR:?VIEW_HANDOFF_DIR is not set}"
odb="${VIEW_ODB:?VIEW_ODB is not set}"
spef="${VIEW_SPEF:?VIEW_SPEF is not set}"
sdc="${VIEW_SDC:?VIEW_SDC is not set}"
platform="${VIEW_PLATFORM:-build/platform/asap7}"
pin_plan="${VIEW_PIN_PLAN:-flow/pins.tcl}"
work="${VIEW_WORK:-build/view_check}"
[ "$mode" = "selftest" ] && work="$work/selftest"

# Check the tools and inputs
command -v openroad >/dev/null || fail "openroad not found"
for file in "$handoff/mojarra_dce.lef" "$handoff/mojarra_dce_slow.lib" "$handoff/mojarra_dce_fast.lib" \
  "$handoff/mojarra_dce.v" "$handoff/mojarra_dce.spef" "$handoff/mojarra_dce_func.sdc" "$handoff/mojarra_dce_shift.sdc" \
  "$odb" "$spef" "$sdc" "$pin_plan" "$platform/lef/asap7_tech_1x_201209.lef" "$platform/liberty_suppressions.tcl"; do
  [ -s "$file" ] || fail "input $file is missing or empty"
done
mkdir -p "$work"
rm -f "$work"/*.log "$work"/arcs_*.tsv "$work"/constraints_*.sdc
start=$SECONDS

# Plant three faults in copies of the views
# One pin of the record input is moved to the north edge of a copy of the LEF.
# In a copy of the slow Liberty view, one setup value is raised by 20 ps and
# the rising clock-to-output table of rec_ready by 5 ps, which stays inside the
# range allowed at 5 fF outside and must fail with nothing outside.
if [ "$mode" = "selftest" ]; then
  planted="$work/handoff"
  rm -rf "$planted"
  mkdir -p "$planted"
  source_dir="$(cd "$handoff" && pwd)"
  for file in mojarra_dce.v mojarra_dce_fast.lib mojarra_dce.spef mojarra_dce_func.sdc mojarra_dce_shift.sdc; do
    ln -s "$source_dir/$file" "$planted/$file"
  done
  awk '
    /^  SIZE / { height = $4 }
    /^  PIN rec_data\[5\]$/ { inside = 1 }
    inside && /^ *RECT / { printf "        RECT  120.000 %.3f 120.024 %.3f ;\n", height - 0.192, height; inside = 0; moved = 1; next }
    { print }
    END { if (!moved) exit 1 }
  ' "$handoff/mojarra_dce.lef" > "$planted/mojarra_dce.lef" || fail "could not move rec_data[5] in the LEF copy"
  awk '
    /pin\("rec_valid"\)/ { inside = 1 }
    inside && /timing_type : setup_rising/ { setup = 1 }
    inside && setup && /values\(/ {
      match($0, /"[^"]*"/)
      value = substr($0, RSTART + 1, RLENGTH - 2) + 20.0
      sub(/"[^"]*"/, "\"" sprintf("%.5f", value) "\"")
      inside = 0; setup = 0; raised = 1
    }
    { print }
    END { if (!raised) exit 1 }
  ' "$handoff/mojarra_dce_slow.lib" > "$planted/slow_setup.lib" || fail "could not raise the rec_valid setup value"
  awk '
    /pin\("rec_ready"\)/ { inside = 1 }
    inside && /cell_rise\(/ { rise = 1 }
    inside && rise && /values\(/ {
      match($0, /"[^"]*"/)
      count = split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ",")
      text = ""
      for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", numbers[i] + 5.0)
      sub(/"[^"]*"/, "\"" text "\"")
      inside = 0; rise = 0; raised = 1
    }
    { print }
    END { if (!raised) exit 1 }
  ' "$planted/slow_setup.lib" > "$planted/mojarra_dce_slow.lib" || fail "could not raise the rec_ready clock-to-output table"
  rm -f "$planted/slow_setup.lib"
  echo "view_check: self-test views in $planted: rec_data[5] moved to the north edge, rec_valid rising setup raised by 20 ps," \
    "rec_ready rising clock-to-output table raised by 5 ps"
  handoff="$planted"
fi

# Run one OpenROAD session and show its report lines
run_step() {
  local name="$1"
  shift
  local log="$work/$name.log"
  echo "view_check: running $name"
  env "$@" VIEW_HANDOFF_DIR="$handoff" VIEW_PLATFORM="$platform" VIEW_WORK="$work" VIEW_PIN_PLAN="$pin_plan" \
    VIEW_ODB="$odb" VIEW_SPEF="$spef" VIEW_SDC="$sdc" \
    timeout 1800 openroad -no_init -no_splash -threads 2 -exit scripts/view_check.tcl 2>&1 \
    | tee "$log" | grep --line-buffered "^view_check:"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    grep -E "^(Error|\[ERROR)" "$log" | head -5 | sed "s/^/view_check: $name: /"
    echo "view_check: $name ended with status $status (see $log)"
    return 1
  fi
  if ! grep -q "^view_check: .* done" "$log"; then
    echo "view_check: $name did not finish (see $log)"
    return 1
  fi
  return 0
}

# Check the hand-off parasitics against the ones timed here
result=0
if cmp -s "$handoff/mojarra_dce.spef" "$spef"; then
  echo "view_check: hand-off SPEF is the routed block's SPEF"
else
  echo "view_check: FAIL hand-off SPEF differs from $spef"
  result=1
fi

# Check the views, then the timing of each corner
run_step views VIEW_STEP=views || result=1
corners=(slow fast)
[ "$mode" = "selftest" ] && corners=(slow)
for corner in "${corners[@]}"; do
  run_step "timing_$corner" VIEW_STEP=timing VIEW_CORNER="$corner" || result=1
done
echo "view_check: run time $((SECONDS - start)) s, logs and arc tables in $work"

# Judge the self-test
# Every planted fault must be reported by name, and the raised values must fail
# without derates, where the real view agrees.
if [ "$mode" = "selftest" ]; then
  logs=("$work"/*.log)
  if [ "$result" -ne 0 ] \
    && grep -q "^view_check: FAIL pin rec_data\[5\] .* is on the north edge, planned west" "${logs[@]}" \
    && grep -q "^view_check: FAIL SS setup rec_valid rise at core_clk: .* over .* without derates" "${logs[@]}" \
    && grep -q "^view_check: FAIL SS clock to output rec_ready rise at core_clk .* over .* with nothing outside" "${logs[@]}"; then
    echo "view_check: SELFTEST PASS the check failed on the moved pin, the raised setup value and the raised output table"
    exit 0
  fi
  echo "view_check: SELFTEST FAIL the check did not report every planted fault"
  exit 1
fi
[ "$result" -eq 0 ] || fail "the hand-off views disagree with the block or could not be checked (see the lines above)"
echo "view_check: PASS"
