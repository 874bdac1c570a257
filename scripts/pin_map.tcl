# ----------------------------------------------------------------------
# pin_map.tcl: pins, supply straps and keep-out of the layout
# ----------------------------------------------------------------------

if {![info exists ::env(DB)]} {
  puts "FAIL DB is not set"
  exit 1
}
if {![file exists $::env(DB)]} {
  puts "FAIL no database at $::env(DB)"
  exit 1
}

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set groups {
  "sample 0"        {s0_axis_*}
  "sample 1"        {s1_axis_*}
  "clock and reset" {core_clk core_rst_n}
  "records"         {m_axis_*}
  "ring"            {ring_*}
  "scan"            {scan_*}
}
set failures 0

# ----------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------

# Offsets are pin centres along the edge, from its south end on the west
# and east edges and from its west end on the south and north edges. Sizes
# are along the edge by into the die.
set found {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]

  set group ""
  foreach {label patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $label
        break
      }
    }
    if {$group ne ""} break
  }
  if {$group eq ""} {
    puts "FAIL port $name belongs to no interface group"
    incr failures
    continue
  }

  set pins [$term getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    puts "FAIL port $name has [llength $pins] pins, not one pin of one shape"
    incr failures
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set dx    [expr {double([$box getDX]) / $dbu}]
  set dy    [expr {double([$box getDY]) / $dbu}]
  if {[$box xMin] == [$die xMin]} {
    set edge west;  set along $y; set size [format "%.3f x %.3f" $dy $dx]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east;  set along $y; set size [format "%.3f x %.3f" $dy $dx]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south; set along $x; set size [format "%.3f x %.3f" $dx $dy]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north; set along $x; set size [format "%.3f x %.3f" $dx $dy]
  } else {
    puts "FAIL port $name does not touch the die edge"
    incr failures
    continue
  }
  dict lappend found $group [list $edge $layer $along $size]
}

puts [format "%-16s %5s  %-6s %-5s %-13s %10s %10s  %s" group pins edge layer "size um" "first um" "last um" "pitch um"]
foreach {label patterns} $groups {
  if {![dict exists $found $label]} {
    puts "FAIL no pins in group $label ($patterns)"
    incr failures
    continue
  }

  # One line for each edge and layer that the group uses.
  set sides {}
  set sizes {}
  foreach pin [dict get $found $label] {
    lassign $pin edge layer along size
    dict lappend sides "$edge $layer" $along
    dict set sizes "$edge $layer" $size 1
  }
  dict for {side offsets} $sides {
    set size [join [dict keys [dict get $sizes $side]] ", "]
    set offsets [lsort -real $offsets]
    set steps {}
    foreach previous [lrange $offsets 0 end-1] next [lrange $offsets 1 end] {
      lappend steps [expr {$next - $previous}]
    }
    if {[llength $steps] == 0} {
      set pitch "-"
    } else {
      set low  [tcl::mathfunc::min {*}$steps]
      set high [tcl::mathfunc::max {*}$steps]
      set pitch [format "%.3f" $low]
      if {$high - $low > 0.0005} {
        set mean [expr {([lindex $offsets end] - [lindex $offsets 0]) / [llength $steps]}]
        set pitch [format "%.3f to %.3f, mean %.3f" $low $high $mean]
      }
    }
    puts [format "%-16s %5d  %-6s %-5s %-13s %10.3f %10.3f  %s" $label [llength $offsets] {*}$side \
      $size [lindex $offsets 0] [lindex $offsets end] $pitch]
  }
}

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------

# Supply pins are straps. Their offsets are the strap centres across the
# strap direction, from the die's west or south edge.
puts ""
puts [format "%-6s %6s  %-5s %-10s %9s %10s %10s %9s  %s" net shapes layer direction "width um" "first um" "last um" "pitch um" "length um"]
foreach type {POWER GROUND} {
  set terms {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] eq $type} {
      lappend terms $term
    }
  }
  if {[llength $terms] == 0} {
    puts "FAIL no $type port"
    incr failures
    continue
  }
  foreach term $terms {
    set straps {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer  [[$box getTechLayer] getName]
        set width  [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
        if {$height >= $width} {
          dict lappend straps "$layer vertical" [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $width $height]
        } else {
          dict lappend straps "$layer horizontal" [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $height $width]
        }
      }
    }
    if {[dict size $straps] == 0} {
      puts "FAIL [$term getName] has no pin shape"
      incr failures
      continue
    }
    dict for {kind shapes} $straps {
      set shapes  [lsort -real -index 0 $shapes]
      set centres {}
      set widths  {}
      set lengths {}
      foreach shape $shapes {
        lassign $shape centre width length
        lappend centres $centre
        lappend widths  $width
        lappend lengths $length
      }
      set pitch "-"
      if {[llength $centres] > 1} {
        set pitch [format "%.3f" [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]]
      }
      set length [format "%.3f" [tcl::mathfunc::min {*}$lengths]]
      if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.0005} {
        append length [format " to %.3f" [tcl::mathfunc::max {*}$lengths]]
      }
      puts [format "%-6s %6d  %-5s %-10s %9.3f %10.3f %10.3f %9s  %s" [$term getName] [llength $shapes] {*}$kind \
        [tcl::mathfunc::min {*}$widths] [lindex $centres 0] [lindex $centres end] $pitch $length]
    }
  }
}

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

# The keep-out is the box of the routing obstructions that the floorplan
# draws. Signal wires in it are left to the floorplan check.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
puts ""
if {[dict size $keepout] != 1} {
  puts "FAIL [dict size $keepout] obstruction boxes, not one keep-out"
  incr failures
} else {
  lassign [lindex [dict keys $keepout] 0] x0 y0 x1 y1
  puts [format "keep-out x %.3f to %.3f um, y %.3f to %.3f um, routing obstructed on %s" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] \
    [join [lsort -dictionary [dict get $keepout [lindex [dict keys $keepout] 0]]] " "]]

  set cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr cells
    }
  }
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        if {[$wire xMax] > $x0 && [$wire xMin] < $x1 && [$wire yMax] > $y0 && [$wire yMin] < $y1} {
          dict incr crossing "[$net getName] [[$wire getTechLayer] getName]"
        }
      }
    }
  }
  puts "keep-out holds $cells cells"
  dict for {key count} [lsort -stride 2 -dictionary $crossing] {
    puts "keep-out crossed by $count $key strap shapes"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
  puts "PIN MAP FAILED: $failures findings"
  exit 1
}
puts [format "PIN MAP: die %.3f x %.3f um, from %s" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $::env(DB)]
