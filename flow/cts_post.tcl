# ----------------------------------------------------------------------
# cts_post.tcl: SRAM clocks, constraints again, timing repair
# ----------------------------------------------------------------------

source $::env(DDCE_ROOT)/flow/clock_arrival.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Reorder word gates
# ----------------------------------------------------------------------

# The row reorder buffer has a clock gate for each of its 64 words, and
# each word's 32 flops lie across the whole array, interleaved by bit. The
# placer therefore packs the 64 gates into one spot of some 6 x 8 um, and
# the tree builder puts each word's root buffer beside its gate, so that
# 128 clock nets with double spacing leave that spot. In R10 all 81
# routing violations left after the fifth router iteration, and the
# iterations that ran on one thread for hours, lay within 20 um of it. The
# gates, each with its root buffer beside it, are spread here on an 8 x 8
# grid over the middle of the array, ahead of timing repair.
proc below_gate {inst} {
  set found {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[$iterm isInputSignal] && ([string match "BUF*" $master] || [string match "INV*" $master])} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $found
}

set word_gates {}
foreach inst [$block getInsts] {
  if {[regexp {u_reorder\.g_word\\\[([0-9]+)\\\]\.u_word_gate\.u_icg$} [$inst getName] -> word]} {
    dict set word_gates $word $inst
  }
}
if {[dict size $word_gates] != 64} {
  utl::error FLW 945 "Found [dict size $word_gates] of the 64 reorder word gates."
}

# The array's extent: the middle 70% of its flops' span in each direction.
set xs {}
set ys {}
dict for {word gate} $word_gates {
  foreach net [below_gate $gate] {
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" \
          && [string match "SDFH*" [[[$iterm getInst] getMaster] getName]]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
}
if {[llength $xs] != 2048} {
  utl::error FLW 946 "Found [llength $xs] of the 2,048 reorder word flops."
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set x0 [lindex $xs [expr {int(0.15 * 2048)}]]
set x1 [lindex $xs [expr {int(0.85 * 2048)}]]
set y0 [lindex $ys [expr {int(0.15 * 2048)}]]
set y1 [lindex $ys [expr {int(0.85 * 2048)}]]
utl::report [format "Clock: reorder words span %.1f-%.1f x %.1f-%.1f um (middle 70%%)" \
  [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]

set moved 0
dict for {word gate} $word_gates {
  set column [expr {$word % 8}]
  set row    [expr {$word / 8}]
  set x [expr {int($x0 + ($x1 - $x0) * ($column + 0.5) / 8.0)}]
  set y [expr {int($y0 + ($y1 - $y0) * ($row + 0.5) / 8.0)}]
  $gate setLocation $x $y
  incr moved
  # The root buffer is the only load of the gate's output.
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match "BUF*" [[[lindex $loads 0] getMaster] getName]]} {
    [lindex $loads 0] setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    incr moved
  }
}
utl::report "Clock: $moved reorder word gates and root buffers spread over the array"

# The clock nets below every clock gate are local and short; the double
# spacing of the tree's root rule stays on the free trees alone.
set cleared 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  foreach net [below_gate $inst] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
}
utl::report "Clock: non-default rule taken off $cleared nets below clock gates"

# ----------------------------------------------------------------------
# Long leaf nets
# ----------------------------------------------------------------------

# In R11 the tree builder left each ring_clk leaf buffer up to 50 um from
# its 7 to 12 registers, beside a clock inverter on the same net, so that
# these leaves spanned 63 to 95 um (driver and loads, half perimeter), and
# 29 clock pins were over the specification's 60-ps clock slew at the
# typical corner (81.6 ps at worst), a corner that the flow does not time.
# A leaf net (one that reaches a register's clock pin) whose loads and
# driver span more than leaf_span um (half perimeter) is split in two
# around its two loads that lie furthest apart, each half on its own
# buffer at the half's centre (the second a copy of the first, fed from the
# same net), until every leaf is within the span. Inverters and buffers
# of the tree on a leaf count as loads.
set leaf_span 60.0

proc tree_load {iterm} {
  set mterm  [[$iterm getMTerm] getName]
  set master [[[$iterm getInst] getMaster] getName]
  if {![$iterm isInputSignal]} {
    return ""
  }
  if {$mterm in {CLK clk}} {
    return sink
  }
  if {$mterm eq "A" && ([string match "BUF*" $master] || [string match "INV*" $master])} {
    return tree
  }
  return ""
}

