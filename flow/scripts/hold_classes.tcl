if {![info exists ::env(HOLD_DB)] || ![file readable $::env(HOLD_DB)]} {
  puts stderr "HOLD_DB must name a readable database"
  exit 1
}
set chain_file [file join [file dirname $::env(HOLD_DB)] scan_chains.tsv]
if {[info exists ::env(HOLD_CHAINS)]} {
  set chain_file $::env(HOLD_CHAINS)
}
if {![file readable $chain_file]} {
  puts stderr "no scan chain order at $chain_file"
  exit 1
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# SCAN PREDECESSORS
set previous {}
set chain_file_handle [open $chain_file]
gets $chain_file_handle
set last ""
while {[gets $chain_file_handle line] >= 0} {
  lassign [split $line \t] chain position name
  if {$position == 0} {
    set last ""
  }
  dict set previous $name $last
  set last $name
}
close $chain_file_handle

# Spare flops (flow/scripts/spares.tcl) have their clock pin tied and join
# no chain.
set unlisted 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $previous [$inst getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [$clock_net getFirstOutput] ne "NULL" && [string match TIE* [[[[$clock_net getFirstOutput] getInst] getMaster] getName]]} continue
  incr unlisted
}
if {$unlisted} {
  puts stderr "$unlisted scan flops are missing from $chain_file"
  exit 1
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]]
}

# The gate that drives a register's clock, and the gate that synthesis
# inferred before the split into copies of 16 registers. Buffers and
# inverters of the tree are passed through.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return [list "root [$net getName]" "root"]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set name [$driver getName]
      regsub {_split_[0-9]+$} $name {} origin
      return [list $name $origin]
    }
    if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
      error "clock of [$inst getName] passes through $master"
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list none none]
}

# Loads reached from a net through buffers.
proc endpoints {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found [list pin $pin]
      }
    }
  }
  return $found
}

# Whether a register or macro output lies in the fan-in of a net. Inputs
# that reach only ports, ties or nothing count as port paths.
proc fed_by_register {net} {
  set seen [dict create $net 1]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[is_register $inst] || [[$inst getMaster] isBlock]} {
        return 1
      }
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set input_net [$input getNet]
        if {$input_net ne "NULL" && ![dict exists $seen $input_net]} {
          dict set seen $input_net 1
          lappend nets $input_net
        }
      }
    }
  }
  return 0
}

proc shift_class {flop} {
  set name [$flop getName]
  if {![dict exists $::previous $name]} {
    error "$name is not in the scan chain order"
  }
  set before [dict get $::previous $name]
  if {$before eq ""} {
    return port
  }
  set before_inst [[ord::get_db_block] findInst $before]
  if {$before_inst eq "NULL"} {
    error "scan chain order names $before, which is not in the design"
  }
  if {![string match SDFH* [[$before_inst getMaster] getName]]} {
    return other
  }
  lassign [clock_gate $flop] gate origin
  lassign [clock_gate $before_inst] before_gate before_origin
  if {$gate eq $before_gate} {
    return within
  }
  if {$origin eq $before_origin && $origin ni {root none}} {
    return split
  }
  return across
}

# CLASSIFICATION
set classes {within split across functional macro port other}
foreach class $classes {
  set count($class) 0
}
set mixed 0
set total 0
set failures 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  if {![is_buffer $inst]} {
    puts stderr "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
    incr failures
    continue
  }
  set found {}
  foreach endpoint [endpoints [[$inst findITerm Y] getNet]] {
    lassign $endpoint kind object
    if {$kind eq "port"} {
      lappend found port
      continue
    }
    set load [$object getInst]
    set pin_name [[$object getMTerm] getName]
    set master [[$load getMaster] getName]
    if {[[$load getMaster] isBlock]} {
      lappend found macro
    } elseif {[string match SDFH* $master] && $pin_name eq "SI"} {
      lappend found [shift_class $load]
    } elseif {[is_register $load] && $pin_name in {SE}} {
      lappend found port
    } elseif {[string match DLL* $master]} {
      lappend found other
    } elseif {[is_register $load] || [fed_by_register [$object getNet]]} {
      lappend found functional
    } else {
      lappend found port
    }
  }
  set found [lsort -unique $found]
  if {![llength $found]} {
    puts stderr "[$inst getName] drives no load"
    incr failures
    continue
  }
  if {[llength $found] > 1} {
    incr mixed
  }
  foreach class $classes {
    if {$class in $found} {
      incr count($class)
      break
    }
  }
}

if {$total == 0} {
  puts stderr "no hold buffers in $::env(HOLD_DB)"
  exit 1
}
if {$failures} {
  puts stderr "$failures of $total hold buffers are not classified"
  exit 1
}

# TABLE
set labels {
  within     "scan shift, same gate copy"
  split      "scan shift, other copy of the same gate"
  across     "scan shift, other gate or ungated"
  functional "register to register"
  macro      "SRAM inputs"
  port       "ports and scan_en"
  other      "lockup latch"
}
puts [format "%-42s %7s %6s" "Hold buffers in [file tail $::env(HOLD_DB)]" count share]
foreach class $classes {
  puts [format "  %-40s %7d %5.1f%%" [dict get $labels $class] $count($class) [expr {100.0 * $count($class) / $total}]]
}
puts [format "  %-40s %7d" total $total]
puts "  $mixed buffers reach more than one class and count in the first"
