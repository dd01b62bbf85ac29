# The window in which the chip's test controller may switch scan_en, read from
# the hand-off views (doc/integration.rst, Scan).
#
# Sign-off holds scan_en at a constant in each mode, and the Liberty models of
# the functional constraints carry no scan_en arc, so this script times the
# switch itself. It reads the kit's Liberty of one corner, the view netlist,
# the view SPEF of that corner and the functional mode constraints of that
# corner (build/views/orcas_epc_func_<corner>.sdc) with the scan_en case
# analysis and the scan_en port delays left out. Then, one clock at a time,
# it gives scan_en an input delay of 0 to that clock alone (the port switches
# at the clock's edge at its pin, the clock being propagated from the pin with
# no source latency) and prints the worst setup and hold slack of the paths
# from scan_en to that clock's registers and clock gates, and from them the
# setup and hold times at the block's pin:
#   setup before the next rising edge = period - setup slack
#   hold after the edge               = - hold slack
#
# Run by 'make scan-en-window' with sta -no_init -exit, and settings from the
# environment: CHECK_SETTINGS (build/views/settings.txt), CHECK_CORNER (slow or
# fast), CHECK_NETLIST, CHECK_SPEF, CHECK_SDC, CHECK_WORK (a scratch folder).
# It prints "scan_en_window: ERROR ..." and exits 1 if anything cannot be read
# or a clock has no path from scan_en.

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

  # The functional constraints without their scan_en case analysis and port
  # delays: every other line is read as written.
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
    # The delay to this clock alone, so that no path is launched by the other
    # clock and judged by the crossing constraints instead.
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
