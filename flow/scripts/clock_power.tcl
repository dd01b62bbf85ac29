proc fail {message} {
  puts stderr "clock_power: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# INPUTS
set db_file [setting CLOCK_POWER_DB ""]
set instances_file [setting CLOCK_POWER_INSTANCES ""]
set out_dir [setting CLOCK_POWER_OUT ""]
set spef_file [setting CLOCK_POWER_SPEF "[file rootname $db_file].spef"]
# Sign-off's own grouping comes from the clocks.log of its power check, so
# that the clock rows below are exactly the instances that it counts as clock.
set groups_file [setting CLOCK_POWER_GROUPS [file join [file dirname $instances_file] clocks.log]]
set lib_dir [setting CLOCK_POWER_LIB_DIR /opt/orfs/flow/platforms/asap7/lib/NLDM]
set gate_liberty [setting CLOCK_POWER_GATE_LIBERTY $lib_dir/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib]
set default_libs [concat [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_TT_nldm_2*.lib*]] \
  $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
set libs [setting CLOCK_POWER_LIBS $default_libs]
set slew_limit [setting CLOCK_POWER_SLEW_LIMIT 60.0]

foreach file [concat $db_file $instances_file $spef_file $groups_file $gate_liberty $libs] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $out_dir

# LIBRARIES AND DATABASE
foreach lib $libs {
  read_liberty $lib
}

# hold_classes.tcl reads the database and prints its table of hold buffers.
# Its procs and counts are used again below.
set ::env(HOLD_DB) $db_file
source [file join [file dirname [info script]] hold_classes.tcl]
array set hold_count [array get count]
set hold_classes $classes
set hold_labels $labels

set block [ord::get_db_block]
read_spef $spef_file
set_cmd_units -time ps -capacitance fF
set scene [sta::cmd_scene]

proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

# POWER OF EACH INSTANCE
set handle [open $instances_file]
set header [gets $handle]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$instances_file: unexpected header '$header'"
}
set line_number 1
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line \t]
  lassign $fields name cell internal switching leakage sum
  if {[llength $fields] != 6 || ![string is double -strict $internal] || ![string is double -strict $switching] \
      || ![string is double -strict $leakage] || ![string is double -strict $sum]} {
    fail "$instances_file line $line_number is not parsed: $line"
  }
  if {[info exists power($name)]} {
    fail "$instances_file line $line_number repeats $name"
  }
  set power($name) [list $internal $switching $leakage $sum]
}
close $handle

set missing {}
foreach inst [$block getInsts] {
  set in_design([plain $inst]) 1
  if {![info exists power([plain $inst])]} {
    lappend missing [plain $inst]
  }
}
if {[llength $missing]} {
  fail "[llength $missing] instances of the database have no power in $instances_file, such as [lrange $missing 0 4]"
}
foreach name [array names power] {
  if {![info exists in_design($name)]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] instances of $instances_file are not in $db_file, such as [lrange $missing 0 4]"
}

# SIGN-OFF GROUPS
# A later GROUP line wins, and macros count as macro, as in sign-off.
set handle [open $groups_file]
set clock_sources {}
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string match "GROUP *" $line]} {
    if {![regexp {^GROUP (\w+) (\S+)$} $line -> group_name name]} {
      fail "$groups_file line $line_number is not parsed: $line"
    }
    if {![info exists power($name)]} {
      fail "$groups_file line $line_number names $name, which has no power"
    }
    set group($name) $group_name
  } elseif {[string match "CLOCK *" $line]} {
    if {![regexp {^CLOCK (\S+) (\S+) (\d+)$} $line -> source period registers]} {
      fail "$groups_file line $line_number is not parsed: $line"
    }
    dict set clock_sources $source [list $period $registers]
  }
}
close $handle
if {![array size group] || ![dict size $clock_sources]} {
  fail "$groups_file holds no GROUP or no CLOCK lines"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set group([plain $inst]) macro
  }
}
proc group_of {name} {
  if {[info exists ::group($name)]} {
    return $::group($name)
  }
  return combinational
}

