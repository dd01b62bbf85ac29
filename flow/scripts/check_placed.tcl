source [file join [file dirname [info script]] plan.tcl]

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# FLOW SETTINGS
# Lines of "NAME: value" as the flow's make printed them.
set settings {}
set settings_file [open $::env(FLOW_SETTINGS)]
foreach line [split [read $settings_file] "\n"] {
  if {[regexp {^(\w+): (.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $settings_file

foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  set actual ""
  if {[dict exists $settings $name]} {
    set actual [dict get $settings $name]
  }
  if {$actual ne $expected} {
    fail "$name is '$actual', the signal layers must be M2 to M7"
  }
}

# UTILIZATION AT FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
puts [format "Utilization at floorplan %.1f%%" $utilization]
if {$utilization < 50 || $utilization > 56} {
  fail [format "utilization at floorplan is %.1f%%, outside 50 to 56%%" $utilization]
}

# PLACED DATABASE
if {[dict exists $settings PLATFORM_TCL]} {
  source [dict get $settings PLATFORM_TCL]
}
foreach library [dict get $settings SLOW_LIB_FILES] {
  read_liberty $library
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# CONSTRAINTS
# Every object query in the constraints must match something. Each pattern of
# a query is tried on its own, so that one dead name among live ones shows.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {"-quiet" in $args || "-of_objects" in $args || "-filter" in $args} {
      return $found
    }
    foreach pattern [lindex $args end] {
      if {![llength [checked_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]]} {
        lappend ::unmatched "QUERY $pattern"
      }
    }
    return $found
  }]
}
read_sdc [dict get $settings SDC_FILE]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename checked_$query $query
}
foreach name $unmatched {
  fail "constraint matches nothing: $name"
}

# Spare flops have their clock pin on a tie net and no clock, and belong to no chain.
proc tied_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set labels {
  unconstrained_endpoints "unconstrained endpoint"
  no_input_delay "input without a delay"
  no_output_delay "output without a delay"
  no_clock "register without a clock"
}
foreach {kind label} $labels {
  set flags [lmap other {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks} {expr {$other eq $kind}}]
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      if {$kind eq "no_clock" && [regexp {^(.*)/CLK$} $name -> inst_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [tied_clock $inst]} continue
      }
      fail "$label: $name"
    }
  }
}

# MACROS
set grid [[$block getTech] getManufacturingGrid]
set m4 [[$block getTech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set edge_rule [expr {14 * $dbu}]
set boxes {}
set halos {}
foreach {name master orientation} $::plan_macros {
  if {[catch {find_macro $name $master} inst]} {
    fail $inst
    continue
  }
  set box [$inst getBBox]
  lappend boxes $name $box
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is [$inst getPlacementStatus], not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name at ($x, $y) is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($middle - $track_origin) % $track_step} {
      fail "$name pin [[$iterm getMTerm] getName] at y = [microns $middle] um is off the M4 tracks"
      break
    }
  }
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], the floorplan has $orientation"
  }
  foreach {side distance} [list \
      west [expr {[$box xMin] - [$core xMin]}] \
      east [expr {[$core xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$core yMin]}] \
      north [expr {[$core yMax] - [$box yMax]}]] {
    if {$distance != 0 && $distance < $edge_rule} {
      fail [format "%s is %.3f um from the %s edge, neither flush nor 14 um away" $name [microns $distance] $side]
    }
  }
  set halo [$inst getHalo]
  dict set halos $name $halo
  if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
    fail "$name has no halo on every side"
  }
}

foreach {name box} $boxes {
  foreach {other other_box} $boxes {
    if {[string compare $name $other] >= 0} continue
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps $other"
    }
  }
}

# Cells may stand neither in a macro nor in its halo.
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach {name box} $boxes {
    set halo [dict get $halos $name]
    if {$halo eq "NULL"} continue
    if {[$cell xMin] < [$box xMax] + [$halo xMax] && [$box xMin] - [$halo xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] + [$halo yMax] && [$box yMin] - [$halo yMin] < [$cell yMax]} {
      dict lappend intruders $name [$inst getName]
    }
  }
}
dict for {name cells} $intruders {
  fail "[llength $cells] cells stand in $name or its halo, such as [lrange $cells 0 2]"
}

