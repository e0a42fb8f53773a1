#!/usr/bin/env bash
# Mojarra-DCE placement checks for CI
set -uo pipefail

results="$1"
logs="$2"
root="$(cd "$(dirname "$0")/.." && pwd)"
mkdir -p "$logs"
failed=0

# Judge one check from its session's status and log
report_check() {
  local check="$1"
  local status="$2"
  local log="$logs/ci_${check//:/_}.log"
  [ "$status" -eq 0 ] || failed=1
  grep "^ci-place:\|^Warning\|^Error" "$log" | grep -v ">>>\|<<<"
  if ! grep -q "^ci-place: \(PASS\|FAIL\)" "$log"; then
    echo "ci-place: FAIL $check: the check did not finish, see $log"
    failed=1
  fi

  # Count warnings and errors raised while the SDC was read
  if [[ "$check" == sdc:* ]]; then
    local warnings
    warnings=$(sed -n '/>>> sdc read begins/,/<<< sdc read ends/p' "$log" | grep -c "\[WARNING\|\[ERROR\|^Error")
    if [ "$warnings" -gt 0 ]; then
      sed -n '/>>> sdc read begins/,/<<< sdc read ends/p' "$log" | grep "\[WARNING\|\[ERROR\|^Error"
      echo "ci-place: FAIL sdc names (${check#sdc:}): $warnings warnings while reading the SDC"
      failed=1
    else
      echo "ci-place: PASS sdc names (${check#sdc:}): every object the SDC names exists"
    fi
  fi
}

export MOJARRA_ROOT="$root"
export FLOW_PLATFORM="$root/build/platform/asap7"
platform="$FLOW_PLATFORM/lib/NLDM"

# OpenSTA passes no rising edge through a clock gate held open by SE, because the condition on
# its falling-only arc disables the default arc. The checks read SEQ views without that condition,
# as the sign-off timer does, so that gated registers stay timed in shift mode.
mended="$logs/ci_liberty"
mkdir -p "$mended"
for lib in "$platform"/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_220123.lib; do
  python3 - "$lib" "$mended/$(basename "$lib")" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
open(sys.argv[2], "w").write(text)
print(f"ci-place: {sys.argv[2]}: {count} clock-gate arcs mended")
PYTHON
done
macros="$platform/fakeram_256x64.lib $platform/fakeregfile_64x64.lib"
slow="" ; fast=""
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT SLVT; do
    source_dir="$platform"
    [ "$group" = SEQ ] && source_dir="$mended"
    slow="$slow $(ls $source_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
    fast="$fast $(ls $source_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*)"
  done
done
export SLOW_LIB_FILES="$slow $macros"
export FAST_LIB_FILES="$fast $macros"

# Run the checks side by side, each in its own OpenROAD session on one thread
checks=(${FLOW_CI_CHECKS:-sdc:func sdc:shift layout})
declare -A sessions
if [ ! -f "$results/3_3_place_gp.odb" ]; then
  for check in "${checks[@]}"; do
    echo "ci-place: FAIL $check: no placed database in $results"
  done
  failed=1
  checks=()
fi
for check in "${checks[@]}"; do
  echo "ci-place: running $check"
  FLOW_CHECK="$check" FLOW_RESULTS="$results" \
    timeout 900 openroad -no_init -no_splash -threads 1 -exit "$root/flow/ci_checks.tcl" >"$logs/ci_${check//:/_}.log" 2>&1 &
  sessions[$check]=$!
done

# Report each check in order once its session ends
for check in "${checks[@]}"; do
  wait "${sessions[$check]}"
  report_check "$check" $?
done

if [ "$failed" -ne 0 ]; then
  echo "ci-place: FAIL"
  exit 1
fi
echo "ci-place: PASS"
