# ----------------------------------------------------------------------
# floorplan.tcl: SRAM wall, keep-out and pins
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------
# SRAM wall
# ----------------------------------------------------------------------

# SRAM idx = 4a + 2p + h. Both halves of bank (a, p) face one channel: the
# west half is mirrored so that its pins, on the west edge of the master,
# turn east. Antenna 0 takes the western pairs, antenna 1 the eastern, and
# the gap between the two groups carries the ring pins.
set channel 14.0
set gap     10.0

set srams {}
foreach inst [$block getInsts] {
  if {[regexp {u_bank_([0-7])[./]u_ram$} [$inst getName] -> idx]} {
    dict set srams $idx $inst
  }
}
if {[dict size $srams] != 8} {
  utl::error FLW 901 "Found [dict size $srams] of the 8 window buffer SRAMs."
}

set master      [[dict get $srams 0] getMaster]
set sram_width  [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set wall_width  [expr {8 * $sram_width + 4 * $channel + $gap}]

# The SRAM's pins lie 0.012 um off a multiple of the 0.048-um M4 pitch from
# its origin, and the M4 tracks start at 0.012 um. The wall therefore
# stands on a multiple of the pitch, up to one pitch below the core's north
# edge. Pins off their tracks (DRT-0419) left the router without a way
# into some of them (DRT-0255).
set m4_pitch    0.048
set wall_y      [expr {floor((double([$core yMax]) / $dbu - $sram_height) / $m4_pitch + 1e-6) * $m4_pitch}]

# Offset of each SRAM from the west end of the wall, and of its pin edge:
# the east edge of a mirrored SRAM, the west edge of an upright one.
set offsets {}
set pin_edges {}
set x 0.0
foreach idx {0 1 2 3 4 5 6 7} {
  lappend offsets $x
  lappend pin_edges [expr {$idx % 2 ? $x : $x + $sram_width}]
  set x [expr {$x + $sram_width}]
  switch $idx {
    0 - 2 - 4 - 6 { set x [expr {$x + $channel}] }
    3             { set gap_offset $x; set x [expr {$x + $gap}] }
  }
}

# The M5 strap pairs of the grid (pdn.tcl) run from x = 0.3 um to 0.612 um
# in every 5.4 um. A pair over a column of SRAM pins leaves the router only
# sideways M4 access to them, which failed on one column (DRT-0255). The
# wall moves from the centre by less than half a strap pitch, to the place
# where every pin edge is furthest from a strap pair.
set strap_pitch 5.4
set strap_from  0.3
set strap_width 0.312
set centre_x    [expr {($width - $wall_width) / 2}]
set best        ""
for {set step -50} {$step <= 50} {incr step} {
  set x [expr {(round($centre_x / 0.054) + $step) * 0.054}]
  set clearance $strap_pitch
  foreach edge $pin_edges {
    set position [expr {fmod($x + $edge - $strap_from + 10 * $strap_pitch, $strap_pitch)}]
    set distance [expr {$position <= $strap_width ? 0.0 : min($position - $strap_width, $strap_pitch - $position)}]
    set clearance [expr {min($clearance, $distance)}]
  }
  if {$best eq "" || $clearance > [lindex $best 1] + 1e-6 ||
      (abs($clearance - [lindex $best 1]) <= 1e-6 && abs($x - $centre_x) < abs([lindex $best 0] - $centre_x))} {
    set best [list $x $clearance]
  }
}
lassign $best wall_x clearance
utl::report [format "SRAM wall at x = %.3f um, %.3f um from the centre, pin edges %.3f um clear of the M5 straps" \
  $wall_x [expr {$wall_x - $centre_x}] $clearance]

foreach idx {0 1 2 3 4 5 6 7} offset $offsets {
  set orient [expr {$idx % 2 ? "R0" : "MY"}]
  place_macro -macro_name [[dict get $srams $idx] getName] \
    -location [list [expr {$wall_x + $offset}] $wall_y] -orientation $orient -exact
  [dict get $srams $idx] setPlacementStatus LOCKED
}
set gap_x [expr {$wall_x + $gap_offset}]

# ----------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------

set boxes {}
foreach inst [dict values $srams] {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::error FLW 902 "[$inst getName] lies outside the die."
  }
  foreach other $boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
        [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      utl::error FLW 903 "[$inst getName] overlaps another SRAM."
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------
# Keep-out and blockages
# ----------------------------------------------------------------------

# The PLL keep-out is the middle third of the south edge, a fifth of the
# height deep, widened to whole sites and rows. It takes no wires below M8
# and no cells.
set keepout_x0 [expr {floor($width / 3 / 0.054) * 0.054}]
set keepout_x1 [expr {ceil(2 * $width / 3 / 0.054) * 0.054}]
set keepout_y1 [expr {0.54 + ceil((0.2 * $height - 0.54) / 0.27) * 0.27}]

foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
    [expr {round($keepout_x0 * $dbu)}] 0 \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}

# The cell blockage is one row taller than the keep-out, because the row on
# its top edge would put half of its supply rail inside.
create_blockage -region [list $keepout_x0 0 $keepout_x1 [expr {$keepout_y1 + 0.27}]]

# The ring gap is too narrow for tapped rows, so it takes no cells.
create_blockage -region [list $gap_x $wall_y [expr {$gap_x + $gap}] [expr {$wall_y + $sram_height}]]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_size  {0.192 0.024}
set pin_track 0.048
set pin_start 0.012

# Spread a list of pins evenly from one coordinate to another along an
# edge, each on an M4 or M5 track.
proc place_pin_row {pins edge from to} {
  upvar 1 width width height height pin_size pin_size pin_track pin_track pin_start pin_start
  set count [llength $pins]
  set step  [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + $index * $step}]
    set along [expr {$pin_start + round(($along - $pin_start) / $pin_track) * $pin_track}]
    switch $edge {
      west  { set layer M4; set location [list 0 $along] }
      east  { set layer M4; set location [list $width $along] }
      south { set layer M5; set location [list $along 0] }
      north { set layer M5; set location [list $along $height] }
    }
    set size [expr {$layer eq "M4" ? $pin_size : [lreverse $pin_size]}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Samples enter on the west edge of the logic band, antenna 0 below the
# clock and reset and antenna 1 above them.
set band_middle [expr {$wall_y / 2}]
place_pin_row [list core_clk core_rst_n] west [expr {$band_middle - 0.5}] [expr {$band_middle + 0.5}]
place_pin_row [port_names s0_axis_*] west 4.0 [expr {$band_middle - 4.0}]
place_pin_row [port_names s1_axis_*] west [expr {$band_middle + 4.0}] [expr {$wall_y - 4.0}]

# Path records leave on the east edge of the logic band.
place_pin_row [port_names m_axis_*] east 4.0 [expr {$wall_y - 4.0}]

# The ring enters and leaves on the north edge, in the gap of the wall.
place_pin_row [port_names ring_*] north [expr {$gap_x + 2.0}] [expr {$gap_x + $gap - 2.0}]

# Scan pins sit on the south edge, in the west third.
place_pin_row [port_names scan_*] south 4.0 [expr {$keepout_x0 - 4.0}]