# CLOCKS FOR SLEWS
# Ideal clocks would give every clock pin the ideal transition, so the
# clocks are propagated. Only slews are read, so the periods matter little.
dict for {source figures} $clock_sources {
  create_clock -name $source -period [expr {[lindex $figures 0] * 1e12}] [get_ports $source]
}
set_propagated_clock [all_clocks]

proc net_caps {net} {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    fail "the timer does not know the net [$net getName]"
  }
  set pin_cap [expr {[$sta_net pin_capacitance $::scene max] * 1e15}]
  set wire_cap [expr {[$sta_net wire_capacitance $::scene max] * 1e15}]
  return [list $pin_cap $wire_cap]
}

proc pin_slew {inst pin_name} {
  set pin [sta::find_pin "[$inst getName]/$pin_name"]
  if {$pin eq "NULL"} {
    fail "the timer does not know the pin [$inst getName]/$pin_name"
  }
  return [get_property $pin slew_max]
}

# ROWS
# Switching power is split between wire and pins by the capacitance of the
# driven nets, since both see the same toggles.
set rows {}
proc add_power {row inst} {
  set name [plain $inst]
  if {[info exists ::classified($name)]} {
    fail "$name falls in both '$::classified($name)' and '$row'"
  }
  set ::classified($name) $row
  lassign $::power($name) internal switching leakage sum
  set pin_cap 0.0
  set wire_cap 0.0
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    lassign [net_caps [$pin getNet]] net_pin_cap net_wire_cap
    set pin_cap [expr {$pin_cap + $net_pin_cap}]
    set wire_cap [expr {$wire_cap + $net_wire_cap}]
  }
  set wire_share [expr {$pin_cap + $wire_cap > 0 ? $wire_cap / ($pin_cap + $wire_cap) : 0.0}]
  set key [list $row [group_of $name]]
  set figures {0 0.0 0.0 0.0 0.0 0.0 0.0}
  if {[dict exists $::rows $key]} {
    set figures [dict get $::rows $key]
  }
  lassign $figures count row_internal row_switching row_leakage row_sum row_wire row_pins
  dict set ::rows $key [list [expr {$count + 1}] [expr {$row_internal + $internal}] [expr {$row_switching + $switching}] \
    [expr {$row_leakage + $leakage}] [expr {$row_sum + $sum}] [expr {$row_wire + $switching * $wire_share}] \
    [expr {$row_pins + $switching * (1 - $wire_share)}]]
}

# CLOCK TRACE
# From each clock port through buffers and inverters, gates and their gated
# nets, down to register and SRAM clock pins. The stage counts the cells from
# the port.
set queue {}
dict for {source figures} $clock_sources {
  set port [$block findBTerm $source]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock port $source"
  }
  lappend queue [list [$port getNet] $source 0 ""]
}
set tree_cells {}
set gate_copies {}
set registers {}
set sram_pins {}
set strays {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net source stage gate
  set queue [lrange $queue 1 end]
  if {[info exists traced($net)]} {
    fail "the clock net [$net getName] is reached twice"
  }
  set traced($net) 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$pin getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend sram_pins [list $inst $pin_name $net]
    } elseif {[string match ICG* $master] && $pin_name eq "CLK"} {
      if {$gate ne ""} {
        lappend strays [list $inst $pin_name $net]
        continue
      }
      lappend gate_copies [list $inst $source [expr {$stage + 1}]]
      lappend queue [list [[$inst findITerm GCLK] getNet] $source [expr {$stage + 1}] $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin_name eq "A"} {
      lappend tree_cells [list $inst $source [expr {$stage + 1}] $gate]
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output $source [expr {$stage + 1}] $gate]
      }
    } elseif {[is_register $inst] && $pin_name eq "CLK"} {
      lappend registers [list $inst $source [expr {$stage + 1}] [expr {$gate ne ""}]]
    } else {
      lappend strays [list $inst $pin_name $net]
    }
  }
}

# Loads of a net by kind, for the summary.
proc load_kinds {net} {
  set kinds {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict incr kinds "SRAM clock pins"
    } elseif {[string match ICG* $master]} {
      dict incr kinds gates
    } elseif {[is_register $inst]} {
      dict incr kinds registers
    } else {
      dict incr kinds buffers
    }
  }
  return $kinds
}

