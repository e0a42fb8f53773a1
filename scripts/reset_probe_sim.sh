#!/usr/bin/env bash
# Mojarra-DCE reset handshake probe
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

fail() {
  echo "reset_probe_sim: FAIL $*"
  exit 1
}

# Read the arguments
# --selftest gives the read side's reset an asynchronous assertion from the
# core pin, as the FIFO had before its reset handshake, and passes only if
# the probe then fails.
mode="check"
case "${1:-}" in
  --selftest) mode="selftest" ;;
  "") ;;
  *) fail "unknown option $1 (usage: $0 [--selftest])" ;;
esac
design="${MOJARRA_DESIGN:-design.json}"
work="${MOJARRA_CHECK_ROOT:-build}/reset_probe/$mode"

# Check the tools
for tool in verilator python3 make; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work/rtl"
start=$SECONDS

# Copy the RTL
# The bench's handshake probes name flops inside the event FIFO, which the
# sign-off bench may not do, so they are built here with DCE_TB_FIFO_PROBES.
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "cannot read $design"
for file in $files; do
  cp "$file" "$work/rtl/" || fail "cannot copy $file"
done
bench_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design") \
  || fail "cannot read the bench list of $design"

# Plant the fault for the self-test
if [ "$mode" = "selftest" ]; then
  python3 - "$work/rtl/dce_event_fifo.sv" <<'PLANT' || fail "cannot plant the fault"
import sys
path = sys.argv[1]
text = open(path).read()
old = "  always_ff @(posedge mgmt_clk) begin\n    read_reset_q <= mgmt_hold | read_request_q | write_seen_in_reset;\n  end\n"
new = ("  always_ff @(posedge mgmt_clk or negedge core_reset_n) begin\n"
       "    if (!core_reset_n)\n"
       "      read_reset_q <= 1'b1;\n"
       "    else\n"
       "      read_reset_q <= mgmt_hold | read_request_q | write_seen_in_reset;\n"
       "  end\n")
if old not in text:
    sys.exit("read_reset_q register not found")
open(path, "w").write(text.replace(old, new))
PLANT
  echo "reset_probe_sim: planted an asynchronous read-side reset from the core domain"
fi

# Build the bench with the probes
echo "reset_probe_sim: building the bench with the handshake probes"
rtl=$(for file in $files; do echo "$work/rtl/$(basename "$file")"; done)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DDCE_TB_FIFO_PROBES --top-module mojarra_dce_tb --Mdir "$work/obj" -o bench -j 4 \
  --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $rtl sim/fakeram_256x64.v sim/fakeregfile_64x64.v tests/four_state/icg_model.v \
  $bench_files > "$work/build.log" 2>&1 \
  || fail "Verilator could not build the bench (see $work/build.log)"

# Run both reset tests
failed=0
for test in core_reset mgmt_reset; do
  log="$work/$test.log"
  timeout 300 "$work/obj/bench" +test=$test +period_ns=0.943 > "$log" 2>&1
  status=$?
  last=$(grep -v "^- " "$log" | tail -n 1)
  moved=$(grep -c "handshake flop changes" "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ "$moved" -gt 0 ]; then
    echo "reset_probe_sim: $test passed ($moved probe reports)"
  else
    echo "reset_probe_sim: $test failed (exit $status, last line: $last)"
    grep -m 3 "FAIL\|changed" "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

# Judge the result
if [ "$mode" = "selftest" ]; then
  [ $failed -gt 0 ] || fail "the probe missed the planted asynchronous reset"
  echo "reset_probe_sim: PASS the probe caught the planted fault ($((SECONDS - start)) s)"
else
  [ $failed -eq 0 ] || fail "$failed reset runs failed"
  echo "reset_probe_sim: PASS each handshake flop changes only on its own clock edge ($((SECONDS - start)) s)"
fi
