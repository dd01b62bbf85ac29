# SPARE CELLS
# Clusters of spare gates and flops for later fixes in metal alone
# (doc/plan.rst, Spare cells). Made after the taps, before the power grid and
# placement, at FIXED places, so that the placer works round them and the
# grid's global connection reaches their supply pins.
#
# Targets: a staggered grid of pitch SPARE_PITCH over the core, then the
# middle of every macro's pin edge. Each target takes the nearest free place
# for a cluster of two rows. Further clusters then go to the row point that
# is farthest from every cluster until none is farther than SPARE_REACH.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_pitch [expr {round(14.0 * $spare_dbu)}]
set spare_reach [expr {round(17.5 * $spare_dbu)}]

# Two rows of cells, west to east: kind and master. The flops are scan flops,
# so that a new state bit can later join a chain in metal, and take the
# second tie cell.
set spare_rows {
  {{dff SDFHx1} {dff SDFHx1} {tie_dff TIELOx1} {tie TIELOx1} {inv INVx1} {inv INVx1} {buf BUFx2} {nand2 NAND2x1}}
  {{nand2 NAND2x1} {nor2 NOR2x1} {nor2 NOR2x1} {aoi22 AOI22x1} {oai22 OAI22x1} {ao22 AO22x1} {xor2 XOR2x2} {xnor2 XNOR2x2}}
}

# ROWS AND FREE SPACE
# Rows are cut round the macros, so each row height holds several segments.
set spare_segments [dict create]
set spare_orient [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend spare_segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set spare_orient [$box yMin] [$row getOrient]
  set spare_row_height [$box dy]
  set spare_site [[$row getSite] getWidth]
}
set spare_levels [lsort -integer [dict keys $spare_segments]]

# Occupied x intervals by row bottom: taps, end caps, macros with halo.
set spare_used [dict create]
proc spare_mark {x0 y0 x1 y1} {
  foreach y $::spare_levels {
    if {$y >= $y1 || $y + $::spare_row_height <= $y0} continue
    dict lappend ::spare_used $y [list $x0 $x1]
  }
}
foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]; set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]; set y1 [expr {$y1 + [$halo yMax]}]
  }
  spare_mark $x0 $y0 $x1 $y1
}

proc spare_row_width {row} {
  set sites 0
  foreach cell $row {
    set master [$::spare_db findMaster "[lindex $cell 1]_ASAP7_75t_L"]
    incr sites [expr {[$master getWidth] / $::spare_site}]
  }
  return $sites
}
set spare_width [expr {$spare_site * max([spare_row_width [lindex $spare_rows 0]], [spare_row_width [lindex $spare_rows 1]])}]

# Free x0 nearest to want at row y and the row above it, or "".
proc spare_fit {y want} {
  set above [expr {$y + $::spare_row_height}]
  if {![dict exists $::spare_segments $above]} return ""
  set blocked {}
  set candidates [list $want]
  foreach level [list $y $above] {
    if {[dict exists $::spare_used $level]} {
      lappend blocked {*}[dict get $::spare_used $level]
    }
    foreach seg [dict get $::spare_segments $level] {
      lappend candidates [lindex $seg 0] [expr {[lindex $seg 1] - $::spare_width}]
    }
  }
  foreach b $blocked {
    lappend candidates [lindex $b 1] [expr {[lindex $b 0] - $::spare_width}]
  }
  set best ""
  foreach x $candidates {
    # Rows start on the site grid from the core's west edge.
    set x [expr {$::spare_x0 + int(ceil(($x - $::spare_x0) / double($::spare_site))) * $::spare_site}]
    set inside 1
    foreach level [list $y $above] {
      set in 0
      foreach seg [dict get $::spare_segments $level] {
        if {$x >= [lindex $seg 0] && $x + $::spare_width <= [lindex $seg 1]} { set in 1; break }
      }
      if {!$in} { set inside 0; break }
    }
    if {!$inside} continue
    set free 1
    foreach b $blocked {
      if {$x < [lindex $b 1] && $x + $::spare_width > [lindex $b 0]} { set free 0; break }
    }
    if {$free && ($best eq "" || abs($x - $want) < abs($best - $want))} { set best $x }
  }
  return $best
}
set spare_x0 [[$spare_block getCoreArea] xMin]

# Nearest free place to a target within max_move, as {y x0} or "".
proc spare_place_near {tx ty max_move} {
  set best ""
  set best_d 0
  foreach y $::spare_levels {
    set dy [expr {abs($y + $::spare_row_height - $ty)}]
    if {$dy > $max_move || ($best ne "" && $dy >= $best_d)} continue
    set x [spare_fit $y [expr {$tx - $::spare_width / 2}]]
    if {$x eq ""} continue
    set d [expr {$dy + abs($x + $::spare_width / 2 - $tx)}]
    if {$d <= $max_move && ($best eq "" || $d < $best_d)} {
      set best [list $y $x]
      set best_d $d
    }
  }
  return $best
}

