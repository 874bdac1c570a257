# ----------------------------------------------------------------------
# hold_buffers.tcl: what each hold buffer of the netlist repairs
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

foreach name {MEASURE_STAGE MEASURE_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set stage   $::env(MEASURE_STAGE)
set folder  $::env(MEASURE_OUTPUT)
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

proc is_hold_buffer {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Driver ahead of a pin, back through buffers and inverters: {driver
# kind}. The kind is port, register, macro or logic.
proc driver_before {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" open]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] port]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" open]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set kind macro
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        set kind register
      } else {
        set kind logic
      }
      return [list [pin_name $driver] $kind]
    }
    set net [[$inst findITerm A] getNet]
  }
  fail "no driver within 200 repeaters of [pin_name $iterm]"
}

# Cells of the clock tree from a clock pin up to the clock port, leaf
# first.
proc clock_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[llength $cells] > 64} {
      fail "clock path of [pin_name $iterm] runs past 64 cells"
    }
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

# Clock relation of two flops: {same_leaf {}}, {one_gate level} or
# {branches level}, with the common cell's level counted from the clock
# port (the first cell is level 1).
proc clock_relation {launch capture} {
  set up_launch  [clock_cells [$launch findITerm CLK]]
  set up_capture [clock_cells [$capture findITerm CLK]]
  if {![llength $up_launch] || ![llength $up_capture]} {
    return [list unclocked {}]
  }
  if {[lindex $up_launch 0] eq [lindex $up_capture 0]} {
    return [list same_leaf [llength $up_launch]]
  }
  set common ""
  foreach cell $up_launch {
    if {[lsearch -exact $up_capture $cell] >= 0} {
      set common $cell
      break
    }
  }
  if {$common eq ""} {
    return [list separate {}]
  }
  set from_common [lrange $up_launch [lsearch -exact $up_launch $common] end]
  set level [llength $from_common]
  foreach cell $from_common {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [list one_gate $level]
    }
  }
  return [list branches $level]
}

proc hold_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    fail "no hold buffers (instances hold<N>) in the database"
  }
  return $found
}

proc write_record {channel args} {
  puts $channel [join $args \t]
}

# ----------------------------------------------------------------------
# Timing session: one mode at one corner
# ----------------------------------------------------------------------

