set failures 0
proc result {name passed message} {
  if {$passed} {
    puts "PASS clock_report $name: $message"
  } else {
    puts "FAIL clock_report $name: $message"
    incr ::failures
  }
}

proc stop {message} {
  puts "FAIL clock_report: $message"
  exit 1
}

set project [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : ""}]
if {$database eq "" || ![file exists $database]} {
  stop "no database after the clock tree at '$database' (CLOCK_DB)"
}

# SLOW CORNER
set library_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {LVT SLVT} {
  foreach file [lsort [glob -nocomplain $library_dir/asap7sc7p5t_*_${flavor}_SS_nldm_*.lib*]] {
    if {![string match *FAKE* $file]} {
      lappend libraries $file
    }
  }
}
if {[llength $libraries] != 10} {
  stop "expected 10 slow-corner standard-cell libraries in $library_dir, found [llength $libraries]"
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  lappend libraries $library_dir/$macro.lib
}
foreach file $libraries {
  read_liberty $file
}

read_db $database
set block [ord::get_db_block]

foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[sta::find_liberty_cell $master] eq "NULL"} {
    stop "no slow-corner Liberty cell for $master"
  }
}

# PARASITICS
# A routed database comes with its SPEF. Before routing, clock wires are
# estimated on M5 as in the flow.
source $flow_home/platforms/asap7/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    stop "no parasitics file $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# CONSTRAINTS
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$project/constraints/func.sdc"}]
if {![file exists $sdc]} {
  stop "no constraints $sdc"
}
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $sdc
set_propagated_clock [all_clocks]

# CLOCK TREE
# From the clk port through buffers and inverters. A tree is built when the
# port drives buffers alone and the sinks hang below them.
set port_net [[$block findBTerm clk] getNet]
set nets [list $port_net]
set tree_cells 0
set port_sinks 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr tree_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {$net eq $port_net} {
      incr port_sinks
    }
  }
}
if {$tree_cells == 0 || $port_sinks > 0} {
  result tree 0 "no clock tree: the clk port drives $port_sinks sinks directly, $tree_cells buffers below it"
  exit 1
}

# INSERTION DELAY AND SKEW
# Late arrivals of the rising edge at the slow corner, derates included.
# Skew is their spread over every sink, registers and SRAM clock pins, so it
# holds no OCV between early and late paths.
set register_arrivals {}
set sram_arrivals {}
foreach pin [all_registers -clock_pins] {
  set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk" ni $clock_names} continue
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  if {[regexp {^fake} $master]} {
    lappend sram_arrivals $arrival
  } else {
    lappend register_arrivals $arrival
  }
}
if {[llength $register_arrivals] == 0 || [llength $sram_arrivals] == 0} {
  stop "found [llength $register_arrivals] register and [llength $sram_arrivals] SRAM clock pins on clk"
}

set insertion_limit 350.0
set register_insertion [tcl::mathfunc::max {*}$register_arrivals]
set sram_insertion [tcl::mathfunc::max {*}$sram_arrivals]
set insertion [expr {max($register_insertion, $sram_insertion)}]
result insertion [expr {$insertion <= $insertion_limit}] \
  [format "%.1f ps (registers %.1f, SRAMs %.1f), limit %.0f ps" $insertion $register_insertion $sram_insertion $insertion_limit]

set skew_limit 80.0
set arrivals [concat $register_arrivals $sram_arrivals]
set earliest [tcl::mathfunc::min {*}$arrivals]
set skew [expr {$insertion - $earliest}]
result skew [expr {$skew <= $skew_limit}] \
  [format "%.1f ps over %d sinks (%d registers, %d SRAM clock pins; earliest %.1f, latest %.1f), limit %.0f ps" \
    $skew [llength $arrivals] [llength $register_arrivals] [llength $sram_arrivals] $earliest $insertion $skew_limit]

# THRESHOLD VOLTAGE MIX
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr standard_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_limit 25.0
set slvt_share [expr {100.0 * $slvt_cells / $standard_cells}]
result slvt [expr {$slvt_share <= $slvt_limit}] \
  [format "%.1f%% (%d of %d standard cells), limit %.0f%%" $slvt_share $slvt_cells $standard_cells $slvt_limit]

# UTILIZATION
# Reported against the floorplan target only. The placement check holds
# its range.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "clock_report utilization: %.1f%% of the core (cells, taps and macros), floorplan target 52%%" $utilization]

exit [expr {$failures > 0}]