set spare_clusters {}
proc spare_make {where} {
  lassign $where y0 x0
  set n [llength $::spare_clusters]
  set id [format %03d $n]
  set tie_nets [dict create]
  foreach kind {tie tie_dff} {
    set net [odb::dbNet_create $::spare_block "spare_${id}_$kind"]
    dict set tie_nets $kind $net
  }
  set counts [dict create]
  foreach cells $::spare_rows dy {0 1} {
    set y [expr {$y0 + $dy * $::spare_row_height}]
    set x $x0
    foreach cell $cells {
      lassign $cell kind name
      set master [$::spare_db findMaster "${name}_ASAP7_75t_L"]
      dict incr counts $kind
      set inst [odb::dbInst_create $::spare_block $master "spare_${id}_${kind}_[expr {[dict get $counts $kind] - 1}]"]
      $inst setOrient [dict get $::spare_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [dict get $tie_nets [expr {$kind eq "dff" ? "tie_dff" : "tie"}]]
        } elseif {$kind in {tie tie_dff}} {
          $iterm connect [dict get $tie_nets $kind]
        }
      }
      incr x [$master getWidth]
    }
  }
  spare_mark $x0 $y0 [expr {$x0 + $::spare_width}] [expr {$y0 + 2 * $::spare_row_height}]
  lappend ::spare_clusters [list [expr {$x0 + $::spare_width / 2}] [expr {$y0 + $::spare_row_height}]]
}

# GRID
set spare_core [$spare_block getCoreArea]
set spare_half [expr {$spare_pitch / 2}]
set j 0
for {set y [expr {[$spare_core yMin] + $spare_half}]} {$y < [$spare_core yMax]} {incr y $spare_pitch} {
  set k 0
  for {set x [expr {[$spare_core xMin] + $spare_half}]} {$x < [$spare_core xMax]} {incr x $spare_pitch} {
    if {($j + $k) % 2 == 0} {
      set where [spare_place_near $x $y $spare_half]
      if {$where ne ""} { spare_make $where }
    }
    incr k
  }
  incr j
}
set spare_grid_count [llength $spare_clusters]

# MACRO PIN EDGES
# The middle of each macro's pin edge, outside its halo.
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set mid_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pins_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  if {$pins_x < $mid_x} {
    set tx [expr {[$box xMin] - [$halo xMin] - $spare_width / 2}]
  } else {
    set tx [expr {[$box xMax] + [$halo xMax] + $spare_width / 2}]
  }
  set ty [expr {([$box yMin] + [$box yMax]) / 2}]
  set where [spare_place_near $tx $ty $spare_pitch]
  if {$where eq ""} {
    error "spares: no place beside the pin edge of [$inst getName]"
  }
  spare_make $where
}
set spare_edge_count [expr {[llength $spare_clusters] - $spare_grid_count}]

# REACH
# Row points every 1.08 um along each fourth row, measured to the cluster
# centres.
proc spare_farthest {} {
  set worst -1
  set worst_xy {}
  set i 0
  foreach level $::spare_levels {
    if {$i % 4 == 0} {
      set y [expr {$level + $::spare_row_height / 2}]
      foreach seg [dict get $::spare_segments $level] {
      for {set x [lindex $seg 0]} {$x < [lindex $seg 1]} {incr x 1080} {
        set near -1
        foreach c $::spare_clusters {
          set d [expr {abs([lindex $c 0] - $x) + abs([lindex $c 1] - $y)}]
          if {$near < 0 || $d < $near} { set near $d }
        }
        if {$near > $worst} { set worst $near; set worst_xy [list $x $y] }
      }
      }
    }
    incr i
  }
  return [list $worst {*}$worst_xy]
}
while 1 {
  lassign [spare_farthest] worst wx wy
  if {$worst <= $spare_reach} break
  set where [spare_place_near $wx $wy $spare_pitch]
  if {$where eq ""} {
    error "spares: no place within [expr {$spare_pitch / double($spare_dbu)}] um of ([expr {$wx / double($spare_dbu)}], [expr {$wy / double($spare_dbu)}])"
  }
  spare_make $where
}

set spare_area 0
set spare_cells 0
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
puts [format "spares: %d clusters (%d on the grid, %d at macro pin edges, %d for reach), %d cells, %.2f um2, farthest row point %.2f um from a cluster centre" \
  [llength $spare_clusters] $spare_grid_count $spare_edge_count [expr {[llength $spare_clusters] - $spare_grid_count - $spare_edge_count}] \
  $spare_cells [expr {$spare_area / double($spare_dbu * $spare_dbu)}] [expr {$worst / double($spare_dbu)}]]
