# ----------------------------------------------------------------------
# outline.tcl: die size from the synthesized cell area
# ----------------------------------------------------------------------

# The flow removes dead logic before placement, so it goes before the
# count too.
eliminate_dead_logic

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Cell and SRAM area
# ----------------------------------------------------------------------

# Scan flops replace the plain ones after this step, so each DFFHQN is
# counted at the area of the SDFH that takes its place.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1} scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Cells and SRAMs take 53% of the core less the keep-out, a third of the
# die's width by a fifth of its height. The core stands a little inside the
# die, so that no supply rail lies on the die's edge: 0.54 um at the sides
# and the south, and 0.576 um, a whole number of M4 tracks, at the north.
# With W = 1.6 H and the margins summed across and along:
# (1.6 H - across) (H - along) - 1.6 H^2 / 15 = area / 0.53
set utilization 0.53
set side        0.54
set south       0.54
set north       0.576
set across      [expr {2 * $side}]
set along       [expr {$south + $north}]
set area        [expr {($cell_area + $macro_area) / $utilization}]
set a           [expr {1.6 * 14 / 15}]
set b           [expr {-(1.6 * $along + $across)}]
set c           [expr {$across * $along - $area}]
set height      [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# H is a whole number of M4 tracks (0.048 um), so that the SRAM wall stands
# flush with the core's north edge with its pins on track. W is a whole
# number of sites (0.054 um), so that the rows fill the core.
set height [expr {ceil($height / 0.048) * 0.048}]
set width  [expr {ceil(1.6 * $height / 0.054) * 0.054}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $side $south \
  [expr {$width - $side}] [expr {$height - $north}]]

utl::report [format "Outline: cells %.0f um2, SRAMs %.0f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $width $height]
