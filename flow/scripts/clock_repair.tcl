set block [ord::get_db_block]

# REGISTER TREE
# The builder gave the ungated registers a tree of two levels whose branch
# nets ran 110 to 144 um, one through a wire repair buffer: at the tree stage
# of route_a7cb0a3's placement their arrivals spread from 271 to 338 ps, and
# its leaves reached 73.7 um with 30 flops, whose far end failed clock slew
# after routing in route_4770c42 (runs/18). Splitting those leaves onto
# siblings lengthened the long branch nets further (route_a7cb0a3). The tree
# below the builder's root buffer for these registers is rebuilt here. The
# flops are halved by location, cutting the longer side of their box at the
# median, until each leaf has at most regs_leaf_sinks flops within
# regs_leaf_span um, the span of the gate copies (flow/scripts/clock_trunk.tcl).
# The leaf buffers are then quartered the same way for the levels above, so
# that each of the regs_depth - 1 levels drives four groups of equal count,
# each buffer from the centre of its loads.
set regs_depth 3
set ::regs_leaf_sinks 16
set ::regs_leaf_span 40.0
set regs_net [$block findNet clk_root_out_regs]
if {$regs_net eq "NULL"} {
  error "register tree: no net clk_root_out_regs"
}
set regs_root [[$regs_net getFirstOutput] getInst]
set register_sinks {}
set old_buffers {}
set old_nets {}
set nets [list $regs_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
        lappend old_nets $output
      }
    } else {
      lappend register_sinks $pin
    }
  }
}
set buffer_master [[lindex $old_buffers 0] getMaster]
foreach pin $register_sinks {
  $pin disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

proc buffer_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a group by location until it has at most regs_leaf_sinks sinks
# within regs_leaf_span um.
proc leaf_groups {pins} {
  if {[llength $pins] == 1 || ([llength $pins] <= $::regs_leaf_sinks && [half_perimeter $pins] <= $::regs_leaf_span)} {
    return [list $pins]
  }
  return [concat {*}[lmap half [split_by_location $pins 2] {leaf_groups $half}]]
}

# A buffer named clkbuf_NAME at the centre of the pins that its net
# clknet_NAME drives.
proc register_buffer {pins master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set x 0.0
  set y 0.0
  foreach pin $pins {
    $pin connect $net
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $pins])}]
    set y [expr {$y + $pin_y / double([llength $pins])}]
  }
  lassign [clear_of_macros [expr {round($x)}] [expr {round($y)}]] x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Returns the buffer input pins of a subtree over the given buffer inputs.
proc register_levels {inputs depth master name} {
  if {$depth == 0} {
    return $inputs
  }
  set index 0
  set result {}
  foreach group [split_by_location $inputs 4] {
    set buffer [register_buffer [register_levels $group [expr {$depth - 1}] $master ${name}_$index] $master ${name}_$index]
    lappend result [$buffer findITerm A]
    incr index
  }
  return $result
}

set leaf_inputs {}
set leaf_counts {}
set leaf_spans {}
foreach group [leaf_groups $register_sinks] {
  set buffer [register_buffer $group $buffer_master regs_leaf_[llength $leaf_inputs]]
  lappend leaf_inputs [$buffer findITerm A]
  lappend leaf_counts [llength $group]
  lappend leaf_spans [half_perimeter $group]
}
set level_inputs [register_levels $leaf_inputs [expr {$regs_depth - 1}] $buffer_master regs]
set x 0.0
set y 0.0
foreach pin $level_inputs {
  $pin connect $regs_net
  lassign [$pin getAvgXY] found pin_x pin_y
  set x [expr {$x + $pin_x / double([llength $level_inputs])}]
  set y [expr {$y + $pin_y / double([llength $level_inputs])}]
}
lassign [clear_of_macros [expr {round($x)}] [expr {round($y)}]] x y
$regs_root setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
puts [format "Register tree: %d sinks, %d builder buffers replaced by %d levels, %d leaves of %d to %d sinks spanning at most %.1f um" \
  [llength $register_sinks] [llength $old_buffers] $regs_depth [llength $leaf_inputs] \
  [tcl::mathfunc::min {*}$leaf_counts] [tcl::mathfunc::max {*}$leaf_counts] [tcl::mathfunc::max {*}$leaf_spans]]


# SRAM CLOCK PINS
# Leaves are the tree's nets that clock flops or clock gates, in either of
# the builder's trees.
set leaves {}
set nets [list [$block findNet clk_root_out]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set clocks_flops 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      # The builder's dummy loads drive nothing.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    } elseif {[string match SDFH* $master] || [string match ICG* $master]} {
      set clocks_flops 1
    }
  }
  if {$clocks_flops} {
    lappend leaves $net
  }
}

