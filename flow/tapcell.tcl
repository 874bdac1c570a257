# ----------------------------------------------------------------------
# tapcell.tcl: rows and well taps
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Rows cut at hard blockages
# ----------------------------------------------------------------------

# tapcell cuts rows at macros only. Rows under the keep-out and the ring gap
# are cut here, so that no tap or end cap lands inside them and the end caps
# tap the short rows beside them.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] ||
        [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set site    [$row getSite]
    set pitch   [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    set x_start [$row_box xMin]
    set x_end   [$row_box xMax]
    set y       [$row_box yMin]
    odb::dbRow_destroy $row

    set west_sites [expr {([$box xMin] - $x_start) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x_start $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_start [expr {$x_start + (([$box xMax] - $x_start + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($x_end - $east_start) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# The end caps are tap cells too, so a short row beside a macro is tapped
# at both of its ends. Rows stop 2 um short of each SRAM, which is its
# placement halo.
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    2 \
  -halo_width_y    2
