# TAPS
# The platform's taps and end caps, every 25 um along each row. Rows are cut
# around each macro's own halo.
set block [ord::get_db_block]
set halo_x 0
set halo_y 0
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
    set halo_x [expr {max($halo_x, [$halo xMin], [$halo xMax])}]
    set halo_y [expr {max($halo_y, [$halo yMin], [$halo yMax])}]
  }
}
set dbu [$block getDbUnitsPerMicron]

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [expr {double($halo_x) / $dbu}] \
  -halo_width_y [expr {double($halo_y) / $dbu}]

# Short rows beside a macro must not be left without a tap.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    puts "Row [$row getName] from [expr {double([$box xMin]) / $dbu}] to [expr {double([$box xMax]) / $dbu}] um has no tap"
    incr bare
  }
}
if {$bare} {
  error "$bare rows have no tap"
}

source [file join [file dirname [info script]] spares.tcl]
