# ----------------------------------------------------------------------
# hold_correlation.tcl: hold of the same endpoints at each stage
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {HOLD_STAGE HOLD_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  fail "CORNERS must name one corner, not '$::env(CORNERS)'"
}
set corner  $::env(CORNERS)
set stage   $::env(HOLD_STAGE)
set folder  $::env(HOLD_DIR)
set results $::env(RESULTS_DIR)

proc need {path} {
  if {![file exists $path]} {
    fail "no file at $path"
  }
  return $path
}

# ----------------------------------------------------------------------
# Hold paths
# ----------------------------------------------------------------------

# Worst hold path of each endpoint among the path ends given, as
# {pin {slack start cells}}, with the slack in ps and the cells of the
# data path from the endpoint back to the startpoint.
proc worst_by_endpoint {ends} {
  set found [dict create]
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "no hold slack at [get_full_name [$end pin]]"
    }
    set name [get_full_name [$end pin]]
    if {[dict exists $found $name] && [lindex [dict get $found $name] 0] <= $slack} {
      continue
    }
    set start [get_property $end startpoint]
    set cells {}
    foreach pin [[$end path] pins] {
      if {![$pin is_top_level_port]} {
        set cell [get_full_name [$pin instance]]
        if {[lindex $cells end] ne $cell} {
          lappend cells $cell
        }
      }
      if {$pin eq $start} {
        break
      }
    }
    dict set found $name [list $slack [get_full_name $start] $cells]
  }
  return $found
}

proc write_record {channel args} {
  puts $channel [join $args \t]
}

# Unannotated drivers after read_spef, and those of them that drive a load.
# The clock tree's dummy loads have open outputs and are the usual ones.
proc check_annotation {channel} {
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
    if {$pin in {"" NULL}} {
      fail "unannotated driver $name is not in the design"
    }
    if {[$pin is_top_level_port]} {
      set net [[[ord::get_db_block] findBTerm $name] getNet]
    } else {
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr loaded
    }
  }
  write_record $channel annotation $unannotated $loaded
  if {$loaded} {
    fail "$loaded drivers with loads have no extracted parasitics"
  }
}

# ----------------------------------------------------------------------
# Report of all stages
# ----------------------------------------------------------------------

set stages {tree global main final signoff}
set titles [dict create \
  tree    "after the tree, estimated" \
  global  "at global route, estimated" \
  main    "main routing, extracted" \
  final   "final, extracted" \
  signoff "final, sign-off view"]

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

# Hold margin of a stage's repair, from its log.
proc log_margin {log} {
  set channel [open [need $log]]
  set text [read $channel]
  close $channel
  set margins [regexp -all -inline {repair_timing [^\n]*-hold_margin (\S+)} $text]
  if {![llength $margins]} {
    fail "no hold repair in $log"
  }
  return "[lindex $margins end] ps"
}