# TREE CELLS
set other_cells {}
foreach entry $tree_cells {
  lassign $entry inst source stage gate
  set name [plain $inst]
  set output [[$inst findITerm Y] getNet]
  set kinds {}
  if {$output ne "NULL"} {
    set kinds [load_kinds $output]
  }
  if {$gate ne ""} {
    set row "buffers behind clock gates"
  } elseif {[string match clk_trunk_* $name]} {
    set row "trunk buffers"
  } elseif {[string match clkbuf_* $name]} {
    set row "tree buffers, $source, stage $stage"
  } elseif {[string match clkload* $name]} {
    set row "tree dummy loads, $source"
  } elseif {[dict exists $kinds "SRAM clock pins"]} {
    set row "SRAM clock buffers"
  } else {
    set row "other buffers on clock nets, [regsub -all {[0-9]+} $name N]"
  }
  if {![string match "tree *" $row]} {
    set driven {}
    if {$output ne "NULL"} {
      foreach pin [$output getITerms] {
        if {[$pin isInputSignal]} {
          lappend driven "[plain [$pin getInst]]/[[$pin getMTerm] getName]"
        }
      }
    }
    lappend other_cells [list $name [[$inst getMaster] getName] $stage $row $kinds [lrange $driven 0 3]]
  }
  set tree_row($name) $row
}

# Switching of the tree nets by the kind of pin that they drive, shared by
# the pins' Liberty capacitance.
foreach entry $tree_cells {
  set inst [lindex $entry 0]
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  lassign [net_caps $output] pin_cap wire_cap
  if {$pin_cap <= 0} continue
  set switching [lindex $power([plain $inst]) 1]
  set pins_switching [expr {$switching * $pin_cap / ($pin_cap + $wire_cap)}]
  set shares {}
  set share_sum 0.0
  foreach pin [$output getITerms] {
    if {![$pin isInputSignal]} continue
    set load [$pin getInst]
    set master [[$load getMaster] getName]
    if {[[$load getMaster] isBlock]} {
      set kind "SRAM clock pins"
    } elseif {[string match ICG* $master]} {
      set kind "gate clock pins"
    } elseif {[is_register $load]} {
      set kind "ungated register clock pins"
    } elseif {[string match clkload* [plain $load]]} {
      set kind "dummy load inputs"
    } else {
      set kind "buffer inputs"
    }
    set port [[sta::find_pin "[$load getName]/[[$pin getMTerm] getName]"] liberty_port]
    if {$port eq "NULL"} {
      fail "no Liberty pin for [plain $load]/[[$pin getMTerm] getName]"
    }
    set port_cap [$port capacitance $scene max]
    lappend shares $kind $port_cap
    set share_sum [expr {$share_sum + $port_cap}]
  }
  foreach {kind port_cap} $shares {
    set value [expr {$pins_switching * $port_cap / $share_sum}]
    set tree_pin_switching($kind) [expr {[info exists tree_pin_switching($kind)] ? $tree_pin_switching($kind) + $value : $value}]
    set tree_pin_cap($kind) [expr {[info exists tree_pin_cap($kind)] ? $tree_pin_cap($kind) + $port_cap * 1e15 : $port_cap * 1e15}]
  }
}
foreach row [lsort -dictionary -unique [lmap name [array names tree_row] {set tree_row($name)}]] {
  foreach entry $tree_cells {
    set inst [lindex $entry 0]
    if {$tree_row([plain $inst]) eq $row} {
      add_power $row $inst
    }
  }
}

# CLOCK GATES
set gate_stats {}
foreach entry $gate_copies {
  lassign $entry inst source stage
  add_power "clock gates, $source" $inst
  set net [[$inst findITerm GCLK] getNet]
  lassign [net_caps $net] pin_cap wire_cap
  set register_count 0
  set worst_register_slew 0.0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    incr register_count
    set worst_register_slew [expr {max($worst_register_slew, [pin_slew [$pin getInst] [[$pin getMTerm] getName]])}]
  }
  lappend gate_stats [list [plain $inst] [[$inst getMaster] getName] $register_count $pin_cap $wire_cap \
    [expr {$pin_cap + $wire_cap}] [pin_slew $inst CLK] [pin_slew $inst GCLK] $worst_register_slew]
}

