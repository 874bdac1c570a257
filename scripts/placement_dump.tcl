# ----------------------------------------------------------------------
# placement_dump.tcl: instance boxes of a database as text
# ----------------------------------------------------------------------
# Usage: ODB=FILE OUT=FILE openroad -exit scripts/placement_dump.tcl
# Writes one line per instance (unit, kind, box in um) and the die and
# blockage boxes, for placement_picture.py and region density figures.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out "die - [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage - [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set unit [lindex [split $name "/"] 0]
  if {[string first "/" $name] < 0} {
    set unit top
  }
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" [$master getName]]} {
    set kind tap
  }
  set box [$inst getBBox]
  puts $out "$kind $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
