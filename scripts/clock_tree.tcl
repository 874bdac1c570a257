# ----------------------------------------------------------------------
# clock_tree.tcl: levels, cells and insertion of the clock trees
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "no file at $path"
  }
  return $path
}

# The timer's pin for a database pin; the timer names objects as the
# database does.
proc timer_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} {
    fail "no pin $name in the timer"
  }
  return $pin
}

foreach name {MEASURE_OUTPUT MEASURE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[lsort $::env(CORNERS)] ne {fast slow}} {
  fail "CORNERS must be 'slow fast', not '$::env(CORNERS)'"
}
set folder   $::env(MEASURE_OUTPUT)
set database [need $::env(RESULTS_DIR)/6_final.odb]
set spefs    [dict create slow [need $::env(MEASURE_SPEF)/SS.spef] fast [need $::env(MEASURE_SPEF)/FF.spef]]
set constraints [need $::env(DDCE_ROOT)/constraints/konya_ddce_func.sdc]

# ----------------------------------------------------------------------
# Design, as the sign-off command loads it
# ----------------------------------------------------------------------

proc read_parasitics {} {
  dict for {name spef} $::spefs {
    read_spef -corner $name $spef
  }
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
read_parasitics
set ::clock_tree_built 1
source $constraints
read_parasitics
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail "report_parasitic_annotation gave no count of unannotated drivers"
}

set block [ord::get_db_block]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# ----------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] ne "" && [[$inst getMaster] isBlock]} {
    return macro
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match BUF* $master] || [string match INV* $master]} {
    return repeater
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    return register
  }
  return other
}

# Walk from a clock port down: every sink pin as {name level cells iterm}, with
# the cells from the port to the sink, and every tree cell with its level.
proc walk_tree {port} {
  set sinks {}
  set cells [dict create]
  set nets [list [list [[$::block findBTerm $port] getNet] 0 {}]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net level above
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      switch [cell_kind $inst] {
        gate {
          if {$pin ne "CLK"} {
            continue
          }
          set output [$inst findITerm GCLK]
        }
        repeater {
          set output [$inst findITerm Y]
        }
        default {
          lappend sinks [list "[$inst getName]/$pin" [expr {$level + 1}] [concat $above [list $inst]] $iterm]
          continue
        }
      }
      if {[$output getNet] eq "NULL"} {
        lappend sinks [list "[$inst getName]/[[$output getMTerm] getName]" [expr {$level + 1}] [concat $above [list $inst]] $output]
        continue
      }
      dict set cells $inst [expr {$level + 1}]
      lappend nets [list [$output getNet] [expr {$level + 1}] [concat $above [list $inst]]]
    }
  }
  return [list $sinks $cells]
}

# Port registers, found as the flow's clock script finds them: from the
# sample and record ports through buffers and inverters to a scan flop.
set port_registers [dict create]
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
      dict set port_registers [$inst getName]/CLK 1
    } elseif {[string match "BUF*" $master] || [string match "INV*" $master]} {
      set next [$inst findITerm [expr {$direction eq "INPUT" ? "Y" : "A"}]]
      lappend nets [list [$next getNet] $direction [expr {$depth + 1}]]
    }
  }
}
if {![dict size $port_registers]} {
  fail "no port registers found from the s*_axis_* and m_axis_* ports"
}

