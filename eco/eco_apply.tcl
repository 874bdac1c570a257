# ----------------------------------------------------------------------
# eco_apply.tcl: gate change on the routed final database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_START_DB ECO_CHANGES ECO_RESULT_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "$name is not set."
  }
}
set start_db  $::env(ECO_START_DB)
set start_sdc [file rootname $start_db].sdc
foreach path [list $start_db $start_sdc $::env(ECO_CHANGES)] {
  if {![file isfile $path]} {
    utl::error FLW 961 "No file at $path."
  }
}

# load_design reads from RESULTS_DIR, which points at the start's folder
# for the load only.
set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) [file dirname [file normalize $start_db]]
load_design [file tail $start_db] [file tail $start_sdc]
set ::env(RESULTS_DIR) $results
set_propagated_clock [all_clocks]

# The global route stage's capacities and hold margin
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Start record
# ----------------------------------------------------------------------

proc is_filler_master {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc is_filler {inst} {
  return [is_filler_master [$inst getMaster]]
}

proc is_signal {net} {
  return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { $iterm getName }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[is_signal $net]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
utl::report "ECO: start has [dict size $start] instances and [dict size $pins_before] signal nets"

# ----------------------------------------------------------------------
# Timing on estimated parasitics
# ----------------------------------------------------------------------

# Worst setup and hold at each corner over the design, and over the paths
# through the given pins where there are any.
proc report_slack {label pins} {
  foreach corner $::env(CORNERS) {
    set line [format "ECO timing %-8s %-5s setup %8.2f ps  hold %8.2f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    if {[llength $pins]} {
      set through {}
      foreach delay {max min} {
        set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner]
        if {[llength $paths]} {
          lappend through [format "%8.2f" [get_property [lindex $paths 0] slack]]
        } else {
          lappend through "    none"
        }
      }
      append line [format "  through the change: setup %s ps  hold %s ps" {*}$through]
    }
    utl::report $line
  }
}

# ----------------------------------------------------------------------
# Change file
# ----------------------------------------------------------------------

# One command a line, names as the database gives them:
#
#   net NAME              new signal net
#   cell INST MASTER      new instance of a library cell
#   pin INST PIN NET      INST/PIN moved onto NET
#   remove INST           instance deleted, its pins disconnected first

proc find_inst {name where} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "$where: no instance $name in the design."
  }
  return $inst
}

proc find_net {name where} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 963 "$where: no net $name in the design."
  }
  return $net
}

# A new master must be a library cell that the flow's stages may use.
proc find_master {name where} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 964 "$where: no library cell $name."
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      utl::error FLW 965 "$where: $name is on the flow's don't-use list ($pattern)."
    }
  }
  return $master
}

# The incremental global route follows every change from here on.
global_route -start_incremental

set added   {}
set removed {}
set created {}
set touched [dict create]
set changes [open $::env(ECO_CHANGES) r]
set number 0
while {[gets $changes line] >= 0} {
  incr number
  set where "$::env(ECO_CHANGES) line $number"
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $words]} {
    continue
  }
  set command [lindex $words 0]
  set count   [llength $words]
  if {$command eq "net" && $count == 2} {
    set name [lindex $words 1]
    if {[$block findNet $name] ne "NULL"} {
      utl::error FLW 966 "$where: net $name is already in the design."
    }
    odb::dbNet_create $block $name
    lappend created $name
    dict set touched $name 1
  } elseif {$command eq "cell" && $count == 3} {
    lassign $words command name master_name
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 967 "$where: instance $name is already in the design."
    }
    odb::dbInst_create $block [find_master $master_name $where] $name
    lappend added $name
  } elseif {$command eq "pin" && $count == 4} {
    lassign $words command inst_name pin_name net_name
    set inst  [find_inst $inst_name $where]
    set net   [find_net $net_name $where]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      utl::error FLW 968 "$where: instance $inst_name has no pin $pin_name."
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      utl::error FLW 969 "$where: $inst_name/$pin_name is a supply pin."
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] 1
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name 1
  } elseif {$command eq "remove" && $count == 2} {
    set name [lindex $words 1]
    set inst [find_inst $name $where]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        if {[is_signal $net]} {
          dict set touched [$net getName] 1
        }
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    if {[dict exists $start $name]} {
      lappend removed $name
    } else {
      set added [lsearch -all -inline -not -exact $added $name]
    }
  } else {
    utl::error FLW 970 "$where not understood: $line"
  }
}
close $changes

# Nets that the change leaves without any pin go.
set emptied 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  }
}