# REGISTERS
foreach entry $registers {
  lassign $entry inst source stage gated
  add_power "registers, $source, [expr {$gated ? {gated} : {ungated}}]" $inst
}

# HOLD BUFFERS
# The selection below repeats the loop of hold_classes.tcl, which keeps no
# class for each buffer. Its counts must match that script's own.
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set reached {}
  foreach endpoint [endpoints [[$inst findITerm Y] getNet]] {
    lassign $endpoint kind object
    if {$kind eq "port"} {
      lappend reached port
      continue
    }
    set load [$object getInst]
    set pin_name [[$object getMTerm] getName]
    set master [[$load getMaster] getName]
    if {[[$load getMaster] isBlock]} {
      lappend reached macro
    } elseif {[string match SDFH* $master] && $pin_name eq "SI"} {
      lappend reached [shift_class $load]
    } elseif {[is_register $load] && $pin_name in {SE}} {
      lappend reached port
    } elseif {[string match DLL* $master]} {
      lappend reached other
    } elseif {[is_register $load] || [fed_by_register [$object getNet]]} {
      lappend reached functional
    } else {
      lappend reached port
    }
  }
  foreach hold_class $hold_classes {
    if {$hold_class in $reached} {
      add_power "hold buffers, [dict get $hold_labels $hold_class]" $inst
      incr hold_found($hold_class)
      break
    }
  }
}
foreach hold_class $hold_classes {
  if {![info exists hold_found($hold_class)]} {
    set hold_found($hold_class) 0
  }
  if {$hold_found($hold_class) != $hold_count($hold_class)} {
    fail "hold class $hold_class has $hold_found($hold_class) buffers here and $hold_count($hold_class) in hold_classes.tcl"
  }
}

# REMAINDER
set remainder {}
foreach inst [$block getInsts] {
  set name [plain $inst]
  if {[group_of $name] eq "clock" && ![info exists classified($name)]} {
    lappend remainder $inst
    add_power "clock group, not classified" $inst
  }
}

# GROUP TOTALS
foreach name [array names power] {
  lassign $power($name) internal switching leakage sum
  set group_name [group_of $name]
  foreach index {0 1 2 3} value [list $internal $switching $leakage $sum] {
    set group_total($group_name,$index) [expr {[info exists group_total($group_name,$index)] ? $group_total($group_name,$index) + $value : $value}]
  }
  incr group_count($group_name)
}

# GATE LIBERTY
# Clock pin capacitance and the GCLK transition tables of the gate cells. A
# copy's register slew with another gate is estimated as that gate's table
# transition at the copy's load and input slew, plus the wire's degradation
# that the timer finds behind the present gate.
set handle [open $gate_liberty]
set liberty_text [read $handle]
close $handle
set gate_variants {ICGx4_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL \
  ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
foreach variant $gate_variants {
  set start [string first "cell ($variant)" $liberty_text]
  if {$start < 0} {
    fail "$gate_liberty has no cell $variant"
  }
  set end [string first "\n  cell (" $liberty_text [expr {$start + 1}]]
  set cell_text [string range $liberty_text $start [expr {$end < 0 ? "end" : $end}]]
  set clock_start [string first "pin (CLK)" $cell_text]
  set output_start [string first "pin (GCLK)" $cell_text]
  if {$clock_start < 0 || $output_start < 0} {
    fail "$variant in $gate_liberty lacks pin CLK or GCLK"
  }
  set clock_text [string range $cell_text $clock_start [string first "timing ()" $cell_text $clock_start]]
  foreach field {capacitance rise_capacitance fall_capacitance} {
    if {![regexp "\[ \t\]$field : (\[0-9.\]+);" $clock_text -> value]} {
      fail "$variant: no $field on pin CLK"
    }
    dict set gate_pin_cap $variant $field $value
  }
  set output_end [string first "pin (" $cell_text [expr {$output_start + 1}]]
  set output_text [string range $cell_text $output_start $output_end]
  set tables {}
  foreach {match slews loads values} [regexp -all -inline \
      {(?:rise|fall)_transition \(\w+\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);} $output_text] {
    set slews [split [string map {" " ""} $slews] ,]
    set loads [split [string map {" " ""} $loads] ,]
    set values [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string map {" " "" "\"" ""} $row] ,}]
    if {[llength $values] != [llength $slews]} {
      fail "$variant: a GCLK transition table of [llength $values] rows for [llength $slews] slews"
    }
    lappend tables [list $slews $loads $values]
  }
  if {![llength $tables]} {
    fail "$variant: no GCLK transition table"
  }
  dict set gate_tables $variant $tables
}