# The design is loaded as the sign-off command loads it: the final
# database, its extraction of the corner, and the mode's constraints read
# between two reads of the parasitics, with on-chip variation and the
# recovery and gated-clock checks on.
if {$stage eq "timing"} {
  if {[llength $::env(CORNERS)] != 1} {
    fail "CORNERS must name one corner, not '$::env(CORNERS)'"
  }
  # The flow's liberty reader unsets a global named corner.
  set timed_corner $::env(CORNERS)
  set mode   $::env(MEASURE_MODE)
  set spef   [need $::env(MEASURE_SPEF)/[dict get {fast FF slow SS} $timed_corner].spef]
  set constraints [need $::env(DDCE_ROOT)/constraints/konya_ddce_$mode.sdc]
  set database [need $results/6_final.odb]

  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  source $constraints
  read_spef $spef
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  set output [open $folder/timing_${mode}_$timed_corner.tsv w]
  write_record $output input database $database
  write_record $output input parasitics $spef
  write_record $output input constraints $constraints

  # Every driver with a load must carry extracted parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set loaded 0
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL} || [$pin is_top_level_port]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr loaded
    }
  }
  if {$loaded} {
    fail "$loaded drivers with loads have no parasitics from $spef"
  }

  set block [ord::get_db_block]
  hold_buffers $block

  set worst [worst_slack -min]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    fail "no worst hold slack"
  }
  write_record $output summary [format %.3f $worst]

  # Worst hold path into each endpoint that has hold buffers on it, times
  # in ps: slack, start pin, arrival at the start pin and at the endpoint,
  # clock arrival at the launch and capture clock pins, hold time, and the
  # hold buffers on the path. A query of the timer frees the path ends that it found, so
  # the paths are read first and the launch clocks after.
  set records {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    set end_pin [$end pin]
    set name [get_full_name $end_pin]
    if {![$end_pin is_top_level_port]} {
      set name [pin_name [sta::sta_to_db_pin $end_pin]]
    }
    set path  [$end path]
    set start [$path start_path]
    if {$start eq "NULL"} {
      fail "the hold path into $name has no startpoint"
    }
    set start_pin [$start pin]
    set start_name [get_full_name $start_pin]
    set launch_pin ""
    if {![$start_pin is_top_level_port]} {
      set start_name [pin_name [sta::sta_to_db_pin $start_pin]]
      set launch_pin [[sta::sta_to_db_pin $start_pin] getInst]
    }
    set holds {}
    foreach pin [$path pins] {
      if {![$pin is_top_level_port] && [[sta::sta_to_db_pin $pin] isOutputSignal]
          && [is_hold_buffer [sta::sta_to_db_inst [$pin instance]]]} {
        lappend holds [[sta::sta_to_db_inst [$pin instance]] getName]
      }
    }
    if {![llength $holds]} {
      continue
    }
    # An output port's check has no capture clock path.
    set capture -
    if {![$end is_output_delay]} {
      set capture [format %.3f [expr {[$end target_clk_delay] * 1e12}]]
    }
    lappend records [list $name [format %.3f [expr {[$end slack] * 1e12}]] $start_name \
      [format %.3f [expr {[$start arrival] * 1e12}]] [format %.3f [expr {[$end data_arrival_time] * 1e12}]] \
      $launch_pin $capture [format %.3f [expr {[$end margin] * 1e12}]] $holds]
  }

  set written 0
  foreach record $records {
    lassign $record name slack start_name start_arrival end_arrival launch_inst capture margin holds
    set launch -
    if {$launch_inst ne "" && [$launch_inst findITerm CLK] ne "NULL"} {
      set clock_pin [timer_pin [$launch_inst findITerm CLK]]
      set launch [format %.3f [get_property $clock_pin arrival_min_rise]]
    }
    write_record $output end $name $slack $start_name $start_arrival $end_arrival $launch $capture $margin [join $holds " "]
    incr written
  }
  write_record $output count $written
  close $output
  utl::report "Hold buffers: $mode at $timed_corner, $written endpoints with hold buffers on their worst path"
  exit 0
}

if {$stage ne "table"} {
  fail "unknown stage $stage"
}

# ----------------------------------------------------------------------
# Table: read the timing sessions
# ----------------------------------------------------------------------

set sessions {func_fast func_slow shift_fast shift_slow}
set timing [dict create]
foreach session $sessions {
  set channel [open [need $folder/timing_$session.tsv]]
  set summary 0
  set count -1
  set ends 0
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      input   { dict set timing $session input [lindex $fields 1] [lindex $fields 2] }
      summary { dict set timing $session worst [lindex $fields 1]; set summary 1 }
      count   { set count [lindex $fields 1] }
      end {
        if {[llength $fields] != 10} {
          fail "$folder/timing_$session.tsv: line not understood: $line"
        }
        dict set timing $session end [lindex $fields 1] [lrange $fields 2 end]
        incr ends
      }
      default { fail "$folder/timing_$session.tsv: line not understood: $line" }
    }
  }
  close $channel
  if {!$summary || $count != $ends} {
    fail "$folder/timing_$session.tsv is incomplete ($ends endpoints, count $count), so its session did not finish"
  }
}

read_db [need $results/6_final.odb]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set buffers [hold_buffers $block]

