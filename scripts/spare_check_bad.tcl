# A copy of SPARE_DB in which the output of the first spare NAND2 also drives
# the net of an inverter's input, for the failure case of spare_check.tcl.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set spare [$block findInst spare_000_nand2_0]
if {$spare eq "NULL"} {
  error "no spare_000_nand2_0 in $::env(SPARE_DB)"
}
set target ""
foreach inst [$block getInsts] {
  if {[string match INVx1* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set target [[$inst findITerm A] getNet]
    if {$target ne "NULL"} break
  }
}
$spare setDoNotTouch 0
[$spare findITerm Y] connect $target
$spare setDoNotTouch 1
puts "spare_check_bad: spare_000_nand2_0/Y now drives [$target getName]"
write_db $::env(SPARE_BAD_DB)
