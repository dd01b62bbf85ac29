# POST_GLOBAL_ROUTE hook: the extra hold uncertainty that
# flow/scripts/routing.tcl put on the macros' clock pins served the repair
# after global routing alone. It comes off before the stage writes
# 5_1_grt.sdc, so that later stages and the hold ECO time the SDC's own.
unset_clock_uncertainty -hold $::macro_clock_pins
puts "Hold uncertainty of the SDC again on [llength $::macro_clock_pins] macro clock pins"

# SLEW AFTER THE TIMING REPAIR
# The stage repairs slew before it repairs timing, and the timing repair then
# resizes and buffers without looking at slew again. In route_705183c
# (runs/16) two nets left this stage at 266 to 327 ps of slew at their loads
# by the global-route estimate, against the limit of 320 ps, and sign-off read
# 332.1 ps at SS and 320.4 ps at FF on them after routing (18 and 2 pins over).
# The Vt swaps of the ECO stage cannot mend that. Slew is repaired again here,
# after the timing repair, with a margin of 20%: on that database it buffered
# 21 nets and resized one cell, left every pin at 255 ps or less, and moved
# neither worst slack (-1.82 ps setup at SS, +12.37 ps hold at FF). The
# guides are written again for the changed nets.
set slew_margin 20
global_route -start_incremental
repair_design -slew_margin $slew_margin -verbose
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
set slew_report [sta::redirect_string_begin]
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_over [regexp -all {VIOLATED} $slew_report]
puts "Slew repair after the timing repair at a margin of $slew_margin%: $slew_over pins over their limit"
if {$slew_over > 0} {
  puts $slew_report
}
