proc handoff_wrap {text width} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > $width} { lappend lines $line; set line $word } else { set line [string trimleft "$line $word"] }
  }
  if {$line ne ""} { lappend lines $line }
  return $lines
}

proc handoff_fail {text} {
  puts "handoff_sdc: ERROR $text"
  exit 1
}

foreach name {HANDOFF_MODE HANDOFF_CORNER HANDOFF_SETTINGS HANDOFF_DB HANDOFF_SPEF HANDOFF_SOURCE HANDOFF_OUT HANDOFF_LABEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    handoff_fail "$name is not set"
  }
}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {$mode ni {func shift}} { handoff_fail "unknown mode $mode" }
if {$corner ni {slow fast}} { handoff_fail "unknown corner $corner" }
if {[info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
  handoff_fail "FLOW_SCAN_ENABLE_FREE is set: the flow's variant of the constraints is not a mode"
}

set key "[string toupper $corner]_LIB_FILES"
set libs {}
set settings [open $::env(HANDOFF_SETTINGS)]
foreach line [split [read $settings] "\n"] {
  regexp "^${key}: (.*)\$" $line -> libs
}
close $settings
if {![llength $libs]} { handoff_fail "no $key in $::env(HANDOFF_SETTINGS)" }
foreach lib $libs { read_liberty $lib }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Case analysis is held back while the mode's SDC is read, so that the clock
# arrivals that at_mean_arrival measures are those of the built tree with
# every gate passing its clock, as sign-off measures them; it is applied
# after the port budgets are set.
set ::handoff_cases {}
rename ::set_case_analysis ::handoff_real_case_analysis
proc ::set_case_analysis {value objects} {
  lappend ::handoff_cases [list $value $objects]
}
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $::env(HANDOFF_SOURCE)]} message]} {
  handoff_fail "$::env(HANDOFF_SOURCE): $message"
}
rename ::set_case_analysis {}
rename ::handoff_real_case_analysis ::set_case_analysis
set_propagated_clock [all_clocks]

# SHIFT ENABLE
# OpenSTA, with the kit's clock-gate model, takes an ICG whose SE pin is held
# at 1 as passing no rising clock edge, and would leave every gated register
# of the shift mode unclocked. The shift file therefore holds the scan flops'
# SE pins at 1 instead of the port and disables the gates' CLK-to-SE checks,
# which the constant disabled before; the gates pass their clock either way.
set shift_rewritten 0
foreach case $::handoff_cases {
  lassign $case value objects
  set names [lmap object $objects { get_full_name $object }]
  if {$mode eq "shift" && $value == 1 && $names eq {scan_en}} {
    set se_pins {}
    foreach cell [get_cells -filter "ref_name=~SDFH*" *] {
      # Spare flops keep SE tied low (doc/plan.rst, Spare cells).
      if {[string match spare_* [get_full_name $cell]]} continue
      lappend se_pins [get_pins -of_objects $cell -filter "lib_pin_name==SE"]
    }
    if {![llength $se_pins]} { handoff_fail "no scan flop found for the shift mode's case analysis" }
    set_case_analysis 1 $se_pins
    set gates [get_cells -filter "ref_name=~ICG*" *]
    if {![llength $gates]} { handoff_fail "no clock gate found for the shift mode" }
    set_disable_timing -from CLK -to SE $gates
    set shift_rewritten [llength $se_pins]
  } else {
    set_case_analysis $value $objects
  }
}
if {$mode eq "shift" && !$shift_rewritten} {
  handoff_fail "the shift mode's SDC holds no case analysis of 1 on scan_en"
}

# The reference pins that the budgets name, with the mean they stand for.
set references {}
foreach clock {clk ring_clk} {
  set chosen [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $chosen] != 1} { handoff_fail "$clock: [llength $chosen] reference pins chosen, expected one" }
  set pin [lindex [split [lindex $chosen 0] ,] 1]
  set mean [mean_clock_arrival $clock]
  set own [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  set at [sta::time_sta_ui [lindex [dict get $own $clock] 1]]
  lappend references [format "#   %-8s %s: %.1f ps, against a mean of %.1f ps over its registers" $clock $pin $at $mean]
}

set raw "$::env(HANDOFF_OUT).raw"
write_sdc -no_timestamp -digits 4 $raw

