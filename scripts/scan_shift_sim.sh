#!/usr/bin/env bash
# Mojarra-DCE scan shift simulation
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

fail() {
  echo "scan_shift_sim: FAIL $*"
  exit 1
}

# Read the arguments
# --selftest breaks one chain in a copy of the netlist and passes only if the
# simulation then fails.
mode="check"
database="build/flow/results/asap7/mojarra_dce/base/3_3_place_gp.odb"
for argument in "$@"; do
  case "$argument" in
    --selftest) mode="selftest" ;;
    -*) fail "unknown option $argument (usage: $0 [--selftest] [database.odb])" ;;
    *) database="$argument" ;;
  esac
done
chain_list="$(dirname "$database")/scan_chains.txt"
work="${MOJARRA_CHECK_ROOT:-build}/scan_shift"
[ "$mode" = "selftest" ] && work="${MOJARRA_CHECK_ROOT:-build}/scan_shift_selftest"

# Check the tools and inputs
for tool in openroad yosys iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "database $database not found"
[ -f "$chain_list" ] || fail "chain list $chain_list not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
library_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Trace the chains and write the netlist
# Every chain is traced back from scan_out[k] to scan_in[k] through buffers,
# inverters, lock-up latches and scan flops, so that its length and polarity
# come from the netlist and not from the simulation. The trace must agree with
# the chain list element by element.
cat > "$work/trace.tcl" <<'EOF'
set database $::env(SCAN_DATABASE)
set chain_list $::env(SCAN_CHAIN_LIST)
set work $::env(SCAN_WORK)
set selftest $::env(SCAN_SELFTEST)
read_db $database
set block [ord::get_db_block]
set errors 0

# Read the chain list
set listed [dict create]
set file [open $chain_list]
while {[gets $file line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)} $line -> k scan_in scan_out count]} {
    set current $k
    dict set listed $k {}
    dict set listed_count $k $count
  } elseif {[regexp {^\s+(\S+)\s+(flop|lockup)\s+(\S+)} $line -> name type domain]} {
    dict lappend listed $current [list $name $type]
  }
}
close $file
set chain_count [dict size $listed]
puts "scan_shift_trace: chain list has $chain_count chains"

# Follow one chain back from its output port
proc trace_chain {block k} {
  set port [$block findBTerm "scan_out\[$k\]"]
  if {$port eq "NULL"} { return [list error "no port scan_out\[$k\]"] }
  set net [$port getNet]
  set elements {}
  set inversions 0
  set steps 0
  while {1} {
    if {$net eq "NULL"} { return [list error "unconnected net after [llength $elements] elements"] }
    set source ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
    }
    if {$source ne ""} {
      if {$source ne "scan_in\[$k\]"} { return [list error "chain starts at port $source"] }
      break
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} { return [list error "net [$net getName] has [llength $drivers] drivers"] }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set next A
    } elseif {[regexp {^INV} $master]} {
      set next A
      incr inversions
    } elseif {[regexp {^DLL} $master] && $pin eq "Q"} {
      set next D
      set elements [linsert $elements 0 [list [$inst getName] lockup]]
    } elseif {[regexp {^SDF} $master] && ($pin eq "QN" || $pin eq "Q")} {
      set next SI
      if {$pin eq "QN"} { incr inversions }
      set elements [linsert $elements 0 [list [$inst getName] flop]]
    } else {
      return [list error "unexpected cell $master ([$inst getName]) pin $pin in the chain"]
    }
    set net [[$inst findITerm $next] getNet]
    if {[incr steps] > 100000} { return [list error "no end found"] }
  }
  return [list ok $elements [expr {$inversions % 2}]]
}

# Trace every chain and compare it with the list
set expect [open "$work/chains.args" w]
dict for {k elements} $listed {
  lassign [trace_chain $block $k] status traced parity
  if {$status ne "ok"} {
    puts "scan_shift_trace: FAIL chain $k: $traced"
    incr errors
    continue
  }
  set flops [llength [lsearch -all -index 1 $traced flop]]
  set latches [llength [lsearch -all -index 1 $traced lockup]]
  if {$traced ne $elements} {
    set index 0
    foreach a $traced b $elements {
      if {$a ne $b} break
      incr index
    }
    puts "scan_shift_trace: FAIL chain $k differs from the chain list at element $index: netlist [lindex $traced $index], list [lindex $elements $index]"
    incr errors
  }
  if {$flops != [dict get $listed_count $k]} {
    puts "scan_shift_trace: FAIL chain $k has $flops flops, the list header says [dict get $listed_count $k]"
    incr errors
  }
  puts "scan_shift_trace: chain $k: $flops flops, $latches lock-up latches, [expr {$parity ? "inverting" : "non-inverting"}]"
  puts $expect "+length$k=$flops +parity$k=$parity"
}
close $expect

# Report flip-flops outside the chains
set chained [dict create]
dict for {k elements} $listed {
  foreach element $elements { dict set chained [lindex $element 0] 1 }
}
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [regexp {^(ICG|DLL)} [$master getName]]} continue
  if {![dict exists $chained [$inst getName]]} { lappend outside "[$inst getName] ([$master getName])" }
}
puts "scan_shift_trace: [llength $outside] flip-flops are outside the chains"
foreach name $outside { puts "scan_shift_trace:   $name" }

# Drop cells without logic pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}