# Every net that the change touched has one driver, and every signal input
# of a new cell is connected.
set unloaded 0
dict for {name value} $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads   0
  foreach iterm [$net getITerms] {
    switch [$iterm getIoType] {
      OUTPUT  { incr drivers }
      INOUT   { incr drivers; incr loads }
      default { incr loads }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    utl::error FLW 971 "Net $name has $drivers drivers after the change."
  }
  if {$drivers == 0 && $loads > 0} {
    utl::error FLW 972 "Net $name has loads but no driver after the change."
  }
  if {$loads == 0} {
    utl::warn FLW 973 "Net $name has no load after the change."
    incr unloaded
  }
}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 974 "Input [$iterm getName] of new cell $name is not connected."
    }
  }
}
global_connect

utl::report "ECO: change file applied, [llength $added] cells added, [llength $removed] removed, [llength $created] nets created, $emptied emptied nets deleted, $unloaded nets without load"

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------

# Centre of the placed pins that share a net with the cell, or an empty
# list while none of them is placed.
proc start_location {inst} {
  set block [ord::get_db_block]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![is_signal $net]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      set box [$other_inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Bounding boxes as lists, and whether two of them overlap
proc box {inst} {
  set rect [$inst getBBox]
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Fillers around each cell are taken out, every other instance is locked,
# and the detailed placer legalizes these cells alone. A filler that no
# placed cell overlaps goes back under its own name, master and place.
proc place_cells {names} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set fillers {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      lappend fillers [list $inst [box $inst]]
    }
  }

  # Start places, cells chained behind other new cells last
  set waiting {}
  foreach name $names {
    if {![[$block findInst $name] isPlaced]} {
      lappend waiting $name
    }
  }
  while {[llength $waiting]} {
    set still {}
    foreach name $waiting {
      set inst  [$block findInst $name]
      set place [start_location $inst]
      if {[llength $place]} {
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
      } else {
        lappend still $name
      }
    }
    if {[llength $still] == [llength $waiting]} {
      utl::error FLW 975 "No placed pin shares a net with new cells [join $still {, }]."
    }
    set waiting $still
  }

  # The window grows until its fillers hold four times the cell's area.
  set taken [dict create]
  foreach name $names {
    set inst   [$block findInst $name]
    set master [$inst getMaster]
    set need   [expr {4.0 * [$master getWidth] * [$master getHeight]}]
    lassign [$inst getLocation] x y
    for {set reach [expr {2 * $dbu}]} {$reach <= 32 * $dbu} {set reach [expr {2 * $reach}]} {
      set window [list [expr {$x - $reach}] [expr {$y - $reach / 2}] [expr {$x + $reach}] [expr {$y + $reach / 2}]]
      set inside {}
      set area 0.0
      foreach filler $fillers {
        lassign $filler filler_inst filler_box
        if {[overlap $filler_box $window]} {
          lassign $filler_box x0 y0 x1 y1
          lappend inside $filler_inst
          set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
        }
      }
      if {$area >= $need} {
        break
      }
    }
    foreach filler $inside {
      dict set taken [$filler getName] [list [[$filler getMaster] getName] [$filler getLocation] \
        [$filler getOrient] [$filler getPlacementStatus] [$filler getSourceType]]
    }
  }
  dict for {name record} $taken {
    odb::dbInst_destroy [$block findInst $name]
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $names [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set boxes [lmap name $names { box [$block findInst $name] }]
  dict for {name record} $taken {
    lassign $record master_name place orient status source
    set filler [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $filler setOrient $orient
    $filler setLocation {*}$place
    set filler_box [box $filler]
    set free 1
    foreach other $boxes {
      if {[overlap $filler_box $other]} {
        set free 0
        break
      }
    }
    if {$free} {
      $filler setPlacementStatus $status
      $filler setSourceType $source
    } else {
      odb::dbInst_destroy $filler
    }
  }
  global_connect
}

place_cells $added
global_route -end_incremental

# Pins that the change connected, for the timing through it
proc change_pins {names} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [is_signal [$iterm getNet]]} {
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} {
          utl::error FLW 981 "The timer has no pin [$iterm getName]."
        }
        lappend pins $pin
      }
    }
  }
  return $pins
}

# ----------------------------------------------------------------------
# Timing repair of the new cells
# ----------------------------------------------------------------------

# Start cells are held, and so are the nets that no new cell is on, so the
# repair can only size the new cells and buffer their nets. The flow's
# stages each bar the don't-use cells themselves, and this session must
# too (flow/route_eco.tcl).
set_dont_use $::env(DONT_USE_CELLS)
set free_nets [dict create]
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set free_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# The estimate must follow every edit of the change: its callbacks, once
# set up, collect the nets that edits touch, and the repair stops with
# EST-0104 on a collection that no estimate cleared.
estimate_parasitics -global_routing
report_slack change [change_pins $added]