# Linear in each index, and extrapolated beyond the first or last point.
proc interpolate {points values x} {
  set last [expr {[llength $points] - 2}]
  set i 0
  while {$i < $last && $x > [lindex $points [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $points $i]
  set x1 [lindex $points [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Worst of the rise and fall tables, or empty beyond the cell's largest load.
proc table_slew {variant slew load} {
  set worst ""
  foreach table [dict get $::gate_tables $variant] {
    lassign $table slews loads values
    if {$load > [lindex $loads end]} {
      return ""
    }
    set by_slew [lmap row $values {interpolate $loads $row $load}]
    set value [interpolate $slews $by_slew $slew]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# GATED NETS
set handle [open [file join $out_dir gates.tsv] w]
puts $handle [join [concat {gate cell registers pin_cap_ff wire_cap_ff load_ff clk_slew_ps gclk_slew_ps register_slew_ps} \
  [lmap variant $gate_variants {string map {_ASAP7_75t_SL {}} "estimate_$variant"}]] \t]
foreach variant $gate_variants {
  set drivable($variant) 0
}
set loads {}
set register_counts {}
set present_slews {}
foreach entry $gate_stats {
  lassign $entry name master register_count pin_cap wire_cap load clock_slew output_slew register_slew
  lappend loads $load
  lappend register_counts $register_count
  lappend present_slews $register_slew
  set degradation [expr {$register_slew - [table_slew $master $clock_slew $load]}]
  set estimates {}
  foreach variant $gate_variants {
    set estimate [table_slew $variant $clock_slew $load]
    if {$estimate eq ""} {
      lappend estimates over_max_cap
      continue
    }
    set estimate [expr {$estimate + $degradation}]
    lappend estimates [format %.1f $estimate]
    if {$estimate <= $slew_limit} {
      incr drivable($variant)
    }
  }
  puts $handle [join [concat [list $name $master $register_count [format %.2f $pin_cap] [format %.2f $wire_cap] \
    [format %.2f $load] [format %.1f $clock_slew] [format %.1f $output_slew] [format %.1f $register_slew]] $estimates] \t]
}
close $handle

proc median {values} {
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

proc spread {values {digits 1}} {
  if {![llength $values]} {
    return "none"
  }
  set number "%.${digits}f"
  return [format "min $number, median $number, max $number" [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values]]
}

# CLASS TABLE
set handle [open [file join $out_dir classes.tsv] w]
puts $handle "class\tsignoff_group\tcount\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tswitching_wire_mw\tswitching_pins_mw"
set clock_classified 0.0
dict for {key figures} $rows {
  lassign $key row group_name
  lassign $figures instance_count internal switching leakage sum wire pins
  puts $handle [join [list $row $group_name $instance_count {*}[lmap value [list $internal $switching $leakage $sum $wire $pins] {format %.4f [expr {$value * 1e3}]}]] \t]
  if {$group_name eq "clock" && $row ne "clock group, not classified"} {
    set clock_classified [expr {$clock_classified + $sum}]
  }
}
foreach group_name [lsort [array names group_count]] {
  puts $handle [join [list "all instances" $group_name $group_count($group_name) \
    {*}[lmap index {0 1 2 3} {format %.4f [expr {$group_total($group_name,$index) * 1e3}]}] "" ""] \t]
}
close $handle

# SUMMARY
set handle [open [file join $out_dir summary.txt] w]
puts $handle "Database $db_file"
puts $handle "Power $instances_file, groups $groups_file"
puts $handle ""
puts $handle [format "Sign-off clock group %.4f mW in %d instances, classified above %.4f mW, not classified %.4f mW in %d instances" \
  [expr {$group_total(clock,3) * 1e3}] $group_count(clock) [expr {$clock_classified * 1e3}] \
  [expr {($group_total(clock,3) - $clock_classified) * 1e3}] [llength $remainder]]
foreach inst [lrange $remainder 0 19] {
  puts $handle "  not classified: [plain $inst] [[$inst getMaster] getName]"
}
puts $handle ""
puts $handle "Cells on clock nets besides the tree buffers and gates"
foreach entry $other_cells {
  lassign $entry name master stage row kinds driven
  puts $handle "  $name $master stage $stage ($row), drives [expr {[dict size $kinds] ? $kinds : {nothing}}]: [join $driven {, }]"
}
puts $handle ""
puts $handle "Switching of the tree, trunk and other clock buffers on the pins that they drive"
foreach kind [lsort [array names tree_pin_switching]] {
  puts $handle [format "  %-28s %8.1f fF %8.4f mW" $kind $tree_pin_cap($kind) [expr {$tree_pin_switching($kind) * 1e3}]]
}
puts $handle ""
puts $handle "Clock stage of the gates and registers, counted from the port"
foreach kind {gates registers} entries [list $gate_copies $registers] {
  set by_stage {}
  foreach entry [lsort -index 2 -integer $entries] {
    set label "[lindex $entry 1] stage [lindex $entry 2]"
    if {$kind eq "registers"} {
      append label [expr {[lindex $entry 3] ? " gated" : " ungated"}]
    }
    dict incr by_stage $label
  }
  puts $handle "  $kind: [join [lmap {key value} $by_stage {string cat "$key: $value"}] {, }]"
}
dict for {source figures} $clock_sources {
  set traced_count [llength [lsearch -all -index 1 -exact $registers $source]]
  puts $handle "  $source: sign-off counts [lindex $figures 1] registers, macros included, and the trace finds $traced_count registers"
}
puts $handle "Other cells at clock pins or clock inputs that are not traced further: [llength $strays]"
foreach entry [lrange $strays 0 19] {
  lassign $entry inst pin_name net
  puts $handle "  [plain $inst]/$pin_name on [$net getName]"
}
puts $handle ""
puts $handle "SRAM clock pins"
foreach entry $sram_pins {
  lassign $entry inst pin_name net
  lassign [net_caps $net] pin_cap wire_cap
  set driver [$net getFirstOutput]
  puts $handle [format "  %s/%s on %s, driven by %s, net %.2f fF of pins and %.2f fF of wire" [plain $inst] $pin_name \
    [$net getName] [expr {$driver eq "NULL" ? "nothing" : [plain [$driver getInst]]}] $pin_cap $wire_cap]
}
puts $handle ""
puts $handle "Gated nets: [llength $gate_stats] gate copies"
puts $handle "  load fF: [spread $loads]"
puts $handle "  registers per copy: [spread $register_counts 0]"
set histogram {}
foreach register_count [lsort -integer $register_counts] {
  dict incr histogram $register_count
}
puts $handle "  copies by register count: $histogram"
puts $handle "  worst register clock slew ps with the present gates: [spread $present_slews]"
puts $handle ""
puts $handle "Gate cells in [file tail $gate_liberty], and copies whose estimated register slew is at most $slew_limit ps"
foreach variant $gate_variants {
  set caps [dict get $gate_pin_cap $variant]
  puts $handle [format "  %-24s CLK %.3f fF (rise %.3f, fall %.3f), %4d of %d copies" $variant [dict get $caps capacitance] \
    [dict get $caps rise_capacitance] [dict get $caps fall_capacitance] $drivable($variant) [llength $gate_stats]]
}
puts $handle ""
puts $handle "Hold buffers by class"
foreach hold_class $hold_classes {
  puts $handle [format "  %-40s %5d" [dict get $hold_labels $hold_class] $hold_found($hold_class)]
}
close $handle

puts "Wrote [file join $out_dir classes.tsv], summary.txt and gates.tsv"