# Each macro gets a buffer of its own beside its clock pins, a sibling of
# the nearest leaf buffer, so that it is clocked with that leaf's sinks.
# Hung on the leaf itself, a regfile's two clock pins (50 fF) slowed the leaf
# and put the macro about 90 ps behind the flops that feed it, which cost
# hold buffers on every macro input. The gate tree's leaves count too: with
# the builder's register tree of two levels, the west dose macro's nearest
# register leaf hung on a net 125 um long, which clocked it 13 ps after the
# latest register and set the skew over all sinks. clear_of_macros comes from
# the PRE_CTS hook of the same session.
set macro_pins {}
foreach pin $::sram_clock_pins {
  dict lappend macro_pins [$pin getInst] $pin
}
dict for {macro pins} $macro_pins {
  set x 0
  set y 0
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }
  set nearest ""
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    set driver_box [$driver getBBox]
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set name "[$macro getName]_clock"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  lassign [clear_of_macros $x $y] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  puts [format "%s clocked by %s, beside %s" [$macro getName] $name [$nearest getName]]
}

# UNGATED REGISTERS
# The builder balances the ungated registers against the clock pins of the
# gates, so they arrive about one gate delay ahead of the gated registers,
# and that gap is most of the skew. Buffers in front of the root of their
# tree (the builder's net clk_root_out_regs) close it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gated_sum 0.0
set gated_count 0
set ungated_sum 0.0
set ungated_count 0
foreach pin [all_registers -clock_pins] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  # Spare flops (flow/scripts/spares.tcl) have their clock pin tied.
  if {$net eq "NULL" || [string match TIE* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  if {[string match ICG* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set gated_sum [expr {$gated_sum + $arrival}]
    incr gated_count
  } else {
    set ungated_sum [expr {$ungated_sum + $arrival}]
    incr ungated_count
  }
}
set regs_root [[[$block findNet clk_root_out_regs] getFirstOutput] getInst]
set root_input [$regs_root findITerm A]
set stage_delay [expr {[get_property [get_pins [$regs_root getName]/Y] arrival_max_rise] - [get_property [get_pins [$regs_root getName]/A] arrival_max_rise]}]
set gap [expr {$gated_sum / $gated_count - $ungated_sum / $ungated_count}]
set delay_stages [expr {max(0, int(round($gap / $stage_delay)))}]
puts [format "Ungated registers %d, %.1f ps ahead of %d gated ones; %d buffers of %.1f ps in front of %s" $ungated_count $gap $gated_count $delay_stages $stage_delay [$regs_root getName]]
set input_net [$root_input getNet]
$root_input disconnect
lassign [$regs_root getLocation] root_x root_y
for {set stage 0} {$stage < $delay_stages} {incr stage} {
  set buffer [odb::dbInst_create $block [$regs_root getMaster] clk_regs_delay_$stage]
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set input_net [odb::dbNet_create $block clk_regs_delay_${stage}_out]
  $input_net setSigType CLOCK
  [$buffer findITerm Y] connect $input_net
}
$root_input connect $input_net

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clocks clk

# WIDE NETS
# Placement parasitics give every load its driver's slew, so no repair sees
# the slew that a wide net's own routed wire adds. In route_80e58c1
# (runs/17) a net of 97 loads reached 341 ps at FF after routing, 92 ps by
# the estimate, against the limit of 320 ps; every net of up to 64 loads
# stayed at 254 ps or less. Each signal net of more than 64 loads therefore
# gets one buffer for every group of at most 24 of its loads, cut along the
# longer side of their box, at the group's centre. The repairs below then
# size them and mend the timing.
set wide_limit 64
set wide_group 24
set wide_count 0
set wide_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  if {[llength [$net getITerms]] <= $wide_limit + 1} continue
  set sta_net [get_nets -quiet [list [$net getName]]]
  if {[llength $sta_net] != 1} {
    error "wide nets: [$net getName] is not found by name"
  }
  set loads {}
  foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend loads [list $pin $x $y]
  }
  if {[llength $loads] <= $wide_limit} continue
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $wide_group - 1) / $wide_group}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group] * $dbu)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $sta_net -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] -buffer_name wide_$wide_buffers -net_name wide_net_$wide_buffers
    incr wide_buffers
  }
  incr wide_count
}
puts "Wide nets: $wide_count nets of more than $wide_limit loads, $wide_buffers buffers"

# SLEW REPAIR
# The gate copies of the PRE_CTS hook share their enable nets, which no
# repair has seen since placement: in route_4308ea7 five split gates' ENA
# pins had 0.328 ns against the limit of 0.32 ns at the slow corner
# (runs/07). The resizer leaves clock nets alone. A margin of 10% on the
# slew keeps the extracted nets of the routed design under the limit.
repair_design -slew_margin 10 -verbose

# TIMING REPAIR
# Setup and hold at both corners, hold with the margin of the flow settings.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
