source [file join [file dirname [info script]] plan.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Spare gates and their tie cell are dont_touch from here on; the spare flops
# and their tie cell are left free for the tree builder (doc/plan.rst, Spare
# cells).
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match spare_*_dff_* $name]} {
    $inst setDoNotTouch 1
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M9 straps upright, and M8 straps across
# (flow/scripts/pdn_m8.tcl, after pdngen). Supply straps stand on M8 and M9
# alone, which carry no signals. M9 takes the layer's widest 2.0 um at the
# closest pitch that keeps the 1.0 um spacing between such wires, 6 um.
#
# Every rail reaches each M9 strap of its net that crosses it by a via stack
# two cuts wide, so that M3 keeps its tracks (runs/05). The deck wants 57 nm
# between V8 cuts and 45 nm between V6 cuts, and pdngen's default arrays put
# them closer (982 V6.S.1-2-3 markers in route_4308ea7), so every stack takes
# a cut pitch of 0.114 um.
set width $::env(POWER_STRAP_WIDTH)
set spacing $::env(POWER_STRAP_SPACING)
set pitch $::env(POWER_STRAP_PITCH)
set offset $::env(POWER_STRAP_OFFSET)

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_core_ring
add_pdn_ring -grid core -layers {M8 M9} -widths {0.5 0.5} -spacings {0.5 0.5} -core_offsets {0.6 0.6}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 bars across their width. Each bar reaches
# every M9 strap of its net that lies wholly over the macro by a stack. A
# stack as wide as the strap broke the deck's 640 nm limit on an M7 shape's
# width, and its 480 nm M5 landings the rule against even multiples of the
# M5 width (route_0fade39), so it takes six cuts at a pitch of 0.1 um.
set masters {}
foreach {name master orientation} $::plan_macros {
  if {$master ni $masters} {
    lappend masters $master
  }
}
define_pdn_grid -name macros -macro -cells $masters -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.1 -max_columns 6
