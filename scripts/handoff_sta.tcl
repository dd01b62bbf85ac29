if {[catch {
  set key "[string toupper $::env(CHECK_CORNER)]_LIB_FILES"
  set libs {}
  set settings [open $::env(CHECK_SETTINGS)]
  foreach line [split [read $settings] "\n"] { regexp "^${key}: (.*)\$" $line -> libs }
  close $settings
  if {![llength $libs]} { error "no $key in $::env(CHECK_SETTINGS)" }
  foreach lib $libs { read_liberty $lib }
  read_verilog $::env(CHECK_NETLIST)
  link_design orcas_epc
  read_spef $::env(CHECK_SPEF)

  puts "handoff_sta: reading $::env(CHECK_SDC)"
  read_sdc $::env(CHECK_SDC)
  puts "handoff_sta: SDC read"

  # Spare flops (doc/plan.rst, Spare cells) have their clock pin on a tie
  # cell, and check_setup lists them as unclocked registers.
  foreach cell [get_cells -quiet -filter "ref_name=~SDFH*" *] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      puts "handoff_sta: tied clock pin [get_full_name $pin]"
    }
  }

  puts "handoff_sta: check_setup"
  # Every check: ports without a delay, unconstrained endpoints, unclocked
  # registers, several clocks on a register, loops, generated clocks.
  check_setup -verbose
  puts "handoff_sta: check_setup done"
  puts "handoff_sta: analysis [sta::operating_condition_analysis_type], recovery and removal $::sta_recovery_removal_checks_enabled, gated clock checks $::sta_gated_clock_checks_enabled"

  set out [open $::env(CHECK_OUT) w]
  foreach side {max min} {
    set count 0
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      set start [get_full_name [get_property $end startpoint]]
      puts $out [join [list slack $side [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]] $start] \t]
      incr count
    }
    puts "handoff_sta: $count $side paths"
  }
  close $out
} message]} {
  puts "handoff_sta: ERROR $message"
  exit 1
}
puts "handoff_sta: done"
exit 0