# A buffer repairs the endpoints whose worst hold path, in any mode and at
# either corner, passes it.
set endpoints [dict create]
set served [dict create]
set path_holds [dict create]
foreach session $sessions {
  dict for {name record} [dict get $timing $session end] {
    dict set endpoints $name [expr {[string match */* $name] ? "iterm" : "port"}]
    set holds [lindex $record end]
    if {![dict exists $path_holds $name] || [llength $holds] > [dict get $path_holds $name]} {
      dict set path_holds $name [llength $holds]
    }
    foreach buffer $holds {
      dict set served $buffer $name 1
    }
  }
}
if {![dict size $endpoints]} {
  fail "no worst hold path passes a hold buffer"
}

proc unit_of {name} {
  if {![string match */* $name]} {
    return top
  }
  return [lindex [split $name /] 0]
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

# ----------------------------------------------------------------------
# Classes of the repaired endpoints
# ----------------------------------------------------------------------

# The signal wire figures of the project's layer parasitics, for the
# direct link that a scan link would have without its buffers: ohm and fF
# per um.
set signal_ohm_per_um 32.3151
set signal_ff_per_um  0.173323

set classes [dict create]
set links {}
set endpoint_out [open $folder/endpoints.tsv w]
write_record $endpoint_out endpoint class detail unit start holds \
  slack_fast slack_slow direct_fast direct_slow
dict for {name kind} $endpoints {
  set detail ""
  set start ""
  set unit [unit_of $name]
  set timed ""
  foreach session $sessions {
    if {[dict exists $timing $session end $name]} {
      lappend timed $session
    }
  }

  if {$kind eq "port"} {
    set class "register to output port"
    set start [lindex [dict get $timing [lindex $timed 0] end $name] 1]
  } else {
    set inst_name [join [lrange [split $name /] 0 end-1] /]
    set pin_label [lindex [split $name /] end]
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_label]
    lassign [driver_before $iterm] start start_kind
    set master [$inst getMaster]

    # The worst path's startpoint decides for data pins that logic feeds.
    set timed_start ""
    foreach session {func_fast shift_fast func_slow shift_slow} {
      if {[dict exists $timing $session end $name]} {
        set timed_start [lindex [dict get $timing $session end $name] 1]
        break
      }
    }
    set from_sram [expr {$timed_start ne "" && [string match "*u_ram/*" $timed_start]}]
    set from_port [expr {$timed_start ne "" && ![string match */* $timed_start]}]
    if {$start_kind eq "port"} {
      set from_port 1
    }

    if {[$master isBlock]} {
      set class "register to SRAM"
      if {$from_port} {
        set class "input port to SRAM"
      }
    } elseif {$pin_label eq "SI" && $start_kind eq "register" \
        && [string match SDFH* [[[set launch [$block findInst [join [lrange [split $start /] 0 end-1] /]]] getMaster] getName]]} {
      lassign [clock_relation $launch $inst] relation level
      set class "scan link"
      set detail $relation
      if {$relation in {one_gate branches}} {
        set detail "$relation $level"
      }
      lappend links [list $name $relation $level $start $launch $inst]
    } elseif {$pin_label eq "SI"} {
      set class [expr {$from_port ? "scan input port" : "scan link, other source"}]
    } elseif {$from_port} {
      set class "input port to register"
    } elseif {$from_sram} {
      set class "SRAM to register"
    } elseif {[$inst findITerm CLK] eq "NULL" && ![string match ICG* [$master getName]]} {
      set class "logic input"
    } else {
      set class "functional"
      set detail $pin_label
    }
  }

  set slack_fast -
  set slack_slow -
  foreach session $timed {
    set slack [lindex [dict get $timing $session end $name] 0]
    set corner_slack [expr {[string match *fast $session] ? "slack_fast" : "slack_slow"}]
    if {[set $corner_slack] eq "-" || $slack < [set $corner_slack]} {
      set $corner_slack $slack
    }
  }
  set holds [dict get $path_holds $name]
  dict set classes $name [list $class $detail $unit $holds]
  dict set endpoint_records $name [list $class $detail $unit $start $holds $slack_fast $slack_slow]
}

# ----------------------------------------------------------------------
# Scan links without their buffers
# ----------------------------------------------------------------------

# A scan link's hold slack without its buffers is its slack less the data
# delay from the launching QN pin to SI, plus an Elmore estimate of a
# direct wire over the two pins' distance, early derated by 5%. The QN
# delay keeps the load that it has now, the first buffer's input and its
# wire, which is close to the SI pin and a direct wire.
set direct [dict create]
foreach link $links {
  lassign $link name relation level start launch capture
  lassign [[$launch findITerm QN] getAvgXY] ok x0 y0
  lassign [[$capture findITerm SI] getAvgXY] ok x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set si_ff 0.6
  set wire_ps [expr {0.95 * 1e-3 * $signal_ohm_per_um * $length * ($signal_ff_per_um * $length / 2.0 + $si_ff)}]
  foreach corner {fast slow} {
    # The shift mode times only some of the links (see the report), so the
    # worse of the two modes counts.
    set record ""
    foreach session [list shift_$corner func_$corner] {
      if {[dict exists $timing $session end $name]} {
        set candidate [dict get $timing $session end $name]
        if {$record eq "" || [lindex $candidate 0] < [lindex $record 0]} {
          set record $candidate
        }
        dict set direct $name mode_$session 1
      }
    }
    if {$record eq ""} {
      fail "scan link $name has no hold path at the $corner corner"
    }
    lassign $record slack start_pin start_arrival end_arrival launch_clock capture_clock margin holds
    if {$start_pin ne $start} {
      fail "scan link $name: the timer starts it at $start_pin, the netlist at $start"
    }
    dict set direct $name $corner [expr {$slack - ($end_arrival - $start_arrival) + $wire_ps}]
    # Skew net of the reconvergence credit, which the required time holds.
    set required [expr {$end_arrival - $slack}]
    set credit [expr {$capture_clock + 8.0 + $margin - $required}]
    dict set direct $name skew_$corner [expr {$capture_clock - $launch_clock - $credit}]
    dict set direct $name length $length
  }
}

dict for {name record} $endpoint_records {
  set direct_fast -
  set direct_slow -
  if {[dict exists $direct $name]} {
    set direct_fast [format %.3f [dict get $direct $name fast]]
    set direct_slow [format %.3f [dict get $direct $name slow]]
  }
  write_record $endpoint_out $name {*}$record $direct_fast $direct_slow
}
close $endpoint_out

# Buffers by the class of the endpoints that they serve.
set buffer_out [open $folder/buffers.tsv w]
write_record $buffer_out buffer cell class endpoints
set buffer_classes [dict create]
set buffer_cells [dict create]
foreach inst $buffers {
  set names [expr {[dict exists $served [$inst getName]] ? [dict keys [dict get $served [$inst getName]]] : {}}]
  set kinds [lsort -unique [lmap name $names { lindex [dict get $classes $name] 0 }]]
  set class [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : [llength $kinds] ? "mixed" : "on no worst path"}]
  dict incr buffer_classes $class
  dict incr buffer_cells [[$inst getMaster] getName]
  write_record $buffer_out [$inst getName] [[$inst getMaster] getName] $class [llength $names]
}
close $buffer_out

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $folder/report.txt w]
proc out {args} {
  puts $::report [join $args]
  puts [join $args]
}

out "Hold buffers of [file normalize $results/6_final.odb]"
out ""
out "1. Inputs"
out ""
out "Each mode and corner was timed in a session of its own, as the sign-off"
out "command times it (final database, its extraction, the mode's constraints)."
out ""
out [format "%-12s %10s  %s" Session "Worst hold" Parasitics]
foreach session $sessions {
  out [format "%-12s %7.2f ps  %s" $session [dict get $timing $session worst] [dict get $timing $session input parasitics]]
}
out ""

set total_endpoints [dict size $endpoints]
out "2. Buffers and endpoints by class"
out ""
out "[llength $buffers] hold buffers lie on the worst hold paths of $total_endpoints endpoints. Cells:"
dict for {cell count} $buffer_cells {
  out [format "  %-24s %6d" $cell $count]
}
out ""
out "An endpoint counts when its worst hold path in some session passes a"
out "hold buffer. A buffer counts for the class of the endpoints whose worst"
out "paths pass it, as mixed when they differ, and as on no worst path when"
out "none does. The columns 1 to 4+ count endpoints by the hold buffers on"
out "their worst path."
out ""
set rows [dict create]
dict for {name record} $classes {
  lassign $record class detail unit holds
  set key $class
  if {$class eq "functional"} {
    set key "functional, $unit"
  }
  if {$class eq "scan link"} {
    set key "scan link, [lindex $detail 0]"
  }
  dict lappend rows $key $holds
}
out [format "%-36s %8s %9s %6s %6s %6s %6s %6s" Class Endpoints "Mean" 1 2 3 4+ Buffers]
set class_buffers [dict create]
foreach inst $buffers {
  set names [expr {[dict exists $served [$inst getName]] ? [dict keys [dict get $served [$inst getName]]] : {}}]
  set keys {}
  foreach name $names {
    lassign [dict get $classes $name] class detail unit holds
    set key $class
    if {$class eq "functional"} {
      set key "functional, $unit"
    }
    if {$class eq "scan link"} {
      set key "scan link, [lindex $detail 0]"
    }
    lappend keys $key
  }
  set keys [lsort -unique $keys]
  dict incr class_buffers [expr {[llength $keys] == 1 ? [lindex $keys 0] : [llength $keys] ? "mixed" : "on no worst path"}]
}
foreach key [lsort [dict keys $rows]] {
  set values [dict get $rows $key]
  set spread [dict create 1 0 2 0 3 0 4+ 0]
  foreach value $values {
    dict incr spread [expr {$value >= 4 ? "4+" : $value}]
  }
  set count [expr {[dict exists $class_buffers $key] ? [dict get $class_buffers $key] : 0}]
  out [format "%-36s %8d %9.2f %6d %6d %6d %6d %6d" $key [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [dict get $spread 1] [dict get $spread 2] [dict get $spread 3] [dict get $spread 4+] $count]
}
foreach key {mixed "on no worst path"} {
  if {[dict exists $class_buffers $key]} {
    out [format "%-36s %8s %9s %6s %6s %6s %6s %6d" $key - - - - - - [dict get $class_buffers $key]]
  }
}
out ""

out "3. Scan links without their buffers"
out ""
out "Hold slack with the buffers' delay taken out and an estimated direct"
out "wire put in, in ps. Same leaf means one leaf buffer"
out "drives both flops, one gate that their nearest common cell lies below"
out "a clock gate, branches that it does not. Level counts from the clock"
out "port. Skew is the capture clock less the launch clock and less the"
out "reconvergence credit (median over the links)."
out ""
out [format "%-14s %6s %6s %8s %8s %8s %8s %8s %8s %8s %8s %8s" Relation Level Links \
  "Min FF" "Med FF" "Max FF" "Min SS" "Med SS" "Max SS" ">=0 both" ">=8 both" "Skew FF"]
set groups [dict create]
foreach link $links {
  lassign $link name relation level
  dict lappend groups [list $relation all] $name
  if {$relation ne "same_leaf"} {
    dict lappend groups [list $relation $level] $name
  }
}
foreach key [lsort -dictionary [dict keys $groups]] {
  set names [dict get $groups $key]
  set fast [lmap name $names { dict get $direct $name fast }]
  set slow [lmap name $names { dict get $direct $name slow }]
  set skew [lmap name $names { dict get $direct $name skew_fast }]
  set free 0
  set margin 0
  foreach name $names {
    if {[dict get $direct $name fast] >= 0 && [dict get $direct $name slow] >= 0} {
      incr free
    }
    if {[dict get $direct $name fast] >= 8 && [dict get $direct $name slow] >= 8} {
      incr margin
    }
  }
  out [format "%-14s %6s %6d %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %8d %8d %8.2f" {*}$key [llength $names] \
    [tcl::mathfunc::min {*}$fast] [median $fast] [tcl::mathfunc::max {*}$fast] \
    [tcl::mathfunc::min {*}$slow] [median $slow] [tcl::mathfunc::max {*}$slow] $free $margin [median $skew]]
}
set spare [dict create 0 0 8 0]
foreach link $links {
  set name [lindex $link 0]
  foreach limit {0 8} {
    if {[dict get $direct $name fast] >= $limit && [dict get $direct $name slow] >= $limit} {
      dict incr spare $limit [dict get $path_holds $name]
    }
  }
}
out ""
out "Hold buffers on the worst paths of the links that would keep 0 ps without"
out "them at both corners: [dict get $spare 0]; that would keep 8 ps: [dict get $spare 8]."
set in_shift 0
foreach link $links {
  if {[dict exists $direct [lindex $link 0] mode_shift_fast]} {
    incr in_shift
  }
}
out ""
out "Of the [llength $links] links, $in_shift have a hold check in the shift mode at the fast corner;"
out "the others are timed by the functional mode alone. Where both time a link,"
out "the worse slack counts."
set lengths [lmap link $links { dict get $direct [lindex $link 0] length }]
if {[llength $lengths]} {
  out ""
  out [format "Distance from QN to SI over %d links: min %.1f, median %.1f, max %.1f um" [llength $lengths] \
    [tcl::mathfunc::min {*}$lengths] [median $lengths] [tcl::mathfunc::max {*}$lengths]]
}
close $report
utl::report "Hold buffers: report written to $folder/report.txt"