if {[catch {check_placement -verbose} message]} {
  fail "cells are placed illegally: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Supply straps stand on M8 and M9 alone. A supply wire on M3 to M7 must be
# a landing of a via stack: no longer than the widest M9 strap, and touched
# by a via of its own net.
set landing_limit [$block micronsToDbu 2.0]
set bucket [$block micronsToDbu 5.0]
foreach net_name {VDD VSS} {
  set vias [dict create]
  set wires {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        for {set i [expr {[$box xMin] / $bucket}]} {$i <= [$box xMax] / $bucket} {incr i} {
          for {set j [expr {[$box yMin] / $bucket}]} {$j <= [$box yMax] / $bucket} {incr j} {
            dict lappend vias "$i,$j" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      } elseif {[[$box getTechLayer] getName] in {M3 M4 M5 M6 M7}} {
        lappend wires $box
      }
    }
  }
  set straps 0
  foreach box $wires {
    set touched 0
    set key "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]"
    if {max([$box getDX], [$box getDY]) <= $landing_limit && [dict exists $vias $key]} {
      foreach via [dict get $vias $key] {
        lassign $via x1 y1 x2 y2
        if {$x1 <= [$box xMax] && $x2 >= [$box xMin] && $y1 <= [$box yMax] && $y2 >= [$box yMin]} {
          set touched 1
          break
        }
      }
    }
    if {!$touched} {
      incr straps
      if {$straps <= 3} {
        fail "$net_name has a supply wire on [[$box getTechLayer] getName] that is no stack landing: [microns [$box getDX]] x [microns [$box getDY]] um at ([microns [$box xMin]], [microns [$box yMin]])"
      }
    }
  }
  if {$straps > 3} {
    fail "$net_name has [expr {$straps - 3}] more supply wires on M3 to M7"
  }
}

source [file join [file dirname [info script]] layer_rc.tcl]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}

# PORTS
set sides {
  {^(gray|background)_} west
  {^edge_} north
  {^result_} east
  {^(ring_|scan_|rst_n$|clk$)} south
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set expected $side
      break
    }
  }
  set pin [$term getBBox]
  set found ""
  if {[$pin xMin] == [$die xMin]} { set found west }
  if {[$pin xMax] == [$die xMax]} { set found east }
  if {[$pin yMin] == [$die yMin]} { set found south }
  if {[$pin yMax] == [$die yMax]} { set found north }
  if {$expected eq "" || $found ne $expected} {
    fail "port $name is on the '$found' edge, the floorplan has '$expected'"
  }
}
set clock [[$block findBTerm clk] getBBox]
if {[$die xMax] - [$clock xMax] > 10 * $dbu} {
  fail "clk is [microns [expr {[$die xMax] - [$clock xMax]}]] um from the southeast corner"
}

# SCAN CHAINS
# Each chain is traced back from scan_out through the port buffers, SI pins
# and the lockup latch to its own scan_in.
set ring_flops {}
set nets [list [[$block findBTerm ring_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set ring_flops $inst 1
    } elseif {[regexp {^(ICG|BUF)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

set stitched {}
set lengths {}
set latches 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set order {}
  while {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength $order] > 2000} {
      fail "chain $chain does not reach scan_in\[$chain\]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set order [linsert $order 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      set order [linsert $order 0 $inst]
      set net [[$inst findITerm D] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      fail "chain $chain passes through [$inst getName] ($master)"
      break
    }
  }
  # Ring flops may only lead a chain, ahead of its lockup latch.
  set flops 0
  set ring_part [expr {[lsearch -exact [lmap inst $order {[$inst getMaster] getName}] DLLx1_ASAP7_75t_L] >= 0}]
  foreach inst $order {
    if {[[$inst getMaster] getName] eq "DLLx1_ASAP7_75t_L"} {
      incr latches
      set ring_part 0
      continue
    }
    incr flops
    dict incr stitched $inst
    if {[dict exists $ring_flops $inst] != $ring_part} {
      fail "chain $chain has [$inst getName] on the wrong side of a lockup latch"
    }
  }
  lappend lengths $flops
  if {[llength $order] && [string match *first_stage* [[lindex $order end] getName]]} {
    fail "chain $chain ends on a synchronizer's first stage, [[lindex $order end] getName]"
  }
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chains hold $lengths flops, not balanced to within one"
}
if {$latches != 1} {
  fail "$latches lockup latches on the chains, the plan has one"
}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[tied_clock $inst]} {
    incr spare_flops
    if {[dict exists $stitched $inst]} {
      fail "spare flop [$inst getName] is on a scan chain"
    }
    continue
  }
  if {![dict exists $stitched $inst]} {
    fail "[$inst getName] is on no scan chain"
  } elseif {[dict get $stitched $inst] > 1} {
    fail "[$inst getName] is on several scan chains"
  }
}
puts "Scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $spare_flops spare flops on none"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "Placed database passes"
