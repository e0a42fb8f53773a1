#!/usr/bin/env bash
# Mojarra-DCE reset branch simulation
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

fail() {
  echo "reset_branch_sim: FAIL $*"
  exit 1
}

# Read the arguments
# --selftest puts the release 1.1 reset synchronizer back into the design
# and passes only if the branch cases then fail with delays and pass
# without them.
mode="check"
case "${1:-}" in
  --selftest) mode="selftest" ;;
  "") ;;
  *) fail "unknown option $1 (usage: $0 [--selftest])" ;;
esac
design="${MOJARRA_DESIGN:-designs/mojarra_dce_iae.json}"
work="${MOJARRA_CHECK_ROOT:-build}/reset_branch/$mode"
support="tests/reset_branch"
seeds="1 2 3 4 5 6 7 8"
start=$SECONDS

# Check the tools and support files
for tool in yosys verilator python3 make timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
yosys -q -p "help read_slang" >/dev/null 2>&1 || fail "this Yosys has no read_slang"
for file in "$support/reset_branches.py" "$support/reset_branch_delay.sv" sim/fakeram_256x64.v sim/fakeregfile_64x64.v \
            tests/four_state/icg_model.v rtl/dce_reset_sync.sv; do
  [ -f "$file" ] || fail "$file not found"
done
[ -f "$design" ] || fail "$design not found"
rm -rf "$work"
mkdir -p "$work/rtl" "$work/delays" "$work/runs"

# Read the design file
read_design() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print($1)" "$design"
}
top=$(read_design "d['top']") || fail "cannot read the top of $design"
files=$(read_design "' '.join(d['files'])") || fail "cannot read the files of $design"
bench_top=$(read_design "d['bench']['top']") || fail "cannot read the bench of $design"
bench_files=$(read_design "' '.join(d['bench']['files'])") || fail "cannot read the bench files of $design"
period=$(read_design "d['clocks'][0]['period_ns']") || fail "cannot read the first clock of $design"
echo "reset_branch_sim: $design, top $top, bench $bench_top"

# Copy the RTL
for file in $files $bench_files; do
  [ -f "$file" ] || fail "$file not found"
done
for file in $files; do
  cp "$file" "$work/rtl/" || fail "cannot copy $file"
done
rtl=$(for file in $files; do echo "$work/rtl/$(basename "$file")"; done)

# Plant the release 1.1 synchronizer for the self-test
if [ "$mode" = "selftest" ]; then
  [ -f "$work/rtl/dce_reset_sync.sv" ] || fail "the design has no dce_reset_sync.sv to replace"
  if cmp -s rtl/dce_reset_sync.sv "$work/rtl/dce_reset_sync.sv"; then
    echo "reset_branch_sim: the design's dce_reset_sync.sv is already the release 1.1 one"
  fi
  cp rtl/dce_reset_sync.sv "$work/rtl/dce_reset_sync.sv" || fail "cannot plant the synchronizer"
  echo "reset_branch_sim: planted the release 1.1 reset synchronizer"
fi

# Flatten the design with the synchronizer outputs marked
echo "reset_branch_sim: reading the RTL with Yosys"
cat > "$work/flatten.ys" <<EOF
read_verilog -lib sim/fakeram_256x64.v sim/fakeregfile_64x64.v tests/four_state/icg_model.v
read_slang --best-effort-hierarchy --top $top $(echo $rtl)
hierarchy -top $top
proc
setattr -set reset_branch_root 1 dce_reset_sync*/w:reset_n_out
flatten -noscopeinfo
memory_collect
opt_clean
write_json $work/flat.json
EOF
timeout 600 yosys -q -l "$work/flatten.log" "$work/flatten.ys" > /dev/null 2>&1 \
  || fail "Yosys could not read the RTL (see $work/flatten.log)"

# Give every register its own branch of the reset nets
echo "reset_branch_sim: splitting the synchronized reset nets"
python3 "$support/reset_branches.py" netlist --flat "$work/flat.json" --top "$top" \
  --out "$work/branched.json" --branches "$work/branches.txt" | tee "$work/branches.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "cannot split the reset nets"
timeout 600 yosys -q -l "$work/netlist.log" -p "read_json $work/branched.json; write_verilog -noattr $work/netlist.v" > /dev/null 2>&1 \
  || fail "Yosys could not write the netlist (see $work/netlist.log)"