proc span_of {block points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
}

proc centre_of {group} {
  set x [expr {int([tcl::mathop::+ {*}[lmap s $group { lindex $s 0 }]] / [llength $group])}]
  set y [expr {int([tcl::mathop::+ {*}[lmap s $group { lindex $s 1 }]] / [llength $group])}]
  return [list $x $y]
}

set split 0
for {set pass 0} {$pass < 4} {incr pass} {
  set long {}
  foreach inst [$block getInsts] {
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    set sinks 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set kind [tree_load $iterm]
      if {$kind eq ""} {
        set leaf 0
        break
      }
      if {$kind eq "sink"} {
        incr sinks
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
    if {!$leaf || !$sinks || [llength $loads] < 2} {
      continue
    }
    if {[span_of $block [concat $loads [list [$inst getLocation]]]] > $leaf_span} {
      lappend long [list $inst $net $loads]
    }
  }
  if {![llength $long]} {
    break
  }
  foreach item $long {
    lassign $item inst net loads
    set span [span_of $block [concat $loads [list [$inst getLocation]]]]
    set far -1
    foreach p $loads {
      foreach q $loads {
        set d [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
        if {$d > $far} {
          set far $d
          set seeds [list $p $q]
        }
      }
    }
    lassign $seeds p q
    set first {}
    set second {}
    foreach load $loads {
      set dp [expr {abs([lindex $load 0] - [lindex $p 0]) + abs([lindex $load 1] - [lindex $p 1])}]
      set dq [expr {abs([lindex $load 0] - [lindex $q 0]) + abs([lindex $load 1] - [lindex $q 1])}]
      if {$dp <= $dq} {
        lappend first $load
      } else {
        lappend second $load
      }
    }
    incr split
    set copy [odb::dbInst_create $block [$inst getMaster] clock_leaf_split_$split]
    set copy_net [odb::dbNet_create $block clock_leaf_split_net_$split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $second {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach {buffer group} [list $inst $first $copy $second] {
      $buffer setLocation {*}[centre_of $group]
      $buffer setPlacementStatus PLACED
    }
    utl::report [format "Clock: leaf %s (%d loads over %.1f um) split %d + %d" [$net getName] \
      [llength $loads] $span [llength $first] [llength $second]]
  }
}
utl::report "Clock: $split long leaf nets split"

# ----------------------------------------------------------------------
# Threshold voltage and size of the lower levels
# ----------------------------------------------------------------------

# The tree is built of SLVT BUFx12, which took 61 ps from the registers'
# mean insertion at the slow corner but cost 2.3 mW more than the LVT tree
# at the workload (R20). Most of its buffers sit below the clock gates and
# at the leaves, where each stage is short. The buffers below a clock gate
# and the leaf buffers (those that drive a register's clock pin) go back
# to LVT, and each leaf buffer is sized to DDCE_LEAF_BUFFER; the levels
# above the gates, the gates and the delay buffers that balance the
# branches keep SLVT. The SRAM clocks and the port registers are balanced
# below, after this change.
set leaf_master  [[ord::get_db] findMaster $::env(DDCE_LEAF_BUFFER)]
set lower_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
if {$leaf_master eq "NULL" || $lower_master eq "NULL"} {
  utl::error FLW 947 "No master $::env(DDCE_LEAF_BUFFER) or BUFx12_ASAP7_75t_L for the tree's lower levels."
}
set below {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    foreach net [below_gate $inst] {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict set below [[$driver getInst] getName] 1
      }
    }
  }
}
set leaves 0
set lower 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_SL"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
        && ![string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    $inst swapMaster $leaf_master
    incr leaves
  } elseif {[dict exists $below [$inst getName]]} {
    $inst swapMaster $lower_master
    incr lower
  }
}
utl::report "Clock: $leaves leaf buffers to [$leaf_master getName], $lower buffers below clock gates to LVT"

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
# lead beyond the need counts as 2 um of wire per ps, because it is taken
# from the setup of the SRAM inputs. A pair whose pins lead by less than
# 65 ps, which leaves 5 ps for routing, moves to an earlier tree buffer by
# the shortfall and tries again.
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
      set cost [expr {(abs($x - $source_x) + abs($y - $source_y)) / double($dbu) + 2.0 * ($early - $need)}]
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
# Port registers
# ----------------------------------------------------------------------

# The port registers stand at the west and east edges, at the ends of the
# tree's longest branches, and the tree builder leaves them some 45 ps
# after the register mean, where port budgets need them within 30 ps. The
# branch buffer above their leaf buffers is moved to another node of the
# free tree, in up to three rounds.
set port_registers {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[string match "s?_axis_*" [$bterm getName]] || [string match "m_axis_*" [$bterm getName]]} {
    lappend nets [list [$bterm getNet] [$bterm getIoType] 0]
  }
}
while {[llength $nets]} {
  set nets [lassign $nets item]
  lassign $item net direction depth
  if {$net eq "NULL" || $depth > 40} {
    continue
  }
  set iterms {}
  if {$direction eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend iterms $iterm
      }
    }
  } else {
    lappend iterms [$net getFirstOutput]
  }
  foreach iterm $iterms {
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master]} {
      dict set port_registers [$inst getName] $inst
    } elseif {[string match "BUF*" $master] || [string match "INV*" $master]} {
      set next [$inst findITerm [expr {$direction eq "INPUT" ? "Y" : "A"}]]
      lappend nets [list [$next getNet] $direction [expr {$depth + 1}]]
    }
  }
}