if {$stage eq "table"} {
  set records [dict create]
  foreach name $stages {
    set channel [open [need $folder/$name.tsv]]
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        input      { dict set records $name input [lindex $fields 1] [lindex $fields 2] }
        annotation { dict set records $name annotation [lrange $fields 1 2] }
        summary    { dict set records $name summary [lrange $fields 1 end] }
        endpoint   { dict set records $name endpoint [lindex $fields 1] [lrange $fields 2 end] }
        absent     { dict set records $name endpoint [lindex $fields 1] absent }
        count      { dict set records $name count [lindex $fields 1] }
        default    { fail "$folder/$name.tsv: line not understood: $line" }
      }
    }
    close $channel
    if {![dict exists $records $name summary]} {
      fail "$folder/$name.tsv has no summary, so its stage did not finish"
    }
  }
  set order [dict keys [dict get $records signoff endpoint]]
  if {[llength $order] != [dict get $records signoff count]} {
    fail "$folder/signoff.tsv holds [llength $order] of its [dict get $records signoff count] endpoints"
  }
  foreach name $stages {
    foreach pin $order {
      if {![dict exists $records $name endpoint $pin]} {
        fail "$folder/$name.tsv does not give endpoint $pin"
      }
    }
  }

  set logs $::env(LOG_DIR)
  set eco_lines {}
  set channel [open [need $logs/5_2_route_eco.log]]
  while {[gets $channel line] >= 0} {
    if {[string match "Route ECO: *" $line]} {
      lappend eco_lines $line
    }
  }
  close $channel
  if {![llength $eco_lines]} {
    fail "no route ECO lines in $logs/5_2_route_eco.log"
  }
  set margins [dict create \
    tree    [log_margin $logs/4_1_cts.log] \
    global  [log_margin $logs/5_1_grt.log] \
    main    "route ECO, below" \
    final   - \
    signoff -]

  set report [open $folder/report.txt w]
  proc out {args} {
    puts $::report [join $args]
    puts [join $args]
  }

  out "Hold correlation at the $corner corner"
  out "Flow results: $results"
  out ""
  out "1. Stages"
  out ""
  out "Each stage is timed in its own session with the $corner corner alone and"
  out "propagated clocks. The flow's stages read the flow's constraints, which"
  out "leave scan_en free; the sign-off view reads the functional mode's."
  out ""
  out [format "%-8s %-20s %-20s %-32s %s" Stage Database Constraints Parasitics "Repair margin"]
  set files {}
  foreach name $stages {
    set input [dict get $records $name input]
    set parasitics [dict get $input parasitics]
    if {[file pathtype $parasitics] eq "absolute"} {
      lappend files "$name: $parasitics"
      set parasitics "extracted, [file tail $parasitics]"
    }
    out [format "%-8s %-20s %-20s %-32s %s" $name [file tail [dict get $input database]] \
      [file tail [dict get $input constraints]] $parasitics [dict get $margins $name]]
  }
  out ""
  out "Extracted parasitics:"
  foreach line $files {
    out "  $line"
  }
  if {[dict get $records signoff input origin] eq "flow"} {
    out "The sign-off command's extraction was not found, so the sign-off view reads the flow's."
  } else {
    out "The sign-off view reads the sign-off command's extraction."
  }
  out ""
  out "Route ECO log:"
  foreach line $eco_lines {
    out "  $line"
  }
  foreach name {main final signoff} {
    lassign [dict get $records $name annotation] unannotated loaded
    out "$name: $unannotated drivers without parasitics, $loaded of them with a load"
  }
  out ""

  out "2. Hold slack over all endpoints (ps)"
  out ""
  out [format "%-8s %-28s %8s %6s %6s %6s %6s" Stage "" Worst "<0" "<5" "<10" "<15"]
  foreach name $stages {
    lassign [dict get $records $name summary] worst under0 under5 under10 under15
    out [format "%-8s %-28s %8.2f %6d %6d %6d %6d" $name [dict get $titles $name] $worst $under0 $under5 $under10 $under15]
  }
  out ""

  out "3. Worst [llength $order] endpoints of the sign-off view (ps)"
  out ""
  out "An asterisk marks a stage whose worst path to the endpoint has other"
  out "cells than the sign-off view's, mostly because hold buffers were added"
  out "later. Hold buffers counts the cells named hold* on each stage's path."
  out ""
  set width [tcl::mathfunc::max 8 {*}[lmap pin $order { string length $pin }]]
  out [format "%-${width}s %9s %9s %9s %9s %9s  %s" Endpoint tree global main final signoff "Hold buffers"]
  set differences [dict create]
  foreach pin $order {
    set signoff_cells [lindex [dict get $records signoff endpoint $pin] 2]
    set row {}
    set buffers {}
    set slacks [dict create]
    foreach name $stages {
      set record [dict get $records $name endpoint $pin]
      if {$record eq "absent"} {
        lappend row [format %9s absent]
        lappend buffers -
        continue
      }
      lassign $record slack start cells
      dict set slacks $name $slack
      lappend row [format "%8.2f%s" $slack [expr {$cells eq $signoff_cells ? " " : "*"}]]
      lappend buffers [llength [lsearch -all -glob $cells hold*]]
    }
    out [format "%-${width}s %s  %s" $pin [join $row " "] [join $buffers /]]

    foreach {estimate extracted} {tree signoff global signoff main signoff final signoff tree main global main} {
      if {![dict exists $slacks $estimate] || ![dict exists $slacks $extracted]} {
        continue
      }
      set difference [expr {[dict get $slacks $estimate] - [dict get $slacks $extracted]}]
      dict lappend differences "$estimate $extracted all" $difference
      if {[lindex [dict get $records $estimate endpoint $pin] 2] eq [lindex [dict get $records $extracted endpoint $pin] 2]} {
        dict lappend differences "$estimate $extracted same" $difference
      }
    }
  }
  out ""

  out "4. Estimate minus extracted, by endpoint (ps)"
  out ""
  out "Each difference is taken per endpoint, over the endpoints above. The"
  out "second group keeps only the endpoints whose worst path has the same"
  out "cells at both stages."
  out ""
  out [format "%-18s %-6s %6s %8s %8s %8s" Stages Paths Count Min Median Max]
  foreach kind {all same} {
    foreach {estimate extracted} {tree signoff global signoff main signoff final signoff tree main global main} {
      set key "$estimate $extracted $kind"
      set label "$estimate - $extracted"
      if {![dict exists $differences $key]} {
        out [format "%-18s %-6s %6d %8s %8s %8s" $label $kind 0 - - -]
        continue
      }
      set values [dict get $differences $key]
      out [format "%-18s %-6s %6d %8.2f %8.2f %8.2f" $label $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values]]
    }
  }
  close $report
  exit 0
}

# ----------------------------------------------------------------------
# One stage
# ----------------------------------------------------------------------