# Every exception carries its reason, taken from the mode's SDC; an exception
# that matches none stops the script.
set reasons {
  {^set_case_analysis 0 \[get_ports \{scan_en\}\]$}
  "Functional operation holds scan_en low (the func mode)."
  {^set_case_analysis 1 \[(get_pins|list \[get_pins) }
  "Shift holds every scan flop's SE pin high through scan_en. The clock gates' SE pins are left free: with SE held at 1 the kit's clock-gate model passes no rising clock edge in OpenSTA, and in shift every gate passes its clock in either state."
  {^set_disable_timing -from \{CLK\} -to \{SE\} \[get_cells }
  "The clock gates' SE pins carry scan_en, which is held high for the whole shift mode: their enable checks have nothing to check, as with the port's case analysis in the mode's source, where they are disabled by the constant."
  {^set_max_delay -ignore_clock_latency -from (\[get_ports \{(ring_)?rst_n\}\]|\[list \[get_ports \{ring_rst_n\}\] \[get_ports \{rst_n\}\]\]) [0-9.]+$}
  "Each reset asserts asynchronously through its synchronizer's clear pins, and the assertion must reach every flop of its domain within one period of its clock; the zero input delay only ties the reset to its clock."
  {^set_false_path -hold -from \[list \[get_ports \{ring_rst_n\}\] \[get_ports \{rst_n\}\]\]$}
  "The resets assert asynchronously; their release is retimed by the synchronizers, so they have no hold requirement."
  {^set_max_delay -ignore_clock_latency -from \[get_clocks \{ring_clk\}\] -to \[get_clocks \{clk\}\] [0-9.]+$}
  "Ring to core: the request bit is sampled by a two-flop synchronizer and the request word is held until the acknowledge falls, so within one core period they settle before the synchronized request that qualifies them."
  {^set_max_delay -ignore_clock_latency -from \[get_clocks \{clk\}\] -to \[get_clocks \{ring_clk\}\] [0-9.]+$}
  "Core to ring: the acknowledge is sampled by a two-flop synchronizer and the response is held while the acknowledge is high, so one core period is ample."
  {^set_false_path -hold -from \[get_clocks \{(clk|ring_clk)\}\] -to \[get_clocks \{(clk|ring_clk)\}\]$}
  "The two clocks are asynchronous and every crossing is synchronized (see the two bounds above), so crossings have no hold requirement."
}
set exception_words {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
                     set_disable_timing set_clock_groups set_logic_zero set_logic_one set_logic_dc}

set in [open $raw]
set text [read $in]
close $in
file delete $raw
set commands {}
set current ""
foreach line [split $text "\n"] {
  if {$current ne ""} {
    append current " " [string trim [string trimright $line "\\"]]
    if {![string match {*\\} $line]} { lappend commands $current; set current "" }
    continue
  }
  if {[string match {*\\} $line]} {
    set current [string trim [string trimright $line "\\"]]
  } else {
    lappend commands $line
  }
}
if {$current ne ""} { handoff_fail "write_sdc output ends inside a continued line" }

set out [open $::env(HANDOFF_OUT) w]
set md5 [lindex [exec md5sum $::env(HANDOFF_DB)] 0]
puts $out "# orcas_epc hand-off constraints: mode $mode, corner $corner"
puts $out "#"
puts $out "# Generated by flow/scripts/handoff_sdc.tcl (make views); do not edit."
puts $out "# Source: constraints/$mode.sdc, read on the final database"
puts $out "#   $::env(HANDOFF_LABEL) (md5 $md5)"
puts $out "#   with its parasitics, at the $corner corner of the kit's Liberty."
puts $out "# Read it with the view netlist orcas_epc.v, the view SPEF orcas_epc_$corner.spef and"
puts $out "# the kit's Liberty and SRAM models of the $corner corner; it sources nothing."
puts $out "# Units are those of the kit's Liberty: ps and fF."
puts $out "#"
puts $out "# Port budgets count from the clock arrival at one register clock pin of"
puts $out "# each domain (-reference_pin), the one nearest the mean arrival of the"
puts $out "# domain's registers at this corner:"
foreach line $references { puts $out $line }
if {$mode eq "shift"} {
  puts $out "#"
  puts $out "# The shift mode holds scan_en high. Here that is written as a case"
  puts $out "# analysis of 1 on the $shift_rewritten scan flops' SE pins, with the clock gates'"
  puts $out "# SE checks disabled, since OpenSTA with the kit's clock-gate model leaves"
  puts $out "# every register behind a gate unclocked when the gate's SE pin is held at 1."
}
puts $out "#"
set last_reason ""
set missing {}
foreach command $commands {
  set word [lindex [split [string trim $command]] 0]
  if {$word in $exception_words} {
    set reason ""
    foreach {pattern text} $reasons {
      if {[regexp $pattern $command]} { set reason $text; break }
    }
    if {$reason eq ""} { lappend missing $command; continue }
    if {$reason ne $last_reason} {
      foreach line [handoff_wrap $reason 76] { puts $out "# $line" }
      set last_reason $reason
    }
  } else {
    set last_reason ""
  }
  if {[regexp {^set_timing_derate .*get_lib_cells} $command] && ![info exists derate_said]} {
    puts $out "# The SRAM macros have only a typical Liberty view, so they carry twice the"
    puts $out "# margin of the standard cells at every corner."
    set derate_said 1
  }
  puts $out $command
  if {[regexp {^current_design } $command]} {
    puts $out "# On-chip variation: early and late paths take their own derates."
    puts $out "set_operating_conditions -analysis_type on_chip_variation"
  }
}
close $out
if {[llength $missing]} {
  file delete $::env(HANDOFF_OUT)
  handoff_fail "exceptions without a reason: [join $missing {; }]"
}
puts "handoff_sdc: $::env(HANDOFF_OUT) written ([llength $commands] lines of constraints)"
