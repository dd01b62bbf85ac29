set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRE ESTIMATE
# The builder sizes the tree with M5's resistance, the middle of the M4 to M7
# range that the tree routes on. The platform's clock figure is nearly three
# times higher.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The builder would give the macros a tree of their own, clocked well ahead
# of the flops, which costs hold buffers on every macro input. Their clock
# pins are detached here and clocked beside a leaf of the register tree once
# it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "CLOCK"} continue
    lappend ::sram_clock_pins $pin
    $pin disconnect
  }
}

# CLOCK GATES
# The builder hangs a tree of two or three levels below every gate, about
# 60 ps on each gated register. Instead, a gate with more than gate_sinks
# registers is split by location into copies with the same inputs, each
# driving one group from its centre, and every gated net is left to the gate
# alone.
set gate_sinks 16

# A group's wire counts too: 16 registers of one gate spread over 37 x 26 um
# reached 74.3 ps at the typical corner (route_0fade39), so a copy also
# spans at most gate_span um of half-perimeter.
set gate_span 40.0

proc half_perimeter {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

proc split_by_location {pins count} {
  if {$count <= 1} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$x_span >= $y_span ? $x : $y}] $pin]
  }
  set keyed [lsort -real -index 0 $keyed]
  set lower_count [expr {$count / 2}]
  set cut [expr {round([llength $pins] * double($lower_count) / $count)}]
  set lower [lmap entry [lrange $keyed 0 [expr {$cut - 1}]] {lindex $entry 1}]
  set upper [lmap entry [lrange $keyed $cut end] {lindex $entry 1}]
  return [concat [split_by_location $lower $lower_count] [split_by_location $upper [expr {$count - $lower_count}]]]
}

# GATE SIZES
# Each copy takes the smallest gate whose GCLK edge stays within 45 ps at
# the typical corner, 15 ps inside the limit of 60. With a 40 ps edge at
# CLK the SLVT TT Liberty gives 45 ps at 24.6 fF for ICGx4 and 29.6 fF for
# ICGx5. ICGx4 on every gate reached 81.8 ps when a group's load was 46 fF
# (route_4308ea7, runs/07). The DC gates carry 6.4 fF on their clock pin
# against 2.35, which the leaf buffer above them switches every cycle.
set ::pin_capacitance {}

proc group_load {pins} {
  set wire_capacitance 0.172 ;# fF/um, M5 of the platform RC
  set load [expr {$wire_capacitance * [half_perimeter $pins]}]
  foreach pin $pins {
    set lib_pin "[[[$pin getInst] getMaster] getName]/[[$pin getMTerm] getName]"
    if {![dict exists $::pin_capacitance $lib_pin]} {
      dict set ::pin_capacitance $lib_pin [get_property [lindex [get_lib_pins */$lib_pin] 0] capacitance]
    }
    set load [expr {$load + [dict get $::pin_capacitance $lib_pin]}]
  }
  return $load
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_counts {}
set copies 0
set gated_nets {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not [$net getITerms] [$gate findITerm GCLK]]
  set count [expr {int(ceil([llength $sinks] / double($gate_sinks)))}]
  set groups [split_by_location $sinks $count]
  while {[tcl::mathfunc::max {*}[lmap group $groups {half_perimeter $group}]] > $gate_span && $count < [llength $sinks]} {
    incr count
    set groups [split_by_location $sinks $count]
  }
  set index 0
  foreach group $groups {
    set load [group_load $group]
    set gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
    foreach {name limit} {ICGx5_ASAP7_75t_SL 29.6 ICGx4_ASAP7_75t_SL 24.6} {
      if {$load <= $limit} {
        set gate_master [$db findMaster $name]
      }
    }
    dict incr gate_counts [$gate_master getName]
    set copy $gate
    set group_net $net
    if {$index == 0} {
      $gate swapMaster $gate_master
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_split_$index"]
      foreach pin [$gate getITerms] {
        set pin_name [[$pin getMTerm] getName]
        if {$pin_name ne "GCLK" && [$pin getNet] ne "NULL"} {
          [$copy findITerm $pin_name] connect [$pin getNet]
        }
      }
      set group_net [odb::dbNet_create $block "[$net getName]_split_$index"]
      $group_net setSigType CLOCK
      [$copy findITerm GCLK] connect $group_net
      foreach pin $group {
        $pin disconnect
        $pin connect $group_net
      }
      incr copies
    }
    set x 0
    set y 0
    foreach pin $group {
      lassign [$pin getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double([llength $group])}]
      set y [expr {$y + $pin_y / double([llength $group])}]
    }
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    lappend gated_nets [$group_net getName]
    incr index
  }
}
puts "[llength $gates] clock gates, $copies copies added, [llength $gated_nets] gated nets of at most $gate_sinks registers and $gate_span um"
dict for {name count} $gate_counts {
  puts "  $name $count"
}

# The builder takes the list as one string of exact names.
set_cts_config -skip_nets [join $gated_nets " "]

# TRUNK
# The clock enters at the southeast corner. One buffer at the pin drives the
# trunk, and the builder's own root buffer near the core centre heads the
# tree; its wire repair adds a buffer halfway. A root buffer of our own at
# the centre would put a second stage in series there, about 30 ps.
# Further buffers stand at most trunk_step apart, each clear of every macro
# and its halo.
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set margin [expr {3 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set step [$block getDbUnitsPerMicron]
  set best ""
  for {set dx -80} {$dx <= 80} {incr dx} {
    for {set dy -80} {$dy <= 80} {incr dy} {
      set px [expr {$x + $dx * $step}]
      set py [expr {$y + $dy * $step}]
      set clear 1
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$px > $x1 && $px < $x2 && $py > $y1 && $py < $y2} {
          set clear 0
          break
        }
      }
      set distance [expr {abs($dx) + abs($dy)}]
      if {$clear && ($best eq "" || $distance < $best_distance)} {
        set best [list $px $py]
        set best_distance $distance
      }
    }
  }
  return $best
}

set core [$block getCoreArea]
lassign [clear_of_macros [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]] centre_x centre_y
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {max([$pin_box yMax], [$core yMin])}]

set trunk_step 200
set length [expr {(abs($centre_x - $pin_x) + abs($centre_y - $pin_y)) / double($dbu)}]
set stages [expr {int(ceil($length / $trunk_step))}]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_SL]
set port_net [$clock_port getNet]
set loads [$port_net getITerms]

set input_net $port_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set name clk_trunk_$stage
  set fraction [expr {double($stage) / $stages}]
  set x [expr {round($pin_x + $fraction * ($centre_x - $pin_x))}]
  set y [expr {round($pin_y + $fraction * ($centre_y - $pin_y))}]
  lassign [clear_of_macros $x $y] x y
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set input_net [odb::dbNet_create $block [expr {$stage == $stages - 1 ? "clk_root_out" : "${name}_out"}]]
  $input_net setSigType CLOCK
  [$buffer findITerm Y] connect $input_net
  puts [format "%-12s at %7.2f %7.2f um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

foreach pin $loads {
  $pin disconnect
  $pin connect $input_net
}
puts [format "Clock trunk of %d stages over %.0f um, %d sinks on clk_root_out, %d SRAM clock pins held back" $stages $length [llength $loads] [llength $::sram_clock_pins]]
