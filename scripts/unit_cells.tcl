# ----------------------------------------------------------------------
# unit_cells.tcl: cells and area of each unit under the top
# ----------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cells {}
set area  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit eq [$inst getName]} {
    set unit "(top)"
  }
  if {![dict exists $cells $unit]} {
    dict set cells $unit 0
    dict set area  $unit 0.0
  }
  dict incr cells $unit
  dict set area $unit [expr {[dict get $area $unit] +
    double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

puts [format "%-24s %8s %10s" unit cells "area um2"]
set total_cells 0
set total_area  0.0
foreach unit [lsort [dict keys $cells]] {
  puts [format "%-24s %8d %10.1f" $unit [dict get $cells $unit] [dict get $area $unit]]
  incr total_cells [dict get $cells $unit]
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts [format "%-24s %8d %10.1f" total $total_cells $total_area]
