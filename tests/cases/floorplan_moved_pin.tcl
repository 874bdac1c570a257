# ----------------------------------------------------------------------
# floorplan_moved_pin.tcl: one record pin moved to the north edge
# ----------------------------------------------------------------------

place_pin -pin_name m_axis_tlast -layer M5 -location [list 60.012 $height] \
  -pin_size {0.024 0.192} -force_to_die_boundary
