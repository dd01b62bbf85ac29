# Spare cells of a placed or final database against doc/plan.rst, Spare
# cells: the mix of every cluster, fixed places, tied inputs, open outputs, no
# spare flop on a scan chain or a clock net, and the reach from every standard
# cell to the nearest spare of each kind. Ends on "spare_check: PASS" or
# exits 1.
#
# Environment: SPARE_DB, SPARE_CHAINS (scan_chains.tsv of the stitching),
# SPARE_REACH (um, default 20.0).

set failures 0
proc fail {message} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "spare_check: FAIL $message"
  }
}

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 20.0}]

# PLANNED MIX
set plan {
  nand2 {2 NAND2x1_ASAP7_75t_L} nor2 {2 NOR2x1_ASAP7_75t_L} inv {2 INVx1_ASAP7_75t_L}
  buf {1 BUFx2_ASAP7_75t_L} aoi22 {1 AOI22x1_ASAP7_75t_L} oai22 {1 OAI22x1_ASAP7_75t_L}
  ao22 {1 AO22x1_ASAP7_75t_L} xor2 {1 XOR2x2_ASAP7_75t_L} xnor2 {1 XNOR2x2_ASAP7_75t_L}
  dff {2 SDFHx1_ASAP7_75t_L} tie {1 TIELOx1_ASAP7_75t_L} tie_dff {1 TIELOx1_ASAP7_75t_L}
}
set gate_kinds {nand2 nor2 inv buf aoi22 oai22 ao22 xor2 xnor2 dff}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARES BY CLUSTER
set clusters [dict create]
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  lappend spares $inst
  if {![regexp {^spare_(\d+)_([a-z0-9_]+)_(\d+)$} $name -> cluster kind index] || ![dict exists $plan $kind]} {
    fail "$name is not named spare_<cluster>_<kind>_<n> with a planned kind"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [lindex [dict get $plan $kind] 1]} {
    fail "$name is a $master, the plan has [lindex [dict get $plan $kind] 1]"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is [$inst getPlacementStatus], not FIXED"
  }
  if {$kind ni {dff tie_dff} && ![$inst isDoNotTouch]} {
    fail "$name is not dont_touch"
  }
  dict lappend clusters $cluster [list $kind $inst]
}
if {![llength $spares]} {
  fail "no spare cells in $::env(SPARE_DB)"
}

set kind_totals [dict create]
set cluster_centres {}
dict for {cluster members} $clusters {
  set counts [dict create]
  set xs {}
  set ys {}
  foreach member $members {
    lassign $member kind inst
    dict incr counts $kind
    dict incr kind_totals $kind
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  dict for {kind entry} $plan {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$have != [lindex $entry 0]} {
      fail "cluster $cluster has $have $kind, the plan has [lindex $entry 0]"
    }
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lappend cluster_centres [list $cluster $cx $cy]
  puts [format "spare_check: cluster %s at (%.2f, %.2f) um, %d cells" $cluster [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [llength $members]]
}
set line "spare_check: [llength $spares] spares in [dict size $clusters] clusters:"
foreach kind [dict keys $plan] {
  append line " $kind [expr {[dict exists $kind_totals $kind] ? [dict get $kind_totals $kind] : 0}]"
}
puts $line

# CONNECTIONS
proc tie_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set drivers {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers $pin
    }
  }
  return [expr {[llength $drivers] == 1 && [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]}]
}

set chained [dict create]
if {[info exists ::env(SPARE_CHAINS)]} {
  set file [open $::env(SPARE_CHAINS)]
  gets $file
  while {[gets $file row] >= 0} {
    dict set chained [lindex [split $row \t] 2] 1
  }
  close $file
  if {![dict size $chained]} {
    fail "$::env(SPARE_CHAINS) lists no scan flop"
  }
} else {
  fail "SPARE_CHAINS is not set"
}

set tied_inputs 0
set open_outputs 0
foreach inst $spares {
  set name [$inst getName]
  set is_tie [string match TIE* [[$inst getMaster] getName]]
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$pin getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {![tie_net $net]} {
        fail "$name/[$mterm getName] is not on a tie net"
      } elseif {[$net getSigType] eq "CLOCK"} {
        fail "$name/[$mterm getName] is on a clock net"
      } else {
        incr tied_inputs
      }
    } elseif {$is_tie} {
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {![$load isOutputSignal] && ![string match spare_* [[$load getInst] getName]]} {
            fail "tie cell $name also drives [[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      fail "$name/[$mterm getName] drives net [$net getName]"
    } else {
      incr open_outputs
    }
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[dict exists $chained $name]} {
      fail "spare flop $name is on a scan chain"
    }
  }
}
puts "spare_check: $tied_inputs spare inputs on tie nets, $open_outputs spare outputs open"
set spare_flops [expr {[dict exists $kind_totals dff] ? [dict get $kind_totals dff] : 0}]
puts "spare_check: $spare_flops spare flops, none among the [dict size $chained] entries of scan_chains.tsv and none with its clock pin off a tie net, unless reported above"

# REACH
# Manhattan distance between cell centres, from every standard cell that is
# not a spare, filler, decap or tap to the nearest spare of each kind.
set by_cluster [dict create]
dict for {cluster members} $clusters {
  foreach member $members {
    lassign $member kind inst
    if {$kind in $gate_kinds} {
      dict lappend by_cluster $cluster [list $kind {*}[centre $inst]]
    }
  }
}
set worst [dict create]
foreach kind $gate_kinds {
  dict set worst $kind {-1 none 0 0}
}
set margin [expr {round(10.0 * $dbu)}]
set cells 0
if {[llength $cluster_centres]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    lassign [centre $inst] x y
    set near {}
    set best -1
    foreach c $cluster_centres {
      set d [expr {abs([lindex $c 1] - $x) + abs([lindex $c 2] - $y)}]
      lappend near [list [lindex $c 0] $d]
      if {$best < 0 || $d < $best} { set best $d }
    }
    set kind_best [dict create]
    foreach c $near {
      if {[lindex $c 1] > $best + $margin} continue
      foreach spare [dict get $by_cluster [lindex $c 0]] {
        lassign $spare kind sx sy
        set d [expr {abs($sx - $x) + abs($sy - $y)}]
        if {![dict exists $kind_best $kind] || $d < [dict get $kind_best $kind]} {
          dict set kind_best $kind $d
        }
      }
    }
    dict for {kind d} $kind_best {
      if {$d > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $d [$inst getName] $x $y]
      }
    }
  }
}
puts "spare_check: reach from $cells standard cells, limit $reach um"
foreach kind $gate_kinds {
  lassign [dict get $worst $kind] d cell x y
  if {$d < 0} {
    fail "no reach measured for $kind"
    continue
  }
  set um [expr {$d / double($dbu)}]
  puts [format "spare_check: worst distance to a spare %-5s %6.2f um, from %s at (%.2f, %.2f)" $kind $um $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$um > $reach} {
    fail "a $kind spare is [format %.2f $um] um from $cell, over $reach um"
  }
}

if {$failures} {
  puts "spare_check: FAIL ($failures problems)"
  exit 1
}
puts "spare_check: PASS"
