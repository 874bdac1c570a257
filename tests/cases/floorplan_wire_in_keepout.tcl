# ----------------------------------------------------------------------
# floorplan_wire_in_keepout.tcl: one signal net given an M3 wire across
# the middle of the keep-out
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set net   [[$block findBTerm m_axis_tlast] getNet]
set wire  [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
set x [expr {int($width / 2 * $dbu) / 36 * 36}]
$encoder addPoint $x [expr {int(0.05 * $height * $dbu)}]
$encoder addPoint $x [expr {int(0.15 * $height * $dbu)}]
$encoder end
