# Mojarra-DCE floorplan and scan check

set odb $::env(FLOW_ODB)
set root [file normalize [file join [file dirname [info script]] ..]]
set results [file dirname $odb]
set failures 0

# Print a verdict line for one check
proc verdict {name problems detail} {
  foreach problem [lrange $problems 0 19] { puts "check_floorplan:   $problem" }
  if {[llength $problems]} {
    puts "check_floorplan: FAIL $name: $detail"
    return 1
  }
  puts "check_floorplan: PASS $name: $detail"
  return 0
}

# Read a setting from the flow's configuration
proc flow_setting {root name} {
  set in [open $root/flow/config.mk]
  set text [read $in]
  close $in
  if {![regexp -line "^export $name\\s*=\\s*(.*)\$" $text -> value]} { return "" }
  return [string trim $value]
}

# Return a box in microns
proc microns {box dbu} {
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

source $root/flow/floorplan_plan.tcl
puts "check_floorplan: reading $odb"
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [microns [$block getCoreArea] $dbu] core_lx core_ly core_ux core_uy
lassign [microns [$block getDieArea] $dbu] die_lx die_ly die_ux die_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Utilization at floorplan: standard cells and macros over the core
set target [flow_setting $root MOJARRA_UTILIZATION]
set floorplan_odb $results/2_1_floorplan.odb
set problems {}
if {$target eq ""} { lappend problems "MOJARRA_UTILIZATION is not set in flow/config.mk" }
if {![file exists $floorplan_odb]} {
  lappend problems "no floorplan database $floorplan_odb"
  set utilization 0
} else {
  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $floorplan_odb
  set fblock [[$scratch getChip] getBlock]
  set area 0.0
  foreach inst [$fblock getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  }
  lassign [microns [$fblock getCoreArea] $dbu] flx fly fux fuy
  set utilization [expr {100.0 * $area / (($fux - $flx) * ($fuy - $fly))}]
  if {$target ne "" && abs($utilization - $target) > 1.0} {
    lappend problems [format "utilization %.2f%% is not within 1 of %s%%" $utilization $target]
  }
}
incr failures [verdict utilization $problems [format "%.2f%% at floorplan (target %s%%)" $utilization $target]]

# Outline twice as wide as tall
set ratio [expr {$core_width / $core_height}]
set problems {}
if {abs($ratio - 2.0) > 0.04} { lappend problems [format "core is %.2f by %.2f um, ratio %.3f" $core_width $core_height $ratio] }
incr failures [verdict aspect $problems [format "core %.2f x %.2f um, width/height %.3f" $core_width $core_height $ratio]]

# Collect the macros by master and slice index
set fifo ""
array unset slice
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> k]} {
    set slice($k) $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    set fifo $inst
  }
}

# Macro rows, columns, orientation and pin channels
set problems {}
if {[array size slice] != 12 || $fifo eq ""} { lappend problems "found [array size slice] state slices and FIFO '$fifo'" }
for {set k 0} {$k < 12 && [array size slice] == 12} {incr k} {
  lassign [microns [$slice($k) getBBox] $dbu] lx ly ux uy
  set position [expr {$k % 6}]
  set want [expr {$position % 2 ? "R0" : "MY"}]
  if {[$slice($k) getOrient] ne $want} { lappend problems "slice $k is [$slice($k) getOrient], not $want" }
  if {$k < 6 && abs($ly - $core_ly) > 0.3} { lappend problems "slice $k is not on the south core edge" }
  if {$k >= 6 && abs($uy - $core_uy) > 0.3} { lappend problems "slice $k is not on the north core edge" }
  if {$k >= 6} {
    lassign [microns [$slice([expr {$k - 6}]) getBBox] $dbu] slx
    if {abs($slx - $lx) > 0.01} { lappend problems "slice $k is not in the column of slice [expr {$k - 6}]" }
  }
  if {$position == 0 && abs($lx - $core_lx - $::plan_west_strip) > 2.0} {
    lappend problems [format "slice $k stands %.2f um from the west core edge" [expr {$lx - $core_lx}]]
  }
  if {$position > 0} {
    lassign [microns [$slice([expr {$k - 1}]) getBBox] $dbu] plx ply pux puy
    set gap [expr {$lx - $pux}]
    if {$position % 2 && $gap < 15.0} { lappend problems [format "pin channel before slice $k is %.2f um" $gap] }
    if {$position % 2 == 0 && ($gap < 0 || $gap >= 3.0)} { lappend problems [format "back-to-back gap before slice $k is %.2f um" $gap] }
  }
}
if {$fifo ne ""} {
  lassign [microns [$fifo getBBox] $dbu] flx fly fux fuy
  if {[$fifo getOrient] ne "R0"} { lappend problems "FIFO macro is [$fifo getOrient]" }
  if {$core_ux - $fux > 2.0 || $core_uy - $fuy > 2.0} { lappend problems "FIFO macro is not in the north-east corner" }
}
incr failures [verdict "macro rows" $problems "12 state slices in two rows of facing pairs, FIFO macro north-east"]