proc new_cells {} {
  global start
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] && ![is_filler $inst]} {
      dict set cells $name [[$inst getMaster] getName]
    }
  }
  return $cells
}

set before [new_cells]
repair_design_helper
repair_timing_helper
set after [new_cells]

# Buffers and resized new cells are legalized as the first ones were.
set buffers [expr {[dict size $after] - [dict size $before]}]
if {$after ne $before} {
  global_route -start_incremental
  place_cells [dict keys $after]
  global_route -end_incremental
}
set added [dict keys $after]

foreach net $held_nets {
  $net setDoNotTouch 0
}
dict for {name record} $start {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch [lindex $record 4]
  }
}

estimate_parasitics -global_routing
report_slack repair [change_pins $added]
utl::report "ECO: repair added $buffers buffers"

# ----------------------------------------------------------------------
# Placement check
# ----------------------------------------------------------------------

# A test case edits the design here, to see the checks below fail.
if {[info exists ::env(ECO_CASE)]} {
  source $::env(ECO_CASE)
}

filler_placement $::env(FILL_CELLS)

# Every start instance against its record, fillers counted apart
set moved       {}
set resized     {}
set removed     {}
set fillers_out {}
dict for {name record} $start {
  lassign $record master place orient
  set inst [$block findInst $name]
  set filler [is_filler_master [$db findMaster $master]]
  if {$inst eq "NULL" || ($filler && ([[$inst getMaster] getName] ne $master || [$inst getLocation] ne $place))} {
    if {$filler} {
      lappend fillers_out $name
    } else {
      lappend removed $name
    }
    continue
  }
  if {[$inst getLocation] ne $place || [$inst getOrient] ne $orient} {
    lappend moved $name
    utl::warn FLW 976 "Start instance $name moved from $place $orient to [$inst getLocation] [$inst getOrient]."
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized [list $name $master [[$inst getMaster] getName]]
  }
}
if {[llength $moved]} {
  utl::error FLW 977 "[llength $moved] start instances moved."
}
check_placement -verbose

set fillers_new 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_filler $inst] && (![dict exists $start $name] || [lsearch -exact $fillers_out $name] >= 0)} {
    incr fillers_new
  }
}
utl::report "ECO: placement legal, no start instance moved, [llength $removed] removed, [llength $resized] resized, [llength $fillers_out] start fillers taken out, $fillers_new fillers placed"

# ----------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------

# Every net whose pins changed, and every net of a new cell
set reroute [dict create]
foreach net [$block getNets] {
  if {![is_signal $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_signal $net]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: wires taken off [dict size $reroute] nets: [join [lsort [dict keys $reroute]] { }]"

# The router's own settings, as the flow's route ECO gives them
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append route_args " -droute_end_iter $::env(ROUTE_ECO_ITERATIONS) -verbose 1"

set drc_report $::env(REPORTS_DIR)/eco_apply_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -output_maze $results/maze_eco_apply.log {*}$route_args

if {![design_is_routed]} {
  utl::error FLW 978 "The design has unrouted nets after the ECO's routing."
}
if {![file isfile $drc_report]} {
  utl::error FLW 979 "The router wrote no report at $drc_report."
}
set report [open $drc_report r]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  utl::error FLW 980 "The router left $violations violations ($drc_report)."
}
utl::report "ECO: routed, no violation"

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

set result_db $::env(ECO_RESULT_DB)
file mkdir [file dirname $result_db]
write_db $result_db
file copy -force $start_sdc [file rootname $result_db].sdc

# Start cells for the except list of the frozen placement. Fillers are
# left out, since the sign-off command's frozen placement does not count
# them.
set except [open $::env(REPORTS_DIR)/eco_apply_except.txt w]
foreach name $removed {
  puts $except "$name removed"
}
foreach item $resized {
  lassign $item name from to
  puts $except "$name resized $from $to"
}
close $except

set figures [open $::env(REPORTS_DIR)/eco_apply_figures.txt w]
foreach {figure value} [list \
    cells_added   [llength $added] \
    cells_removed [llength $removed] \
    cells_resized [llength $resized] \
    cells_moved   [llength $moved] \
    nets_created  [llength $created] \
    nets_rerouted [dict size $reroute] \
    fillers_out   [llength $fillers_out] \
    fillers_new   $fillers_new] {
  puts $figures [format "%-14s %d" $figure $value]
}
close $figures
utl::report "ECO: written to $result_db"
