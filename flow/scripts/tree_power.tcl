foreach name {TREE_DB TREE_SDC TREE_ACTIVITY TREE_PORTS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "tree_power: $name must name a readable file"
    exit 1
  }
}

# TYPICAL CORNER
# The libraries of sign-off's power run, with the kit's SRAM views.
set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $library_dir/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  read_liberty $library_dir/$macro.lib
}
read_db $::env(TREE_DB)

# PARASITICS AND CONSTRAINTS
# Placement estimates with the clock on M5, as the tree was built.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# WORKLOAD ACTIVITY
# Sign-off's pin activities of the workload run on the final netlist. A pin
# that the tree stage does not have yet keeps the propagated activity.
source $::env(TREE_PORTS)
namespace eval ::so {}
source $::env(TREE_ACTIVITY)
report_power -digits 4

set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ni {input output}} continue
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
}
puts "tree_power: annotated pins $annotated of $pins"

# CLOCK CELLS
set masters {}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      dict incr masters [get_property $inst ref_name]
      break
    }
  }
}
dict for {name count} $masters { puts "tree_power: clock cell $name $count" }

# REGISTER CLOCK SLEW
set slews {}
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend slews [get_property $pin slew_max]
}
set slews [lsort -real $slews]
puts [format "tree_power: register clock slew at TT over %d registers, worst %.1f ps, median %.1f ps" \
  [llength $slews] [lindex $slews end] [lindex $slews [expr {[llength $slews] / 2}]]]