# Choose the delays of each run
# The zero run checks the netlist itself, the seeded runs give each branch
# 0, 200 or 350 ps, and the common run delays the whole net by 350 ps.
configs="zero"
python3 "$support/reset_branches.py" delays --branches "$work/branches.txt" --common 0 --out "$work/delays/zero.args" > /dev/null \
  || fail "cannot write the delays"
for seed in $seeds; do
  configs="$configs seed$seed"
  python3 "$support/reset_branches.py" delays --branches "$work/branches.txt" --seed "$seed" --out "$work/delays/seed$seed.args" \
    | sed "s/^reset_branches:/reset_branch_sim: seed $seed:/"
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "cannot write the delays of seed $seed"
done
configs="$configs common350"
python3 "$support/reset_branches.py" delays --branches "$work/branches.txt" --common 350 --out "$work/delays/common350.args" > /dev/null \
  || fail "cannot write the delays"

# Build the bench on the netlist
echo "reset_branch_sim: building the bench on the branched netlist"
timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DDCE_TB_RESET_BRANCHES --top-module "$bench_top" --Mdir "$work/obj" -o bench -j 4 \
  --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$work/netlist.v" "$support/reset_branch_delay.sv" sim/fakeram_256x64.v sim/fakeregfile_64x64.v \
  tests/four_state/icg_model.v $bench_files > "$work/build.log" 2>&1 \
  || fail "Verilator could not build the bench (see $work/build.log)"

# Run the cases of each delay set, four at a time
# Each line gives a run's name, test and plusarg, then the progress line of
# its cases and how many of them show that the cases ran.
cases="core_a:core_reset:+branch_cases=a:reset branch case a, core_rst_n:4
core_b:core_reset:+branch_cases=b:reset branch case b:4
mgmt_a:mgmt_reset::reset branch case a, mgmt_rst_n.*offered:4"
echo "reset_branch_sim: running $(echo $configs | wc -w) delay sets of $(echo "$cases" | wc -l) runs"
run_one() {
  local config=$1 test=$2 pick=$3 log=$4
  timeout 300 "$work/obj/bench" +test="$test" $pick $(cat "$work/delays/$config.args") +period_ns="$period" > "$log" 2>&1
  echo $? > "$log.status"
}
for config in $configs; do
  while IFS=: read -r name test pick marker count; do
    run_one "$config" "$test" "$pick" "$work/runs/$config.$name.log" &
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
      wait -n
    done
  done <<< "$cases"
done
wait

# Judge each run
# A case line is a failure of the branch cases' own checks, as opposed to
# the bench's general reset checks.
failed=0
case_failed=0
zero_case_failed=0
for config in $configs; do
  summary=""
  while IFS=: read -r name test pick marker count; do
    log="$work/runs/$config.$name.log"
    status=$(cat "$log.status" 2>/dev/null || echo missing)
    last=$(grep -v "^- " "$log" | tail -n 1)
    ran=$(grep -c "^\[.*\] $marker" "$log")
    if [ "$status" = "0" ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|RESET BRANCH ERROR" "$log" \
       && [ "$ran" -ge "$count" ]; then
      summary="$summary $name passed,"
    else
      summary="$summary $name FAILED,"
      failed=$((failed + 1))
      if grep -q "BENCH FAIL .*reset branch case" "$log"; then
        if [ "$config" = "zero" ]; then
          zero_case_failed=$((zero_case_failed + 1))
        else
          case_failed=$((case_failed + 1))
        fi
      fi
      echo "reset_branch_sim: $config $name failed (exit $status, $ran of $count cases ran, last line: $last)"
      { grep "BENCH FAIL .*reset branch case" "$log"; grep "BENCH FAIL\|RESET BRANCH ERROR" "$log"; } | awk '!seen[$0]++' | head -n 4 | sed 's/^/  /'
    fi
  done <<< "$cases"
  echo "reset_branch_sim: $config:${summary%,}"
done

# Report the verdict
if [ "$mode" = "selftest" ]; then
  [ $zero_case_failed -eq 0 ] || fail "the branch cases fail without delays, so the self-test shows nothing"
  [ $case_failed -gt 0 ] || fail "the branch cases missed the planted release 1.1 synchronizer"
  echo "reset_branch_sim: PASS the branch cases caught the planted synchronizer in $case_failed delayed runs ($((SECONDS - start)) s)"
else
  [ $failed -eq 0 ] || fail "$failed runs failed ($((SECONDS - start)) s)"
  echo "reset_branch_sim: PASS every register sees each reset assertion on one edge ($((SECONDS - start)) s)"
fi