# Keep-outs: no standard cell and no row within the halo of a macro
set problems {}
set halo $::plan_halo
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [microns [$inst getBBox] $dbu] lx ly ux uy
    lappend keepouts [list [$inst getName] [expr {$lx - $halo + 0.01}] [expr {$ly - $halo + 0.01}] [expr {$ux + $halo - 0.01}] [expr {$uy + $halo - 0.01}]]
  }
}
# Cells are judged once legalized; after global placement the cut rows hold them off
set legalized [expr {[file tail $odb] ne "3_3_place_gp.odb"}]
foreach inst [$block getInsts] {
  if {!$legalized && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [microns [$inst getBBox] $dbu] lx ly ux uy
  foreach keepout $keepouts {
    lassign $keepout name klx kly kux kuy
    if {$lx < $kux && $klx < $ux && $ly < $kuy && $kly < $uy} {
      lappend problems "[$inst getName] lies within $halo um of $name"
    }
  }
}
foreach row [$block getRows] {
  lassign [microns [$row getBBox] $dbu] lx ly ux uy
  if {$ux - $lx < $::plan_row_min} {
    lappend problems [format "row [$row getName] is %.2f um long" [expr {$ux - $lx}]]
  }
  foreach keepout $keepouts {
    lassign $keepout name klx kly kux kuy
    if {$lx < $kux && $klx < $ux && $ly < $kuy && $kly < $uy} { lappend problems "row [$row getName] enters the halo of $name" }
  }
}
incr failures [verdict keep-outs $problems "$halo um halo around [llength $keepouts] macros, rows at least $::plan_row_min um[expr {$legalized ? ", cells legalized" : ", taps only before legalization"}]"]

# Pin sides and layers per interface
set problems {}
set sides {
  {rec_* west M4} {core_rst_n west M4} {act_* east M4}
  {evt_* north M5} {mgmt_* north M5} {core_clk south M5} {scan_* south M5}
}
set placed_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach entry $sides {
    lassign $entry pattern want layer
    if {[string match $pattern $name]} { set side $want; break }
  }
  if {$side eq ""} { lappend problems "$name belongs to no interface"; continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [microns $box $dbu] lx ly ux uy
      set at [expr {abs($lx - $die_lx) < 0.5 ? "west" : abs($ux - $die_ux) < 0.5 ? "east" : abs($ly - $die_ly) < 0.5 ? "south" : abs($uy - $die_uy) < 0.5 ? "north" : "inside"}]
      if {$at ne $side} { lappend problems "$name is on the $at edge, not $side" }
      if {[[$box getTechLayer] getName] ne $layer} { lappend problems "$name is on [[$box getTechLayer] getName], not $layer" }
      if {$name eq "core_clk" && abs(($lx + $ux) / 2.0 - ($die_lx + $die_ux) / 2.0) > 0.25 * ($die_ux - $die_lx)} {
        lappend problems "core_clk is not near the centre of the south edge"
      }
      if {[string match evt_* $name] && $fifo ne "" && $lx < $flx - 40.0} { lappend problems "$name is not above the FIFO macro" }
      incr placed_ports
    }
  }
}
incr failures [verdict "pin sides" $problems "$placed_ports port shapes by interface edge"]

