# CORE OUTLINE
# The core is sized from the synthesized netlist before the scan swap, so
# every DFFHQN flop is counted at the area of the SDFH flop that replaces it.
set utilization 0.52
set aspect 1.5
set margin 2.16

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} {
    set scan_master [$db findMaster SDFH${drive}_$flavor]
    set scan_size [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $scan_size - $area}]
    incr flops
  }
}
set total_area [expr {$cell_area + $scan_area + $macro_area}]

# Height in steps of 2.16 um, which holds whole rows (0.27 um) and whole M4
# tracks (0.048 um), so a macro flush with the north edge has its pins on
# track. The width follows at exactly 3:2.
# The outline is the one that the netlist of the RTL freeze (227063d) gave,
# 63 steps high. RTL changes since then keep it, as the die goal of the
# locked limits does, and run at the utilization that they give; the mends
# after release 1.1 would have rounded to 64 steps (30,177 um2 of die).
set step 2.16
set ideal_height [expr {sqrt($total_area / $utilization / $aspect)}]
set frozen_steps 63
set height [expr {$frozen_steps * $step}]
set width [expr {$aspect * $height}]

puts "Core outline from the synthesized netlist"
puts [format "  standard cells          %10.1f um2" $cell_area]
puts [format "  scan swap of %5d flops %10.1f um2" $flops $scan_area]
puts [format "  macros                  %10.1f um2" $macro_area]
puts [format "  total                   %10.1f um2" $total_area]
puts [format "  at %.0f%% and %.1f:1        %10.1f x %.1f um" [expr {100 * $utilization}] $aspect [expr {$aspect * $ideal_height}] $ideal_height]
puts [format "  frozen outline           %10.2f x %.2f um, utilization %.1f%%" $width $height [expr {100 * $total_area / ($width * $height)}]]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
