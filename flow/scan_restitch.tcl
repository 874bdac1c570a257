# ----------------------------------------------------------------------
# scan_restitch.tcl: scan chains ordered along the clock tree
# ----------------------------------------------------------------------

# The chains are stitched by location before the tree exists, so a link
# often joins flops on different branches, and each such link needs hold
# buffers for the skew and the derate of the branches that the two flops
# do not share. Once the tree is built, each domain's flops are taken in
# the order of a walk down its tree, so that consecutive flops share a
# leaf net wherever they can, and a branch otherwise. The walk takes the
# nearest flop or branch next, which keeps the links short in wire too.
# The number of chains, their pins and their split by domain stay as
# flow/scan_stitch.tcl made them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc tree_loads {net} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match "SDFH*" $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {([string match "BUF*" $master] || [string match "INV*" $master]) && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend branches $output
      }
    } elseif {[string match "ICG*" $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend branches $output
      }
    }
  }
  return [list $flops $branches]
}

# Flop count and centre of every net below a clock net
proc tree_extent {net} {
  global extent
  lassign [tree_loads $net] flops branches
  set count [llength $flops]
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  foreach branch $branches {
    lassign [tree_extent $branch] n x y
    incr count $n
    set sum_x [expr {$sum_x + $n * $x}]
    set sum_y [expr {$sum_y + $n * $y}]
  }
  if {$count == 0} {
    set result [list 0 0.0 0.0]
  } else {
    set result [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  dict set extent [$net getName] $result
  return $result
}

# Walk: at each net, take the nearest of its flops and branches next
proc tree_walk {net} {
  global extent order here
  lassign [tree_loads $net] flops branches
  set items {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend items [list flop $flop $x $y]
  }
  foreach branch $branches {
    lassign [dict get $extent [$branch getName]] n x y
    if {$n > 0} {
      lappend items [list branch $branch $x $y]
    }
  }
  while {[llength $items]} {
    lassign $here hx hy
    set best -1
    set best_distance 0
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $hx) + abs([lindex $item 3] - $hy)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object x y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set here [list $x $y]
    } else {
      tree_walk $object
    }
  }
}

proc domain_order {port start} {
  global extent order here
  set extent [dict create]
  set order {}
  set here $start
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  tree_extent $net
  tree_walk $net
  return $order
}

# ----------------------------------------------------------------------
# Order along the trees
# ----------------------------------------------------------------------

# Each walk starts at the south edge, where the scan pins are.
set die   [$block getDieArea]
set start [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMin]]
set core_order [domain_order core_clk $start]
set ring_order [domain_order ring_clk $start]

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set walked [concat $core_order $ring_order]
if {[llength $walked] != [llength $scan_flops] || [llength [lsort -unique $walked]] != [llength $scan_flops]} {
  utl::error FLW 953 "The clock trees reach [llength $walked] scan flops of [llength $scan_flops]."
}

set core_count [llength $core_order]
set new_chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $core_count / 7}]
  set last  [expr {($chain + 1) * $core_count / 7 - 1}]
  dict set new_chains $chain [lrange $core_order $first $last]
}
dict set new_chains 7 $ring_order

# The sign-off crossings check fails a chain that ends on a synchronizer's
# first stage. Those stay plain flops here, but no chain ends on any flop
# of a synchronizer either: the last flop outside one is moved to the end.
dict for {chain flops} $new_chains {
  set index [expr {[llength $flops] - 1}]
  while {$index >= 0 && [string match "*_sync*" [[lindex $flops $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 955 "Scan chain $chain holds only synchronizer flops."
  }
  if {$index < [llength $flops] - 1} {
    set flop [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $flop]]
    dict set new_chains $chain $flops
    utl::report "Scan chain $chain: [$flop getName] moved to the end, ahead of a synchronizer"
  }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc clock_driver {flop} {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

# Every link is taken apart first. A buffer that placement put on an old
# link is left without loads, and is removed.
set old_nets {}
foreach flop $scan_flops {
  set iterm [$flop findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    dict set old_nets [[$iterm getNet] getName] 1
  }
  $iterm disconnect
}
for {set chain 0} {$chain < 8} {incr chain} {
  set output [$block findInst scan_out_buffer_$chain]
  set scan_in [$block findNet scan_in_buffered_$chain]
  if {$output eq "NULL" || $scan_in eq "NULL"} {
    utl::error FLW 951 "Scan chain $chain has no port buffers from flow/scan_stitch.tcl."
  }
  dict set old_nets [[[$output findITerm A] getNet] getName] 1
  [$output findITerm A] disconnect
}

dict for {chain flops} $new_chains {
  set previous [$block findNet scan_in_buffered_$chain]
  set shared 0
  set length 0.0
  set last ""
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    if {$last ne ""} {
      if {[clock_driver $last] eq [clock_driver $flop]} {
        incr shared
      }
      lassign [$last getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
    set previous [[$flop findITerm QN] getNet]
    set last $flop
  }
  [[$block findInst scan_out_buffer_$chain] findITerm A] connect $previous
  utl::report [format "Scan chain %d: %d flops, %d of %d links on one leaf net, %.0f um of links" \
    $chain [llength $flops] $shared [expr {[llength $flops] - 1}] $length]
}

set removed 0
set nets [dict keys $old_nets]
while {[llength $nets]} {
  set nets [lassign $nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match "BUF*" $master] && ![string match "INV*" $master]} {
    continue
  }
  if {[string match "scan_*_buffer_*" [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend nets [$input getName]
  }
}
utl::report "Scan: $removed buffers of the old links removed"
