# SCAN CHAINS
# Sixteen chains of SDFH flops, balanced to within one flop and stitched by
# location after the first global placement, so that the placement that
# follows sees the chain nets and the port buffers are added by the flow.
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

# Each flop has only QN, so every stage inverts: SI takes the QN of the
# flop before it.
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour walk from the point given, which leaves a gate group
# only when all of its flops in the region are taken. A synchronizer's two
# stages are taken together, first stage ahead, so that its output feeds no
# other flop and no chain ends on it.
proc walk {insts x y} {
  set left {}
  set unit_left {}
  foreach inst $insts {
    dict set left $inst [centre $inst]
    dict incr unit_left [dict get $::gate_unit $inst]
  }
  set order {}
  set unit ""
  while {[dict size $left]} {
    set best ""
    set best_distance 0
    set stay [expr {$unit ne "" && [dict get $unit_left $unit] > 0}]
    dict for {inst point} $left {
      if {$stay && [dict get $::gate_unit $inst] ne $unit} continue
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    set step [list $best]
    dict for {first second} $::scan_partner {
      if {$best eq $first && [dict exists $left $second]} {
        set step [list $first $second]
      }
      if {$best eq $second && [dict exists $left $first]} {
        set step [list $first $second]
      }
    }
    foreach inst $step {
      lappend order $inst
      dict unset left $inst
      dict incr unit_left [dict get $::gate_unit $inst] -1
    }
    set unit [dict get $::gate_unit [lindex $order end]]
    lassign [centre [lindex $order end]] x y
  }
  if {[dict exists $::scan_partner [lindex $order end]]} {
    error "a chain would end on [[lindex $order end] getName]"
  }
  return $order
}

# Balanced regions: the flops are cut along the longer side of their
# bounding box, in proportion to the chain lengths on each side. They are
# sorted by the centre of their gate group first, so that a cut splits at
# most one group.
proc split_regions {insts lengths} {
  if {[llength $lengths] == 1} {
    return [list $insts]
  }
  set points {}
  foreach inst $insts {
    set unit [dict get $::gate_unit $inst]
    lappend points [list $inst {*}[centre $inst] $unit {*}[dict get $::unit_centre $unit]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set points [lsort -integer -index 3 $points]
  set points [lsort -integer -index [expr {$axis + 3}] $points]
  set sorted [lmap point $points {lindex $point 0}]
  set half [expr {[llength $lengths] / 2}]
  set first [tcl::mathop::+ {*}[lrange $lengths 0 $half-1]]
  return [concat \
    [split_regions [lrange $sorted 0 $first-1] [lrange $lengths 0 $half-1]] \
    [split_regions [lrange $sorted $first end] [lrange $lengths $half end]]]
}

# RING DOMAIN
# Flops reached from ring_clk through buffers and clock gates.
set ring_flops {}
set nets [list [[$block findBTerm ring_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] ne "INPUT"} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend ring_flops $inst
    } elseif {[regexp {^(ICG|BUF|CKINV|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# Spare flops (flow/scripts/spares.tcl) have their clock pin on a tie net and
# stay out of the chains.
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

set core_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $ring_flops && ![tied_clock $inst]} {
    lappend core_flops $inst
  }
}

# CLOCK GATE GROUPS
# The clock tree stage splits every gate into copies of at most 16
# registers, cut by location in the same way as here, and a shift hop
# between two copies takes their skew as hold. Each gate's flops are split
# into such groups now and every chain runs through a group before it
# leaves. Ungated flops form groups of one.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|CKINV|INV|HB)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc split_gate {insts count} {
  if {$count <= 1} {
    return [list $insts]
  }
  set points [lmap inst $insts {list $inst {*}[centre $inst]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set lower_count [expr {$count / 2}]
  set cut [expr {round([llength $insts] * double($lower_count) / $count)}]
  return [concat \
    [split_gate [lrange $sorted 0 $cut-1] $lower_count] \
    [split_gate [lrange $sorted $cut end] [expr {$count - $lower_count}]]]
}

set gate_sinks 16
set gate_flops {}
foreach inst [concat $ring_flops $core_flops] {
  dict lappend gate_flops [clock_gate $inst] $inst
}
set ::gate_unit {}
set ::unit_centre {}
set unit 0
dict for {gate insts} $gate_flops {
  if {$gate eq ""} {
    set groups [lmap inst $insts {list $inst}]
  } else {
    set groups [split_gate $insts [expr {int(ceil([llength $insts] / double($gate_sinks)))}]]
  }
  foreach group $groups {
    set x 0
    set y 0
    foreach inst $group {
      lassign [centre $inst] px py
      set x [expr {$x + double($px) / [llength $group]}]
      set y [expr {$y + double($py) / [llength $group]}]
      dict set ::gate_unit $inst $unit
    }
    dict set ::unit_centre $unit [list [expr {round($x)}] [expr {round($y)}]]
    incr unit
  }
}

# SYNCHRONIZER PAIRS
# The second stage is the other flop of the same synchronizer instance.
set ::scan_partner {}
foreach inst [concat $ring_flops $core_flops] {
  if {![regexp {^(.*synchronizer)\.first_stage} [$inst getName] -> prefix]} continue
  foreach other [concat $ring_flops $core_flops] {
    if {$other ne $inst && [string first "$prefix." [$other getName]] == 0} {
      dict set ::scan_partner $inst $other
    }
  }
  if {![dict exists $::scan_partner $inst]} {
    error "no second stage found for [$inst getName]"
  }
}

# CHAIN LENGTHS
set total [expr {[llength $ring_flops] + [llength $core_flops]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# The ring flops open the chain whose region lies nearest to them, and that
# region takes as many fewer core flops.
set ring_x 0
set ring_y 0
foreach inst $ring_flops {
  lassign [centre $inst] x y
  set ring_x [expr {$ring_x + $x / [llength $ring_flops]}]
  set ring_y [expr {$ring_y + $y / [llength $ring_flops]}]
}
set ring_chain 0
set best_distance ""
set index 0
foreach region [split_regions $core_flops $lengths] {
  set x 0
  set y 0
  foreach inst $region {
    lassign [centre $inst] px py
    set x [expr {$x + $px / [llength $region]}]
    set y [expr {$y + $py / [llength $region]}]
  }
  set distance [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
  if {$best_distance eq "" || $distance < $best_distance} {
    set best_distance $distance
    set ring_chain $index
  }
  incr index
}
lset lengths $ring_chain [expr {[lindex $lengths $ring_chain] - [llength $ring_flops]}]
set regions [split_regions $core_flops $lengths]

# A synchronizer cut off from its second stage takes it back, in exchange
# for its own flop nearest to the second stage.
dict for {first second} $::scan_partner {
  set home -1
  set away -1
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$first in [lindex $regions $chain]} { set home $chain }
    if {$second in [lindex $regions $chain]} { set away $chain }
  }
  if {$home < 0 || $home == $away} continue
  lassign [centre $second] x y
  set swap ""
  foreach inst [lindex $regions $home] {
    if {$inst eq $first || [dict exists $::scan_partner $inst]} continue
    lassign [centre $inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$swap eq "" || $distance < $swap_distance} {
      set swap $inst
      set swap_distance $distance
    }
  }
  set home_region [lindex $regions $home]
  set away_region [lindex $regions $away]
  lset regions $home [lreplace $home_region [lsearch -exact $home_region $swap] [lsearch -exact $home_region $swap] $second]
  lset regions $away [lreplace $away_region [lsearch -exact $away_region $second] [lsearch -exact $away_region $second] $swap]
}

# STITCHING
# Every chain starts at the flop nearest the middle of the scan ports'
# stretch of the south edge, west of the FIFO macros.
source [file join [file dirname [info script]] plan.tcl]
set core [$block getCoreArea]
set fifo [[find_macro u_fifo_0 fakeram_256x128] getBBox]
set port_x [expr {([$core xMin] + [$fifo xMin]) / 2}]
set port_y [$core yMin]
set tie_net [$block findNet scan_tie]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain != $ring_chain} {
    set order [walk [lindex $regions $chain] $port_x $port_y]
  } else {
    set ring_order [walk $ring_flops $port_x $port_y]
    lassign [centre [lindex $ring_order end]] x y
    set order [walk [lindex $regions $chain] $x $y]

    # A negative-level latch on ring_clk holds the last ring flop's bit
    # through the high phase, so the core flop after it cannot see the next
    # bit early, whatever the skew between the two trees.
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup]
    [$latch findITerm CLK] connect [[$block findBTerm ring_clk] getNet]
    [$latch findITerm D] connect [output_net [lindex $ring_order end]]
    set latch_net [odb::dbNet_create $block scan_lockup_out]
    [$latch findITerm Q] connect $latch_net
    lassign [centre [lindex $order 0]] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set order [concat $ring_order [list $latch] $order]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    if {[[$inst getMaster] getName] eq "DLLx1_ASAP7_75t_L"} {
      set previous [[$inst findITerm Q] getNet]
      continue
    }
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne $tie_net} {
      error "[$inst getName] is stitched twice"
    }
    $pin disconnect
    $pin connect $previous
    set previous [output_net $inst]
  }

  # The tail drives scan_out in place of the tie cell, and any buffers after
  # it, that held the port low.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  set net $old_net
  set dead_cells {}
  set dead_nets {}
  while {1} {
    set pins [$net getITerms]
    if {[llength $pins] != 1 + ($net ne $old_net)} {
      error "scan_out\[$chain\] is not held low by a tie cell alone"
    }
    set driver ""
    foreach pin $pins {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$net ne $old_net} {
      lappend dead_nets $net
    }
    set master [[$driver getMaster] getName]
    lappend dead_cells $driver
    if {[string match TIE* $master]} break
    if {![string match BUF* $master]} {
      error "scan_out\[$chain\] is driven by $master, not by a tie cell"
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach inst $dead_cells {
    odb::dbInst_destroy $inst
  }
  foreach net $dead_nets {
    odb::dbNet_destroy $net
  }
  $port connect $previous
  odb::dbNet_destroy $old_net
  lappend chains $order
}

# The placeholder tie must be left without a load.
if {[llength [$tie_net getITerms]] != 1} {
  error "[expr {[llength [$tie_net getITerms]] - 1}] SI pins are still tied low"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

# CHAIN ORDER
# One row per cell from scan_in to scan_out. Every flop inverts and the
# latch does not.
set order_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order_file "chain\tposition\tinstance\tmaster\tclock"
set chain 0
foreach order $chains {
  set position 0
  foreach inst $order {
    set clock [expr {$inst in $ring_flops || [$inst getName] eq "scan_lockup" ? "ring_clk" : "clk"}]
    puts $order_file "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$clock"
    incr position
  }
  incr chain
}
close $order_file

set sizes [lmap order $chains {llength [lsearch -all -inline -not -exact $order $latch]}]
puts "Scan chains: $chain_count chains of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops, $total in all"
puts "  ring_clk: [llength $ring_flops] flops at the head of chain $ring_chain, behind scan_lockup"
set ungated [expr {[dict exists $gate_flops ""] ? [llength [dict get $gate_flops ""]] : 0}]
puts "  [expr {[dict size $gate_flops] - ($ungated > 0)}] clock gates, $ungated ungated flops, $unit gate groups"
