source [file join [file dirname [info script]] plan.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, and above them only M8 and M9, so
# that M3 to M7 stay free for signals. M8 and M9 carry the block's supply
# pins.
set width $::env(POWER_STRAP_WIDTH)
set spacing $::env(POWER_STRAP_SPACING)
set pitch $::env(POWER_STRAP_PITCH)
set offset $::env(POWER_STRAP_OFFSET)

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_core_ring

# M8 runs along the rails, and the via stacks from a rail to M9 keep their
# distance from any M8 shape, so M8 straps over the rows would leave the
# rails beneath them floating. M8 therefore forms a ring with M9 in the
# margin around the core, far enough from the outer rows.
add_pdn_ring -grid core -layers {M8 M9} -widths {0.5 0.5} -spacings {0.5 0.5} -core_offsets {0.6 0.6}

add_pdn_connect -grid core -layers {M1 M2}
# The default stack from a rail to M9 is as wide as the strap, so every
# rail under a strap gets a 1.6 um bar on each layer from M3 to M8. On M3,
# which runs vertical, those bars closed every track under the straps, and
# the router left about 1,000 shorts to VDD and VSS there. Two columns of
# cuts keep the stacks within a few tracks, and with a stack on every rail
# under every strap they still carry the current.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2
# The default via arrays between M8 and M9 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 bars across their width, reached from the
# M9 straps above them.
set masters {}
foreach {name master orientation} $::plan_macros {
  if {$master ni $masters} {
    lappend masters $master
  }
}
define_pdn_grid -name macros -macro -cells $masters -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M9}