# List the masters in use
set masters [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[lsearch -exact $physical $name] < 0} { dict set masters $name 1 }
}
set file [open "$work/masters.txt" w]
puts $file [join [dict keys $masters] "\n"]
close $file

# Reconnect one scan input to another chain for the self-test
if {$selftest} {
  set victim_chain [lsearch -all -inline -index 1 [dict get $listed 3] flop]
  set donor_chain [lsearch -all -inline -index 1 [dict get $listed 5] flop]
  set victim [lindex $victim_chain [expr {[llength $victim_chain] / 2}] 0]
  set donor [lindex $donor_chain [expr {[llength $donor_chain] / 4}] 0]
  set victim_si [[$block findInst $victim] findITerm SI]
  set donor_net [[[$block findInst $donor] findITerm QN] getNet]
  $victim_si disconnect
  $victim_si connect $donor_net
  puts "scan_shift_trace: self-test connects SI of $victim to [$donor_net getName]"
}

write_verilog -remove_cells $physical "$work/netlist.v"
if {$errors} {
  puts "scan_shift_trace: FAIL $errors chain errors"
  exit 1
}
puts "scan_shift_trace: netlist written"
exit 0
EOF

echo "scan_shift_sim: tracing the chains of $database"
SCAN_DATABASE="$database" SCAN_CHAIN_LIST="$chain_list" SCAN_WORK="$work" \
  SCAN_SELFTEST=$([ "$mode" = "selftest" ] && echo 1 || echo 0) \
  timeout 600 openroad -no_init -no_splash -threads 4 -exit "$work/trace.tcl" > "$work/trace.log" 2>&1
status=$?
grep "scan_shift_trace" "$work/trace.log"
[ "$status" -eq 0 ] || fail "chain trace failed with status $status (see $work/trace.log)"
[ -s "$work/netlist.v" ] || fail "no netlist written"
[ "$(wc -l < "$work/chains.args")" -eq 8 ] || fail "expected 8 traced chains"

# Build cell models from Liberty
# Yosys turns each cell's function, ff and latch groups into a Verilog model.
# It leaves out the clock gates, which are given by a statetable, so their
# function (a latch open while CLK is low on ENA or SE, ANDed with CLK) is
# written here.
echo "scan_shift_sim: building cell models from the TT Liberty files"
libraries=()
for flavor in RVT LVT SLVT; do
  for family in SEQ SIMPLE AO OA INVBUF; do
    library=$(ls "$library_dir"/asap7sc7p5t_${family}_${flavor}_TT_nldm_2*.lib* 2>/dev/null | head -1)
    [ -n "$library" ] || fail "no TT Liberty file for $family $flavor"
    libraries+=("$library")
  done
done
yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v" \
  > "$work/yosys.log" 2>&1 || fail "Yosys could not read the Liberty files (see $work/yosys.log)"
echo "// Generated by scripts/scan_shift_sim.sh: kit clock gate function for this simulation only" > "$work/clock_gates.v"
while read -r master; do
  [[ "$master" == ICG* ]] || continue
  cat >> "$work/clock_gates.v" <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
done < "$work/masters.txt"
missing=0
while read -r master; do
  [ -z "$master" ] && continue
  if ! grep -q "^module $master\b" "$work/cells.v" "$work/clock_gates.v" sim/*.v; then
    echo "scan_shift_sim: no model for $master"
    missing=1
  fi
done < "$work/masters.txt"
[ "$missing" -eq 0 ] || fail "cells without a model"

# Compile the netlist with Icarus
echo "scan_shift_sim: compiling the netlist with Icarus"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.v \
  "$work/netlist.v" "$work/cells.v" "$work/clock_gates.v" sim/*.v > "$work/compile.log" 2>&1 \
  || { cat "$work/compile.log"; fail "Icarus could not compile the netlist"; }

# Shift with the management clock late, then early
# The lock-up latches must hold the chain across either clock skew.
read -r -a chain_args < <(tr '\n' ' ' < "$work/chains.args")
if [ "$mode" = "selftest" ]; then
  skews=(2000)
else
  skews=(2000 -2000)
fi
echo "scan_shift_sim: shifting at 100 MHz with mgmt_clk skews ${skews[*]} ps"
pids=()
for skew in "${skews[@]}"; do
  timeout 1200 vvp -n "$work/scan_shift.vvp" "${chain_args[@]}" +skew_ps=$skew +seed=$((skew + 7)) \
    > "$work/shift_$skew.log" 2>&1 &
  pids+=($!)
done
result=0
for index in "${!skews[@]}"; do
  wait "${pids[$index]}" || result=1
  log="$work/shift_${skews[$index]}.log"
  cat "$log"
  verdict=$(grep -E "^scan_shift: (PASS|FAIL)" "$log" | tail -1)
  [[ "$verdict" == "scan_shift: PASS"* ]] || result=1
done
echo "scan_shift_sim: run time $((SECONDS - start)) s"

# Judge the runs
if [ "$mode" = "selftest" ]; then
  if [ "$result" -ne 0 ]; then
    echo "scan_shift_sim: SELFTEST PASS the shift check failed on the broken chain"
    exit 0
  fi
  echo "scan_shift_sim: SELFTEST FAIL the shift check passed on the broken chain"
  exit 1
fi
[ "$result" -eq 0 ] || fail "a chain did not shift its pattern"
echo "scan_shift_sim: PASS every chain shifts with its traced length and polarity"