proc group_of {pin cells} {
  set inst [lindex $cells end]
  if {[cell_kind $inst] eq "macro"} {
    return sram
  }
  if {[cell_kind $inst] ne "register"} {
    return other
  }
  if {[dict exists $::port_registers $pin]} {
    return port
  }
  foreach cell [lrange $cells 0 end-1] {
    if {[cell_kind $cell] eq "gate"} {
      return gated
    }
  }
  return free
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Arrival of the rising edge at a pin, midway between early and late, as
# the sign-off command's clock helper gives it: {clock {corner ps}}.
proc arrival_at {iterm} {
  set pin [timer_pin $iterm]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return $found
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set report [open $folder/report.txt w]
proc out {args} {
  puts $::report [join $args]
  puts [join $args]
}

out "Clock trees of $database"
out "Parasitics: [dict get $spefs slow] (slow), [dict get $spefs fast] (fast)"
out "Constraints: $constraints, on-chip variation, propagated clocks"
out "Unannotated drivers: $unannotated"
out ""

set sink_out [open $folder/sinks.tsv w]
puts $sink_out [join {clock pin group level leaf arrival_slow arrival_fast} \t]
set section 0
foreach clock_name {core_clk ring_clk} {
  incr section
  lassign [walk_tree $clock_name] sinks cells
  if {![llength $sinks]} {
    fail "$clock_name reaches no sink"
  }

  # Sinks by group, with level and arrival.
  set groups [dict create]
  set leaves [dict create]
  foreach sink $sinks {
    lassign $sink pin level path iterm
    set group [group_of $pin $path]
    if {$group eq "other"} {
      dict lappend groups dummy [list $pin $level {} {}]
      continue
    }
    set found [arrival_at $iterm]
    if {![dict exists $found $clock_name slow] || ![dict exists $found $clock_name fast]} {
      fail "no $clock_name arrival at $pin at both corners: $found"
    }
    set slow [expr {[dict get $found $clock_name slow] * 1e12}]
    set fast [expr {[dict get $found $clock_name fast] * 1e12}]
    set leaf [[lindex $path end-1] getName]
    dict lappend groups $group [list $pin $level $slow $fast]
    dict lappend leaves $leaf $pin
    puts $sink_out [join [list $clock_name $pin $group $level $leaf [format %.3f $slow] [format %.3f $fast]] \t]
  }

  out "$section. $clock_name"
  out ""
  out "$section.1 Sinks and levels"
  out ""
  out "Level counts the cells from the clock port to the sink's clock pin,"
  out "buffers, inverters and clock gates alike. Dummy loads are the tree"
  out "builder's load cells, which have no output load."
  out ""
  set all_levels [lsort -integer -unique [lmap sink $sinks { lindex $sink 1 }]]
  set header [format "%-8s %7s" Group Sinks]
  foreach level $all_levels {
    append header [format " %5s" L$level]
  }
  out $header
  foreach group {free gated port sram dummy} {
    if {![dict exists $groups $group]} {
      continue
    }
    set rows [dict get $groups $group]
    set line [format "%-8s %7d" $group [llength $rows]]
    foreach level $all_levels {
      append line [format " %5d" [llength [lsearch -all -index 1 $rows $level]]]
    }
    out $line
  }
  out ""

  out "$section.2 Tree cells"
  out ""
  set by_master [dict create]
  set leaf_cells 0
  dict for {inst level} $cells {
    dict incr by_master [[$inst getMaster] getName]
  }
  out [format "%-28s %7s" Cell Count]
  foreach master [lsort [dict keys $by_master]] {
    out [format "%-28s %7d" $master [dict get $by_master $master]]
  }

  # Cells by the name that the tree builder or the flow gave them, and how
  # many of each a register's clock path passes.
  set roles [dict create]
  dict for {inst level} $cells {
    regsub {_?[0-9].*$} [$inst getName] {} role
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set role "clock gate"
    }
    dict incr roles $role
  }
  set passed [dict create]
  set register_sinks 0
  foreach sink $sinks {
    lassign $sink pin level path
    if {[group_of $pin $path] ni {free gated port}} {
      continue
    }
    incr register_sinks
    foreach inst [lrange $path 0 end-1] {
      regsub {_?[0-9].*$} [$inst getName] {} role
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set role "clock gate"
      }
      dict incr passed $role
    }
  }
  out ""
  out [format "%-28s %7s %18s" "Cell name" Count "Per register path"]
  foreach role [lsort [dict keys $roles]] {
    set per [expr {[dict exists $passed $role] && $register_sinks ? [dict get $passed $role] / double($register_sinks) : 0.0}]
    out [format "%-28s %7d %18.2f" $role [dict get $roles $role] $per]
  }
  set sizes [lmap {leaf pins} $leaves { llength $pins }]
  out [format "%d cells in all; %d leaf cells drive registers or SRAMs, %.1f sinks each (min %d, median %.0f, max %d)" \
    [dict size $cells] [dict size $leaves] [mean $sizes] [tcl::mathfunc::min {*}$sizes] [median $sizes] \
    [tcl::mathfunc::max {*}$sizes]]
  out ""

  out "$section.3 Insertion delay (ps)"
  out ""
  out "Arrival of the rising edge at each clock pin, midway between the early"
  out "and late paths, as the sign-off command's clock helper measures it."
  out "Port registers are those on the s*_axis_* and m_axis_* paths; the"
  out "free and gated groups leave them out."
  out ""
  out [format "%-8s %-6s %7s %8s %8s %8s %8s %8s" Group Corner Sinks Mean Min Median Max Spread]
  set register_means [dict create]
  foreach group {free gated port registers sram} {
    foreach corner_name {slow fast} {
      set index [expr {$corner_name eq "slow" ? 2 : 3}]
      if {$group eq "registers"} {
        set values {}
        foreach member {free gated port} {
          if {[dict exists $groups $member]} {
            lappend values {*}[lmap row [dict get $groups $member] { lindex $row $index }]
          }
        }
        dict set register_means $corner_name [mean $values]
      } elseif {[dict exists $groups $group]} {
        set values [lmap row [dict get $groups $group] { lindex $row $index }]
      } else {
        continue
      }
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      out [format "%-8s %-6s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $group $corner_name [llength $values] \
        [mean $values] $low [median $values] $high [expr {$high - $low}]]
    }
  }
  if {[dict exists $groups sram]} {
    out ""
    foreach corner_name {slow fast} {
      set index [expr {$corner_name eq "slow" ? 2 : 3}]
      set leads [lmap row [dict get $groups sram] { expr {[dict get $register_means $corner_name] - [lindex $row $index]} }]
      out [format "SRAM clock pins lead the register mean at %s by %.1f to %.1f ps" $corner_name \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
  }
  if {[dict exists $groups port]} {
    foreach corner_name {slow fast} {
      set index [expr {$corner_name eq "slow" ? 2 : 3}]
      set lates [lmap row [dict get $groups port] { expr {[lindex $row $index] - [dict get $register_means $corner_name]} }]
      out [format "Port registers against the register mean at %s: %.1f to %.1f ps, mean %.1f ps" $corner_name \
        [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] [mean $lates]]
    }
  }
  out ""
}
close $sink_out

# ----------------------------------------------------------------------
# Worst hold paths
# ----------------------------------------------------------------------

# Clock cells from a register's clock pin up to the port, leaf first.
proc clock_cells {inst} {
  set cells {}
  set net [[$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]] getNet]
  while {$net ne "NULL" && [llength $cells] < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    lappend cells $cell
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

incr section
out "$section. Uncommon clock stages of the 20 worst hold paths"
out ""
out "Common is the last clock cell that launch and capture share, with its"
out "level from the port; Launch and Capture count the cells below it on"
out "each side. Skew is the capture clock less the launch clock (ps)."
out ""
set path_out [open $folder/hold_paths.tsv w]
puts $path_out [join {corner endpoint slack start common level launch_stages capture_stages skew} \t]
foreach corner_name {fast slow} {
  out "At the $corner_name corner:"
  out [format "  %-52s %7s %-28s %5s %6s %7s %7s" Endpoint Slack Common Level Launch Capture Skew]
  set ends [find_timing_paths -path_delay min -corner $corner_name -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] < 20} {
    fail "only [llength $ends] hold paths at the $corner_name corner"
  }

  # A query of the timer frees the path ends that it found, so the paths
  # are read before the clock arrivals.
  set rows {}
  foreach end $ends {
    set start [[$end path] start_path]
    if {$start eq "NULL"} {
      fail "the hold path into [get_full_name [$end pin]] has no startpoint"
    }
    lappend rows [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] [$start pin] [$end pin] \
      [expr {[$end target_clk_delay] * 1e12}] [get_name [$end target_clk]]]
  }

  # Each clock is a path group of its own, so the 20 come from both.
  set rows [lrange [lsort -real -index 1 $rows] 0 19]
  set stage_counts {}
  foreach row $rows {
    lassign $row endpoint slack start_pin end_pin capture_clock clock_name
    if {[$start_pin is_top_level_port]} {
      out [format "  %-52s %7.2f from port %s" $endpoint $slack [get_full_name $start_pin]]
      continue
    }
    set launch  [sta::sta_to_db_inst [$start_pin instance]]
    set capture [sta::sta_to_db_inst [$end_pin instance]]
    set up_launch  [clock_cells $launch]
    set up_capture [clock_cells $capture]
    set common ""
    foreach cell $up_launch {
      if {[lsearch -exact $up_capture $cell] >= 0} {
        set common $cell
        break
      }
    }
    if {$common eq ""} {
      fail "no common clock cell for $endpoint"
    }
    set launch_stages  [lsearch -exact $up_launch $common]
    set capture_stages [lsearch -exact $up_capture $common]
    set level [expr {[llength $up_launch] - $launch_stages}]
    set launch_clock_pin [timer_pin [$launch findITerm [expr {[[$launch getMaster] isBlock] ? "clk" : "CLK"}]]]
    set early [::clock_arrival::edges [lindex [$launch_clock_pin vertices] 0] rise min]
    set key [list $clock_name $corner_name rise]
    if {![dict exists $early $key]} {
      fail "no early clock arrival at [$launch getName]/CLK for $key"
    }
    set launch_clock  [expr {[dict get $early $key] * 1e12}]
    set skew [expr {$capture_clock - $launch_clock}]
    lappend stage_counts [expr {$launch_stages + $capture_stages}]
    out [format "  %-52s %7.2f %-28s %5d %6d %7d %7.1f" $endpoint $slack [$common getName] $level \
      $launch_stages $capture_stages $skew]
    puts $path_out [join [list $corner_name $endpoint [format %.3f $slack] [get_full_name $start_pin] \
      [$common getName] $level $launch_stages $capture_stages [format %.3f $skew]] \t]
  }
  if {[llength $stage_counts]} {
    out [format "  Uncommon stages, launch and capture together: mean %.1f, max %d" \
      [mean $stage_counts] [tcl::mathfunc::max {*}$stage_counts]]
  }
  out ""
}
close $path_out
close $report
utl::report "Clock tree: report written to $folder/report.txt"
