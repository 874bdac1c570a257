# ----------------------------------------------------------------------
# cts_post.tcl: SRAM clocks, constraints again, timing repair
# ----------------------------------------------------------------------

source $::env(DDCE_ROOT)/flow/clock_arrival.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Port budgets count from the mean arrival at the registers, which the
# constraints measure once the tree is built.
set ::clock_tree_built 1
source $::env(DDCE_ROOT)/constraints/konya_ddce_flow.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------

# Buffers of the free core_clk tree, found from the port down. Clock gates
# end the search, since their branches stop with pipe_en.
set tree_buffers {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match "BUF*" [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend tree_buffers $inst
      lappend nets $output
    }
  }
}

# The SRAM clock pins sit at the north end of the wall, 80 um or more from
# the tree in the logic band. Each facing pair gets a buffer in its channel
# beside the two pins, fed from a tree buffer that is early enough for
# both pins to lead the registers by 60 ps at the fast corner.
set fast_mean [register_arrival fast]
set candidates {}
foreach inst $tree_buffers {
  set early [expr {$fast_mean - [dict get [pin_arrival [$inst getName]/Y] fast] * 1e12}]
  lappend candidates [list $inst $early]
}

set srams {}
foreach pin $::sram_clock_pins {
  regexp {u_bank_([0-7])[./]u_ram$} [[$pin getInst] getName] -> idx
  dict set srams $idx $pin
}
if {[dict size $srams] != 8} {
  utl::error FLW 942 "Found [dict size $srams] of the 8 SRAM clock pins."
}

set pair_buffers {}
foreach pair {0 1 2 3} {
  set west [dict get $srams [expr {2 * $pair}]]
  set east [dict get $srams [expr {2 * $pair + 1}]]
  set x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  set y [expr {[[$west getBBox] yMin] - 2 * $dbu}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] sram_clock_buffer_$pair]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$pair]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $west connect $net
  $east connect $net
  dict set pair_buffers $pair [list $buffer [list $west $east] 100.0 0.0]
}

# Each pair's buffer goes on the nearest tree buffer that leads the
# registers by the pair's need at the fast corner, starting at 100 ps. A
# pair whose pins lead by less than 65 ps, which leaves 5 ps for routing,
# moves to an earlier tree buffer by the shortfall and tries again.
set done {}
for {set round 0} {$round < 5 && [dict size $done] < 4} {incr round} {
  dict for {pair entry} $pair_buffers {
    if {[dict exists $done $pair]} {
      continue
    }
    lassign $entry buffer pins need
    lassign [$buffer getLocation] x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate source early
      if {$early < $need} {
        continue
      }
      lassign [$source getLocation] source_x source_y
      set cost [expr {(abs($x - $source_x) + abs($y - $source_y)) / double($dbu) + 0.5 * ($early - $need)}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $source $cost $early]
      }
    }
    if {$best eq ""} {
      utl::error FLW 943 "No tree buffer leads the registers by [format %.0f $need] ps at the fast corner."
    }
    lassign $best source cost early
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [[$source findITerm Y] getNet]
    dict set pair_buffers $pair [list $buffer $pins $need $early]
    utl::report [format "Clock: SRAM pair %d on %s, %.1f ps early at fast" $pair [$source getName] $early]
  }

  estimate_parasitics -placement
  set fast_mean [register_arrival fast]
  dict for {pair entry} $pair_buffers {
    lassign $entry buffer pins need source_early
    set least ""
    foreach pin $pins {
      set early [expr {$fast_mean - [dict get [pin_arrival [[$pin getInst] getName]/clk] fast] * 1e12}]
      if {$least eq "" || $early < $least} {
        set least $early
      }
    }
    utl::report [format "Clock: SRAM pair %d pins %.1f ps early at fast" $pair $least]
    if {$least >= 65.0} {
      dict set done $pair 1
    } else {
      dict set pair_buffers $pair [list $buffer $pins [expr {$source_early + 70.0 - $least}] $source_early]
    }
  }
}
if {[dict size $done] < 4} {
  utl::error FLW 944 "[expr {4 - [dict size $done]}] SRAM pairs lead the registers by less than 65 ps at the fast corner."
}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

source $::env(DDCE_ROOT)/constraints/konya_ddce_flow.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_offsets
