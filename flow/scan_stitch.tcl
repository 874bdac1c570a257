# ----------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by location
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# The port that a clock net comes from, through buffers, inverters and
# clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input {CLK A} {
        set pin [[$iterm getInst] findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          set next [$pin getNet]
          break
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# ----------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set flop [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    core_clk { lappend core_flops $flop }
    ring_clk { lappend ring_flops $flop }
    default  { utl::error FLW 931 "Scan flop [$inst getName] has no clock from core_clk or ring_clk." }
  }
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Flops are taken in bands 5 um high, the direction turning at each band,
# so that each link is short. up runs the bands south to north.
set band 5.0

proc band_order {flops band up} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$up ? $row : -$row}] $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# The core flops are cut into seven stripes of equal count from west to
# east. Each chain goes north up the west half of its stripe and south down
# the east half, so that both its ends lie near the scan pins on the south
# edge.
set core_flops [lsort -real -index 0 $core_flops]
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $core_count / 7}]
  set last  [expr {($chain + 1) * $core_count / 7 - 1}]
  set stripe [lrange $core_flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  dict set chains $chain [concat \
    [band_order [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
    [band_order [lrange $stripe $half end] $band 0]]
}

# The ring domain has chain 7 alone.
dict set chains 7 [band_order $ring_flops $band 1]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# Each scan port gets its own buffer, placed at the pin and legalized with
# the rest. The RTL ties scan_out low, and that tie cell is removed.
proc port_buffer {block master bterm name} {
  set inst [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [expr {max([$box yMin], 0)}]
  $inst setPlacementStatus PLACED
  return $inst
}

dict for {chain flops} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set input_buffer [port_buffer $block $buffer $scan_in scan_in_buffer_$chain]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm Y] connect $previous

  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match "TIELO*" [[$tie getMaster] getName]]} {
      utl::error FLW 932 "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  set output_buffer [port_buffer $block $buffer $scan_out scan_out_buffer_$chain]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $out_net

  utl::report "Scan chain $chain: [llength $flops] flops"
}