# Free tree buffers below an instance, itself included.
proc tree_below {inst} {
  set below [list $inst]
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "BUF*" [[$load getMaster] getName]]} {
        lappend below $load
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $below
}

proc driver_of {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set slow_mean [register_arrival slow]
  set fast_mean [register_arrival fast]

  # Lateness of the port registers under each branch buffer at each
  # corner, in ps.
  set branches {}
  dict for {name inst} $port_registers {
    set leaf [driver_of [$inst findITerm CLK]]
    set branch [driver_of [$leaf findITerm A]]
    if {$branch eq "NULL" || [lsearch -exact $tree_buffers $branch] < 0} {
      continue
    }
    set arrival [pin_arrival $name/CLK]
    dict lappend branches $branch [list \
      [expr {[dict get $arrival slow] * 1e12 - $slow_mean}] \
      [expr {[dict get $arrival fast] * 1e12 - $fast_mean}]]
  }

  # The new source of a branch is the tree buffer that leaves the least
  # lateness at the worse corner, counting 0.2 ps for each um of wire.
  set moved 0
  dict for {branch lateness} $branches {
    set slow_late [expr {[tcl::mathop::+ {*}[lmap entry $lateness { lindex $entry 0 }]] / [llength $lateness]}]
    set fast_late [expr {[tcl::mathop::+ {*}[lmap entry $lateness { lindex $entry 1 }]] / [llength $lateness]}]
    if {abs($slow_late) <= 15.0 && abs($fast_late) <= 15.0} {
      continue
    }
    set source [driver_of [$branch findITerm A]]
    set source_arrival [pin_arrival [$source getName]/Y]
    set below [tree_below $branch]
    lassign [$branch getLocation] x y
    set best ""
    foreach candidate $tree_buffers {
      if {[lsearch -exact $below $candidate] >= 0} {
        continue
      }
      set arrival [pin_arrival [$candidate getName]/Y]
      set slow_left [expr {$slow_late - ([dict get $source_arrival slow] - [dict get $arrival slow]) * 1e12}]
      set fast_left [expr {$fast_late - ([dict get $source_arrival fast] - [dict get $arrival fast]) * 1e12}]
      lassign [$candidate getLocation] candidate_x candidate_y
      set distance [expr {(abs($x - $candidate_x) + abs($y - $candidate_y)) / double($dbu)}]
      set cost [expr {max(abs($slow_left), abs($fast_left)) + 0.2 * $distance}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $candidate $cost]
      }
    }
    set candidate [lindex $best 0]
    if {$candidate eq $source} {
      continue
    }
    set input [$branch findITerm A]
    $input disconnect
    $input connect [[$candidate findITerm Y] getNet]
    utl::report [format "Clock: port branch %s, %d port registers %.1f ps (slow) and %.1f ps (fast) late, moved from %s to %s" \
      [$branch getName] [llength $lateness] $slow_late $fast_late [$source getName] [$candidate getName]]
    incr moved
  }
  if {!$moved} {
    break
  }
}

report_clock_offsets

# ----------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------

source $::env(DDCE_ROOT)/flow/scan_restitch.tcl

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