# The endpoints come from the sign-off view, which must run first.
if {$stage ne "signoff"} {
  set endpoints {}
  set channel [open [need $folder/signoff.tsv]]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "endpoint"} {
      lappend endpoints [lindex $fields 1]
    }
  }
  close $channel
  if {![llength $endpoints]} {
    fail "$folder/signoff.tsv gives no endpoints"
  }
}

set output [open $folder/$stage.tsv w]

switch $stage {
  tree {
    load_design [file tail [need $results/4_cts.odb]] [file tail [need $results/4_cts.sdc]]
    estimate_parasitics -placement
    set inputs [list $results/4_cts.odb $results/4_cts.sdc "estimated, placement"]
  }
  global {
    load_design [file tail [need $results/5_1_grt.odb]] [file tail [need $results/5_1_grt.sdc]]
    estimate_parasitics -global_routing
    set inputs [list $results/5_1_grt.odb $results/5_1_grt.sdc "estimated, global routing"]
  }
  main {
    # The route ECO keeps the main routing as 5_2_route_main.odb only when
    # it replaces it.
    set database 5_2_route_main.odb
    if {![file exists $results/$database]} {
      set database 5_2_route.odb
    }
    set spef [need $::env(HOLD_MAIN_SPEF)]
    load_design [file tail [need $results/$database]] [file tail [need $results/5_1_grt.sdc]]
    read_spef $spef
    set inputs [list $results/$database $results/5_1_grt.sdc $spef]
    check_annotation $output
  }
  final {
    set spef [need $results/6_final.spef]
    load_design [file tail [need $results/6_final.odb]] [file tail [need $results/6_final.sdc]]
    read_spef $spef
    set inputs [list $results/6_final.odb $results/6_final.sdc $spef]
    check_annotation $output
  }
  signoff {
    set spef $results/6_final.spef
    set origin flow
    if {[info exists ::env(HOLD_SIGNOFF_SPEF)] && [file exists $::env(HOLD_SIGNOFF_SPEF)]} {
      set spef $::env(HOLD_SIGNOFF_SPEF)
      set origin signoff
    }
    need $spef
    write_record $output input origin $origin
    set constraints [need $::env(DDCE_ROOT)/constraints/konya_ddce_func.sdc]
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db [need $results/6_final.odb]

    # The parasitics are read before the constraints, so that the port
    # budgets count from the extracted clock arrival, and again after them,
    # because the timer keeps the reduced net models that the arrival search
    # built, which the constraints' loads then do not reach.
    read_spef $spef
    set ::clock_tree_built 1
    source $constraints
    read_spef $spef
    set inputs [list $results/6_final.odb $constraints $spef]
    check_annotation $output
  }
  default {
    fail "unknown stage $stage"
  }
}

lassign $inputs database constraints parasitics
write_record $output input database $database
write_record $output input constraints $constraints
write_record $output input parasitics $parasitics

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

# ----------------------------------------------------------------------
# All endpoints under 15 ps
# ----------------------------------------------------------------------

set near [worst_by_endpoint [find_timing_paths -path_delay min -group_path_count 10000000 \
  -endpoint_path_count 1 -slack_max 15]]
set worst [worst_slack -min]
if {![string is double -strict $worst] || abs($worst) > 1e6} {
  fail "no worst hold slack"
}
set counts [dict create 0 0 5 0 10 0 15 0]
dict for {pin record} $near {
  foreach limit [dict keys $counts] {
    if {[lindex $record 0] < $limit} {
      dict incr counts $limit
    }
  }
}
write_record $output summary [format %.3f $worst] {*}[dict values $counts]

# ----------------------------------------------------------------------
# Endpoints of the sign-off view
# ----------------------------------------------------------------------

if {$stage eq "signoff"} {
  set count 20
  if {[info exists ::env(HOLD_COUNT)]} {
    set count $::env(HOLD_COUNT)
  }
  if {![string is integer -strict $count] || $count < 1} {
    fail "HOLD_COUNT is not a positive whole number: $count"
  }
  set worst_ends [worst_by_endpoint [find_timing_paths -path_delay min -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]]
  set ranked [lsort -real -index 1 [lsort -index 0 [lmap {pin record} $worst_ends { list $pin [lindex $record 0] }]]]
  set ranked [lrange $ranked 0 $count-1]
  write_record $output count [llength $ranked]
  foreach item $ranked {
    set pin [lindex $item 0]
    write_record $output endpoint $pin {*}[dict get $worst_ends $pin]
  }
} else {
  foreach name $endpoints {
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL}} {
      write_record $output absent $name
      continue
    }
    set found [worst_by_endpoint [find_timing_paths -to $pin -path_delay min -group_path_count 100 \
      -endpoint_path_count 1]]
    if {![dict exists $found $name]} {
      fail "no hold path ends at $name in stage $stage"
    }
    write_record $output endpoint $name {*}[dict get $found $name]
  }
}

close $output
utl::report "Hold correlation: stage $stage written to $folder/$stage.tsv"