# Routing layers: signals on M1-M7, M8 and M9 for supplies only
set problems {}
set max_layer [flow_setting $root MAX_ROUTING_LAYER]
if {$max_layer ne "M7"} { lappend problems "MAX_ROUTING_LAYER is '$max_layer', not M7" }
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend problems "[$net getName] has a wire on [[$shape getTechLayer] getName]" }
    }
  }
  foreach swire [$net getSWires] { lappend problems "signal net [$net getName] has special wiring" }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} { lappend problems "[$bterm getName] has a pin on [$layer getName]" }
    }
  }
}
incr failures [verdict "routing layers" $problems "MAX_ROUTING_LAYER $max_layer, no signal above M7"]

# Return the clock port that drives a net, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} { return $clock_source_of($net) }
  set source ""
  foreach bterm [$net getBTerms] { set source [$bterm getName] }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [regexp {^(ICG|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          set source [clock_source [$input getNet]]
          break
        }
      }
    }
  }
  set clock_source_of($net) $source
  return $source
}

# Return the scan cells that a net feeds, through repair buffers
proc scan_successors {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) \
          || ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
      lappend found $inst
    } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master] && $depth < 20} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { set found [concat $found [scan_successors $out [expr {$depth + 1}]]] }
    }
  }
  return $found
}

# Scan chains: walk each one from scan_in to scan_out in the database
set chains_file $results/scan_chains.txt
set problems {}
set lengths {}
if {![file exists $chains_file]} {
  lappend problems "no chain list $chains_file"
} else {
  set listed 0
  set in [open $chains_file]
  while {[gets $in line] >= 0} { if {[string match "chain *" $line]} { incr listed } }
  close $in
  if {$listed != 8} { lappend problems "$chains_file lists $listed chains" }
  set seen 0
  for {set k 0} {$k < 8} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend problems "scan_in\[$k\] drives nothing"; continue }
    set net [$port getNet]
    set length 0
    set domain ""
    set last ""
    set latched 0
    set ended 0
    while {!$ended && $length < 100000} {
      set next [scan_successors $net 0]
      if {[llength $next] != 1} { lappend problems "chain $k forks or breaks after $length flops"; break }
      set inst [lindex $next 0]
      set master [[$inst getMaster] getName]
      if {[string match scan_out_buffer_* [$inst getName]]} {
        set out [[$inst findITerm Y] getNet]
        set bterms [$out getBTerms]
        if {[llength $bterms] != 1 || [[lindex $bterms 0] getName] ne "scan_out\[$k\]"} { lappend problems "chain $k ends away from scan_out\[$k\]" }
        if {[string match -nocase *sync* $last]} { lappend problems "chain $k ends on synchronizer $last" }
        set ended 1
        continue
      }
      set clock [clock_source [[$inst findITerm CLK] getNet]]
      if {[string match SDF* $master]} {
        if {$domain ne "" && $clock ne $domain && !$latched} { lappend problems "chain $k changes from $domain to $clock at [$inst getName] without a lock-up latch" }
        set domain $clock
        set latched 0
        incr length
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
      } else {
        set latched 1
        set net [[$inst findITerm Q] getNet]
      }
    }
    lappend lengths $length
    incr seen $length
  }
  set total_flops 0
  foreach inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { incr total_flops } }
  if {$seen != $total_flops} { lappend problems "chains hold $seen of $total_flops scan flops" }
  if {[llength $lengths] == 8} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest == 0 || ($longest - $shortest) > 0.01 * $longest} { lappend problems "chain lengths $lengths are not within 1%" }
  }
}
incr failures [verdict "scan chains" $problems "8 chains of [join $lengths {, }] flops, lock-up latches at domain changes"]

if {$failures} {
  puts "check_floorplan: FAIL ($failures checks)"
  exit 1
}
puts "check_floorplan: PASS"
