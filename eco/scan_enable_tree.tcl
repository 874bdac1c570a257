# ----------------------------------------------------------------------
# scan_enable_tree.tcl: change file for a balanced scan_en tree
# ----------------------------------------------------------------------

foreach name {SE_TREE_DB SE_TREE_CHANGES SE_TREE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file isfile $::env(SE_TREE_DB)]} {
  puts "FAIL no database at $::env(SE_TREE_DB)"
  exit 1
}
read_db $::env(SE_TREE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Present tree
# ----------------------------------------------------------------------

# The flow buffered the pin's 11,835 loads along one path across the die,
# so the last SE pins sit behind about 35 buffers. Each of those buffers
# drives a local group of SE pins and the next buffer. The groups stay as
# they are, and only the buffers' inputs move onto a new tree.
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  puts "FAIL no port scan_en"
  exit 1
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

proc is_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffers from the pin that each drive one buffer and nothing else
# (the flow's input and hold buffers) stay in front of the tree, and the
# new tree hangs on the net after the last of them.
set feed [$port getNet]
set chain {}
while {[llength [loads $feed]] == 1 && [is_buffer [lindex [loads $feed] 0]]} {
  set inst [[lindex [loads $feed] 0] getInst]
  set after [loads [output_net $inst]]
  if {[llength $after] != 1 || ![is_buffer [lindex $after 0]]} {
    break
  }
  lappend chain [$inst getName]
  set feed [output_net $inst]
}

set drivers {}
set levels  {}
set sinks   0
set depth   0
set frontier [lmap iterm [loads $feed] {
  if {![is_buffer $iterm]} {
    puts "FAIL [$iterm getName] hangs on the net in front of the scan_en tree"
    exit 1
  }
  $iterm getInst
}]
while {[llength $frontier]} {
  set next {}
  foreach driver $frontier {
    set own 0
    foreach iterm [loads [output_net $driver]] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $iterm]} {
        lappend next $inst
      } elseif {[string match INV* $master]} {
        puts "FAIL the scan_en tree holds an inverter, [$inst getName]"
        exit 1
      } elseif {[[$iterm getMTerm] getName] eq "SE" && ([string match SDF* $master] || [string match ICG* $master])} {
        incr own
        incr sinks
      } else {
        puts "FAIL scan_en reaches [$iterm getName], which is no SE pin"
        exit 1
      }
    }
    if {$own == 0} {
      puts "FAIL buffer [$driver getName] of the scan_en tree drives no SE pin itself"
      exit 1
    }
    lappend drivers $driver
    dict set levels [$driver getName] $depth
  }
  set frontier $next
  incr depth
}
set present [format "Present tree: %d buffers in %d levels after %s, %d SE pins" \
  [llength $drivers] $depth [expr {[llength $chain] ? [join $chain ", "] : "the pin"}] $sinks]
puts $present

# ----------------------------------------------------------------------
# New levels
# ----------------------------------------------------------------------

# Groups are made by halving at the median of the wider side, so each
# holds nearby drivers. A new buffer of the level drives each group.
set fanout 8
set master BUFx8_ASAP7_75t_L

proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 0 $items]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

# An item is {instance x y}, the instance being a start buffer's name or a
# new buffer's.
# Only the buffers at every sixth level of the path take their input from
# the new tree, and each keeps up to five levels of the path behind it.
# Every net whose pins change is routed again, which here is the net in
# front of each such buffer. Moving every buffer's input rerouted all 215
# nets of the path, and the router then stopped on a scan flop's SI pin
# beside a rerouted SE pin (DRT-1231).
set span 6
set heads [lmap driver $drivers { if {[dict get $levels [$driver getName]] % $span} continue; set driver }]
set items [lmap driver $heads { list [$driver getName] {*}[center $driver] }]
set lines_net  {}
set lines_cell {}
set lines_pin  {}
set level 0
set report {}
while {[llength $items] > 1} {
  incr level
  set groups [split_groups $items $fanout]
  set next {}
  set index 0
  foreach group $groups {
    set name [format "se_tree_%d_%d" $level $index]
    incr index
    lappend lines_net  "net ${name}_net"
    lappend lines_cell "cell $name $master"
    lappend lines_pin  "pin $name Y ${name}_net"
    foreach item $group {
      lappend lines_pin "pin [lindex $item 0] A ${name}_net"
    }
    set xs [lmap item $group { lindex $item 1 }]
    set ys [lmap item $group { lindex $item 2 }]
    lappend next [list $name [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}] \
      [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]]
  }
  lappend report [format "Level %d: %d new buffers, each driving %d to %d" $level [llength $groups] \
    [tcl::mathfunc::min {*}[lmap group $groups { llength $group }]] \
    [tcl::mathfunc::max {*}[lmap group $groups { llength $group }]]]
  set items $next
}

set top [lindex $items 0 0]
lappend lines_pin "pin $top A [$feed getName]"
lappend report [format "Top buffer %s on net %s" $top [$feed getName]]
set report [linsert $report 0 [format "%d of the %d buffers, one level in %d, take their input from the new tree" \
  [llength $heads] [llength $drivers] $span]]

set handle [open $::env(SE_TREE_CHANGES) w]
puts $handle "# scan_en tree, written by eco/scan_enable_tree.tcl from $::env(SE_TREE_DB)"
puts $handle [join [concat $lines_net $lines_cell $lines_pin] \n]
close $handle

set handle [open $::env(SE_TREE_REPORT) w]
puts $handle $present
puts $handle [join $report \n]
close $handle
puts [join $report \n]
puts "Change file $::env(SE_TREE_CHANGES): [llength $lines_cell] cells, [llength $lines_pin] pin moves"
