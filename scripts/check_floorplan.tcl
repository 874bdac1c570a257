# ----------------------------------------------------------------------
# check_floorplan.tcl: placed design against the floorplan targets
# ----------------------------------------------------------------------

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Whether an odb box reaches into a region given in um.
proc overlaps {block box region} {
  lassign $region x0 y0 x1 y1
  return [expr {[um $block [$box xMin]] < $x1 && [um $block [$box xMax]] > $x0 &&
                [um $block [$box yMin]] < $y1 && [um $block [$box yMax]] > $y0}]
}

# Whether an odb box holds a region given in um.
proc covers {block box region} {
  lassign $region x0 y0 x1 y1
  return [expr {[um $block [$box xMin]] <= $x0 && [um $block [$box xMax]] >= $x1 &&
                [um $block [$box yMin]] <= $y0 && [um $block [$box yMax]] >= $y1}]
}

# ----------------------------------------------------------------------
# Start utilization
# ----------------------------------------------------------------------

# Cells with scan flops and SRAMs, over the core less the keep-out, in the
# floorplan before placement adds buffers.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOORPLAN_DB)
set start  [[$start_db getChip] getBlock]
set die    [$start getDieArea]
set core   [$start getCoreArea]
set used   0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set used [expr {$used + [um $start [$master getWidth]] * [um $start [$master getHeight]]}]
  }
}
set free [expr {[um $start [$core dx]] * [um $start [$core dy]] -
                [um $start [$die dx]] * [um $start [$die dy]] / 15}]
set utilization [expr {100 * $used / $free}]
puts [format "start utilization %.1f%%" $utilization]
if {abs($utilization - 53) > 1} {
  fail "start utilization is not 53% within a point"
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

read_db $::env(PLACED_DB)
set block  [ord::get_db_block]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [um $block [$die dx]]
set height [um $block [$die dy]]

# A test case edits the design here, to see the checks fail.
if {[info exists ::env(FLOORPLAN_CASE)]} {
  source $::env(FLOORPLAN_CASE)
}

puts [format "outline %.3f x %.3f um, W / H %.3f" $width $height [expr {$width / $height}]]
if {abs($width / $height - 1.6) > 0.01} {
  fail "the outline is not 1.6 times as wide as it is tall"
}

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

set keepout [list [expr {$width / 3}] 0 [expr {2 * $width / 3}] [expr {0.2 * $height}]]

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers $block [$blockage getBBox] $keepout]} {
    set blocked 1
  }
}
if {!$blocked} {
  fail "no hard placement blockage covers the keep-out"
}

foreach inst [$block getInsts] {
  if {[overlaps $block [$inst getBBox] $keepout]} {
    fail "[$inst getName] lies in the keep-out"
  }
}

foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[$block getTech] findLayer $name]
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers $block $box $keepout]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail "no routing blockage on $name covers the keep-out"
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layers [list [$box getTechLayer]]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layers [list [[$box getTechVia] getBottomLayer] [[$box getTechVia] getTopLayer]]
      } else {
        set layers [list [[$box getBlockVia] getBottomLayer] [[$box getBlockVia] getTopLayer]]
      }
      foreach layer $layers {
        if {[$layer getRoutingLevel] <= 7 && [overlaps $block $box $keepout]} {
          fail "[$net getName] has a wire on [$layer getName] in the keep-out"
          break
        }
      }
    }
  }
}

# Signal wires, once routed, keep out of it below M8 as well.
set routed_nets 0
set wire_shapes 0
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $paths begin $wire
  set inside 0
  while {!$inside && [$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      incr wire_shapes
      set shape [$piece cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] <= 7 && [overlaps $block $box $keepout]} {
        fail "[$net getName] has a wire on [$layer getName] in the keep-out"
        set inside 1
        break
      }
    }
  }
}
puts "routed signal nets $routed_nets, $wire_shapes wire shapes read"

# ----------------------------------------------------------------------
# SRAM wall
# ----------------------------------------------------------------------

