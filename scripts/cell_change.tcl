# Standard cells of CHANGE_DB by class, with count and area, for the run
# records: spares, hold buffers, clock tree, port buffers, repair buffers,
# flops, clock gates, other logic, and taps, fill and decap apart. One line a
# class, "cell_change: CLASS COUNT AREA_UM2".
read_db $::env(CHANGE_DB)
set block [ord::get_db_block]
set classes {spare hold tree port repair flop clock_gate logic tap fill_decap}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  set cell [$master getName]
  if {[string match spare_* $name]} {
    set class spare
  } elseif {[regexp {^(FILLER|DECAP)} $cell]} {
    set class fill_decap
  } elseif {[string match TAPCELL* $cell]} {
    set class tap
  } elseif {[regexp {^hold\d+$} $name]} {
    set class hold
  } elseif {[regexp {^(clkbuf|clkload|clk_|ckinv)} $name] || [string match CKINV* $cell]} {
    set class tree
  } elseif {[regexp {^(input|output)\d+$} $name]} {
    set class port
  } elseif {[regexp {^(rebuffer|split|wire|max_length|place|load_slew|fanout)\d*} $name]} {
    set class repair
  } elseif {[regexp {^(SDFH|DFF|DLL)} $cell]} {
    set class flop
  } elseif {[string match ICG* $cell]} {
    set class clock_gate
  } else {
    set class logic
  }
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
foreach class $classes {
  puts [format "cell_change: %-10s %6d %10.1f" $class $count($class) $area($class)]
}
