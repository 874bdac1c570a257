# ----------------------------------------------------------------------
# supply_check.tcl: stop on an unconnected supply
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# Cells that the flow has added since the grid was built join the supply
# nets by its connection rules.
global_connect

# Every supply pin is on its net.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 911 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
      incr floating
    }
  }
}
if {$floating > 0} {
  utl::error FLW 912 "$floating supply pins are on no net."
}

# The grid is in one piece and reaches every SRAM. Cells are judged too
# once all are placed, since an unplaced one touches no rail.
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
foreach net {VDD VSS} {
  if {$unplaced > 0} {
    check_power_grid -net $net -floorplanning
  } else {
    check_power_grid -net $net
  }
}
