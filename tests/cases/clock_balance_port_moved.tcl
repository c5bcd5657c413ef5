if {![info exists ::env(GOOD)] || ![info exists ::env(BAD)]} {
  puts stderr "usage: GOOD=top.odb BAD=out.odb openroad -no_init -exit tests/cases/clock_balance_port_moved.tcl"
  exit 2
}
read_db $::env(GOOD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The forwarded clock's pin moves from the west edge to the east end of the
# north edge, several hundred microns from the buffer that drives it.
set bterm [$block findBTerm clk_main_out]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
foreach old [$bterm getBPins] {
  odb::dbBPin_destroy $old
}
set x [expr {[$die xMax] - 80 * $dbu}]
set y [expr {[$die yMax] - $height}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus FIRM
write_db $::env(BAD)
puts "moved clk_main_out to ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um on [$layer getName]"