# idx = 4a + 2p + h: west halves mirrored, east halves upright, pairs facing
# 14-um channels, the antenna groups 10 um apart, flush with the core's
# north edge to within one M4 pitch, on which the pins then lie.
set srams {}
foreach inst [$block getInsts] {
  if {[regexp {u_bank_([0-7])[./]u_ram$} [$inst getName] -> idx]} {
    dict set srams $idx $inst
  }
}
if {[dict size $srams] != 8} {
  fail "found [dict size $srams] of the 8 window buffer SRAMs"
} else {
  foreach idx {0 1 2 3 4 5 6 7} {
    set inst   [dict get $srams $idx]
    set box    [$inst getBBox]
    set orient [expr {$idx % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $orient} {
      fail "SRAM $idx is [$inst getOrient], not $orient"
    }
    if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= 48 * [$block getDbUnitsPerMicron] / 1000} {
      fail "SRAM $idx is not flush with the north edge of the core, within one M4 pitch"
    }
    if {[$box yMin] % (48 * [$block getDbUnitsPerMicron] / 1000) != 0} {
      fail "SRAM $idx does not stand on the M4 track pitch, so its pins are off their tracks"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "SRAM $idx is not fixed"
    }
    set west($idx) [um $block [$box xMin]]
    set east($idx) [um $block [$box xMax]]
  }
  foreach {left right space} {0 1 14 2 3 14 4 5 14 6 7 14 1 2 0 5 6 0 3 4 10} {
    if {abs($west($right) - $east($left) - $space) > 0.06} {
      fail [format "SRAMs %d and %d stand %.3f um apart, not %d" \
        $left $right [expr {$west($right) - $east($left)}] $space]
    }
  }
  set ring_gap [list $east(3) $west(4)]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

source $::env(DDCE_ROOT)/scripts/pin_edges.tcl

set band_top [um $block [[[dict get $srams 0] getBBox] yMin]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set x     [expr {([um $block [$box xMin]] + [um $block [$box xMax]]) / 2}]
  set y     [expr {([um $block [$box yMin]] + [um $block [$box yMax]]) / 2}]
  set side  [pin_side $x $y $width $height]
  if {[$layer getRoutingLevel] > 7} {
    fail "port $name is on [$layer getName]"
  }
  set wanted [pin_edge $name]
  if {$side ne $wanted} {
    fail "port $name is on the $side edge, not the $wanted edge"
    continue
  }
  switch -glob $name {
    s0_axis_* - s1_axis_* - m_axis_* {
      if {$y > $band_top} { fail "port $name is beside the SRAM wall" }
    }
    core_* {
      if {abs($y - $band_top / 2) > 0.1 * $band_top} { fail "port $name is not in the middle of the logic band" }
    }
    ring_* {
      if {[info exists ring_gap] && ($x < [lindex $ring_gap 0] || $x > [lindex $ring_gap 1])} {
        fail "port $name is not in the gap of the SRAM wall"
      }
    }
    scan_* {
      if {$x > $width / 3} { fail "port $name is not in the west third" }
    }
  }
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set tech [$block getTech]
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![info exists ::env($variable)]} {
    fail "the flow sets no $variable"
  } elseif {[[$tech findLayer $::env($variable)] getRoutingLevel] > 7} {
    fail "$variable is $::env($variable), above M7"
  }
}

# ----------------------------------------------------------------------
# Scan flops and chains
# ----------------------------------------------------------------------

# The net that a pin is fed from, through buffers and inverter pairs. The
# count of inverters passed is kept in the caller's inversions.
proc source_net {net inversions_name} {
  upvar 1 $inversions_name inversions
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# The clock port of a register, through buffers, inverters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[$net getBTerms] ne ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_of {net} {
  if {$net eq "NULL" || [$net getBTerms] eq ""} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Every flop is a scan flop whose SE comes from scan_en through buffers,
# except the first stage of each synchronizer, which must stay plain. The
# clock gates' test enables come from scan_en as well.
set scan_flops {}
set next_flop {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set first_stage [string match "*_sync*stage1*" $name]
  if {[string match DFF* $master] && !$first_stage} {
    fail "$name is a $master, not a scan flop"
  }
  if {[string match SDFH* $master] && $first_stage} {
    fail "synchronizer first stage $name is a scan flop"
  }
  if {[string match ICG* $master]} {
    set inversions 0
    if {[port_of [source_net [[$inst findITerm SE] getNet] inversions]] ne "scan_en" || $inversions % 2} {
      fail "the SE pin of clock gate $name is not fed from scan_en"
    }
  }
  if {![string match SDFH* $master]} {
    continue
  }
  lappend scan_flops $inst
  set inversions 0
  if {[port_of [source_net [[$inst findITerm SE] getNet] inversions]] ne "scan_en" || $inversions % 2} {
    fail "the SE pin of $name is not fed from scan_en"
  }
  set inversions 0
  set from [source_net [[$inst findITerm SI] getNet] inversions]
  if {$from eq "NULL"} {
    fail "the SI pin of $name is open"
  } elseif {[dict exists $next_flop $from]} {
    fail "the chain forks at [$from getName]"
  } else {
    dict set next_flop $from $inst
  }
}
puts "scan flops [llength $scan_flops]"
if {![llength $scan_flops]} {
  fail "the design has no scan flops"
}

# Eight chains, from scan_in[i] to scan_out[i], each in one clock domain:
# core_clk for chains 0 to 6 and ring_clk for chain 7.
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain < 7 ? "core_clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL" && [dict exists $next_flop $net] && $length <= [llength $scan_flops]} {
    set inst [dict get $next_flop $net]
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock} {
      fail "[$inst getName] in chain $chain is not clocked by $clock"
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set inversions 0
  set out_driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
  set end_net NULL
  if {$out_driver ne "NULL" && [string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
    set end_net [source_net [[[$out_driver getInst] findITerm A] getNet] inversions]
  }
  if {$length == 0 || $end_net ne $net} {
    fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  puts "chain $chain: $length flops on $clock"
  incr chained $length
}
if {$chained != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - $chained}] scan flops are on no chain"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures findings"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
