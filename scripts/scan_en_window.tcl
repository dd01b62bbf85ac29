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

  # CONSTRAINTS WITHOUT SCAN_EN
  # The mode constraints hold scan_en constant, which leaves its switch
  # between shift and capture untimed.
  set in [open $::env(CHECK_SDC)]
  set text [read $in]
  close $in
  set kept {}
  set dropped 0
  foreach line [split $text "\n"] {
    if {[regexp {^set_(case_analysis|input_delay) .*\[get_ports \{?scan_en\}?\]} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != 3} { error "expected 3 scan_en lines (case analysis, min and max delay) in $::env(CHECK_SDC), found $dropped" }
  set copy [file join $::env(CHECK_WORK) "func_$::env(CHECK_CORNER)_scan_en_free.sdc"]
  set out [open $copy w]
  puts $out [join $kept "\n"]
  close $out
  read_sdc $copy
  puts "scan_en_window: read $::env(CHECK_SDC) without its $dropped scan_en lines"

  foreach clock {clk ring_clk} {
    # A delay to one clock only, or the crossing constraints take the paths
    # that the other clock launches.
    unset_input_delay [get_ports scan_en]
    set_input_delay 0 -clock [get_clocks $clock] [get_ports scan_en]
    set period [get_property [get_clocks $clock] period]
    set found {}
    foreach side {max min} {
      set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] \
                   -path_delay $side -group_path_count 1]
      if {![llength $paths]} { error "no $side path from scan_en to $clock" }
      set path [lindex $paths 0]
      set slack [expr {[get_property $path slack]}]
      set end [get_full_name [get_property $path endpoint]]
      lappend found $side $slack $end
    }
    lassign $found - setup_slack setup_end - hold_slack hold_end

    # With the port switching at the clock edge, setup is the period less the
    # setup slack and hold is the negative hold slack.
    puts [format "scan_en_window: %s %s period %.1f ps: setup slack %.1f ps at %s, hold slack %.1f ps at %s" \
            $::env(CHECK_CORNER) $clock $period $setup_slack $setup_end $hold_slack $hold_end]
    puts [format "scan_en_window: %s %s: setup %.1f ps before a rising edge at the pin, hold %.1f ps after it (a negative hold allows the change before the edge)" \
            $::env(CHECK_CORNER) $clock [expr {$period - $setup_slack}] [expr {-$hold_slack}]]
  }
} message]} {
  puts "scan_en_window: ERROR $message"
  exit 1
}
puts "scan_en_window: done"
exit 0
