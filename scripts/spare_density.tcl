# Cell density round each spare cluster, for the run records. A window is a
# cluster's centre +/- 5 um, and its density is the area of standard cells
# other than fill, decap and taps over its row area. With DENSITY_CENTRES the
# windows are read from that file (written by an earlier run with
# DENSITY_CENTRES_OUT), so a database without spares can be measured in the
# same places. Each window's units are the top-level units of its named
# cells.
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]

set centres {}
if {[info exists ::env(DENSITY_CENTRES)]} {
  set file [open $::env(DENSITY_CENTRES)]
  while {[gets $file line] >= 0} { lappend centres $line }
  close $file
} else {
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
      set box [$inst getBBox]
      dict lappend boxes $cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict for {cluster coords} $boxes {
    set xs {}; set ys {}
    foreach {x0 y0 x1 y1} $coords { lappend xs $x0 $x1; lappend ys $y0 $y1 }
    lappend centres [list $cluster [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
  if {![llength $centres]} { error "no spare clusters in $::env(DENSITY_DB)" }
  set file [open $::env(DENSITY_CENTRES_OUT) w]
  foreach centre $centres { puts $file $centre }
  close $file
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set box [$inst getBBox]
  set unit ""
  regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $unit]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set half 5000
foreach centre $centres {
  lassign $centre cluster cx cy
  set wx0 [expr {$cx - $half}]; set wy0 [expr {$cy - $half}]; set wx1 [expr {$cx + $half}]; set wy1 [expr {$cy + $half}]
  set used 0.0
  set units [dict create]
  foreach c $cells {
    set dx [expr {min([lindex $c 2], $wx1) - max([lindex $c 0], $wx0)}]
    set dy [expr {min([lindex $c 3], $wy1) - max([lindex $c 1], $wy0)}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
      if {[lindex $c 4] ne ""} { dict incr units [lindex $c 4] }
    }
  }
  set free 0.0
  foreach r $rows {
    set dx [expr {min([lindex $r 2], $wx1) - max([lindex $r 0], $wx0)}]
    set dy [expr {min([lindex $r 3], $wy1) - max([lindex $r 1], $wy0)}]
    if {$dx > 0 && $dy > 0} { set free [expr {$free + double($dx) * $dy}] }
  }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
  puts [format "spare_density: cluster %s at (%.2f, %.2f) um: %.3f of %.1f um2 of rows, mostly %s" $cluster [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [expr {$free > 0 ? $used / $free : 0}] [expr {$free / 1e6}] [expr {$main eq "" ? "none" : $main}]]
}
