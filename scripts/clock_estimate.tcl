# ----------------------------------------------------------------------
# clock_estimate.tcl: estimated against extracted clock and data delay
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

# Adds a value to a nested dictionary entry, which starts at zero.
proc accumulate {name keys value} {
  upvar $name table
  set old 0
  if {[dict exists $table {*}$keys]} {
    set old [dict get $table {*}$keys]
  }
  dict set table {*}$keys [expr {$old + $value}]
}

foreach name {MEASURE_STAGE MEASURE_OUTPUT MEASURE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set stage   $::env(MEASURE_STAGE)
set folder  $::env(MEASURE_OUTPUT)
set results $::env(RESULTS_DIR)
set constraints [need $::env(DDCE_ROOT)/constraints/konya_ddce_flow.sdc]

proc write_record {channel args} {
  puts $channel [join $args \t]
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# ----------------------------------------------------------------------
# One stage at one corner
# ----------------------------------------------------------------------

# Every stage reads the flow's constraints, which leave scan_en free, so
# that the scan links are timed at each stage, and times with on-chip
# variation and propagated clocks. The stages before routing estimate
# their parasitics as the flow did, with the project's layer figures.
if {$stage in {tree global final}} {
  if {[llength $::env(CORNERS)] != 1} {
    fail "CORNERS must name one corner, not '$::env(CORNERS)'"
  }
  # The flow's liberty reader unsets a global named corner.
  set timed_corner $::env(CORNERS)
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  set ::clock_tree_built 1

  switch $stage {
    tree {
      set database [need $results/4_cts.odb]
      read_db $database
      source $::env(LAYER_PARASITICS_FILE)
      estimate_parasitics -placement
      source $constraints
      estimate_parasitics -placement
      set parasitics "estimated, placement"
    }
    global {
      set database [need $results/5_1_grt.odb]
      read_db $database
      source $::env(LAYER_PARASITICS_FILE)
      estimate_parasitics -global_routing
      source $constraints
      estimate_parasitics -global_routing
      set parasitics "estimated, global routing"
    }
    final {
      set database [need $results/6_final.odb]
      set parasitics [need $::env(MEASURE_SPEF)/[dict get {fast FF slow SS} $timed_corner].spef]
      read_db $database
      read_spef $parasitics
      source $constraints
      read_spef $parasitics
    }
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  set output [open $folder/${stage}_$timed_corner.tsv w]
  write_record $output input database $database
  write_record $output input parasitics $parasitics
  write_record $output input constraints $constraints
  sta::worst_slack_cmd max
  set worst [worst_slack -min]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    fail "no worst hold slack"
  }
  write_record $output summary [format %.3f $worst]

  # Early and late arrival of the rising clock edge at every register and
  # SRAM clock pin.
  set early_clock [dict create]
  set late_clock  [dict create]
  set clock_pins 0
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set early [::clock_arrival::edges $vertex rise min]
    set late  [::clock_arrival::edges $vertex rise max]
    foreach clock_name {core_clk ring_clk} {
      set key [list $clock_name $timed_corner rise]
      if {[dict exists $early $key] && [dict exists $late $key]} {
        set name [get_full_name $pin]
        dict set early_clock $name [dict get $early $key]
        dict set late_clock  $name [dict get $late $key]
        write_record $output clock $name $clock_name [ps [dict get $early $key]] [ps [dict get $late $key]]
        incr clock_pins
      }
    }
  }
  if {$clock_pins < 1000} {
    fail "only $clock_pins clocked register pins"
  }

  # Worst hold path into every endpoint: slack, start pin, launch clock,
  # data arrival, capture clock, required time, and the data path's cells.
  set ends 0
  foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    if {![$end is_check]} {
      continue
    }
    set path  [$end path]
    set start [$path start_path]
    if {$start eq "NULL"} {
      continue
    }
    set start_pin [$start pin]
    set end_pin [$end pin]
    if {[$start_pin is_top_level_port]} {
      continue
    }
    set launch  [get_full_name [$start_pin instance]]/CLK
    set capture [get_full_name [$end_pin instance]]/CLK
    if {![dict exists $early_clock $launch] || ![dict exists $late_clock $capture]} {
      continue
    }
    set cells {}
    foreach pin [$path pins] {
      if {![$pin is_top_level_port]} {
        set cell [get_full_name [$pin instance]]
        if {[lindex $cells end] ne $cell} {
          lappend cells $cell
        }
      }
      if {$pin eq $start_pin} {
        break
      }
    }
    write_record $output end [get_full_name $end_pin] [ps [$end slack]] [get_full_name $start_pin] \
      [ps [dict get $early_clock $launch]] [ps [$end data_arrival_time]] [ps [dict get $late_clock $capture]] \
      [ps [$end data_required_time]] [join $cells " "]
    incr ends
  }
  write_record $output count $clock_pins $ends
  close $output
  utl::report "Clock estimate: stage $stage at $timed_corner, $clock_pins clock pins and $ends endpoints"
  exit 0
}

if {$stage ne "table"} {
  fail "unknown stage $stage"
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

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

set data [dict create]
foreach timed_corner {fast slow} {
  foreach name {tree global final} {
    set session ${name}_$timed_corner
    set channel [open [need $folder/$session.tsv]]
    set counted 0
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        input   { dict set data $session input [lindex $fields 1] [lindex $fields 2] }
        summary { dict set data $session worst [lindex $fields 1] }
        clock   { dict set data $session clock [lindex $fields 1] [lrange $fields 3 4] }
        end {
          if {[llength $fields] != 9} {
            fail "$folder/$session.tsv: line not understood: $line"
          }
          dict set data $session end [lindex $fields 1] [lrange $fields 2 end]
        }
        count { set counted [lrange $fields 1 2] }
        default { fail "$folder/$session.tsv: line not understood: $line" }
      }
    }
    close $channel
    if {$counted eq 0 || ![dict exists $data $session worst]} {
      fail "$folder/$session.tsv is incomplete, so its session did not finish"
    }
    if {[lindex $counted 0] != [dict size [dict get $data $session clock]] \
        || [lindex $counted 1] != [dict size [dict get $data $session end]]} {
      fail "$folder/$session.tsv holds other counts than its count line"
    }
  }
}

out "Estimated and extracted clock and data delay, [file normalize $results]"
out ""
out "1. Sessions"
out ""
out "Each stage and corner was timed in a session of its own, with the flow's"
out "constraints (scan_en free), on-chip variation and propagated clocks."
out ""
out [format "%-14s %-14s %-28s %10s" Session Database Parasitics "Worst hold"]
foreach timed_corner {fast slow} {
  foreach name {tree global final} {
    set session ${name}_$timed_corner
    set parasitics [dict get $data $session input parasitics]
    if {[file pathtype $parasitics] eq "absolute"} {
      set parasitics "extracted, [file tail $parasitics]"
    }
    out [format "%-14s %-14s %-28s %7.2f ps" $session [file tail [dict get $data $session input database]] \
      $parasitics [dict get $data $session worst]]
  }
}
out ""

# ----------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------

out "2. Clock arrival, estimate less extracted (ps)"
out ""
out "Over every register and SRAM clock pin that both sessions time. Early"
out "is the launch side of a hold check, late the capture side."
out ""
out [format "%-8s %-6s %-6s %7s %8s %8s %8s %8s %10s" Stage Corner Side Pins Min Median Max Mean "Final mean"]
foreach timed_corner {fast slow} {
  foreach name {tree global} {
    set estimate [dict get $data ${name}_$timed_corner clock]
    set extracted [dict get $data final_$timed_corner clock]
    foreach side {0 1} label {early late} {
      set differences {}
      set finals {}
      dict for {pin times} $estimate {
        if {[dict exists $extracted $pin]} {
          lappend differences [expr {[lindex $times $side] - [lindex [dict get $extracted $pin] $side]}]
          lappend finals [lindex [dict get $extracted $pin] $side]
        }
      }
      if {![llength $differences]} {
        fail "no clock pin in both $name and final at $timed_corner"
      }
      out [format "%-8s %-6s %-6s %7d %8.2f %8.2f %8.2f %8.2f %10.1f" $name $timed_corner $label [llength $differences] \
        [tcl::mathfunc::min {*}$differences] [median $differences] [tcl::mathfunc::max {*}$differences] \
        [mean $differences] [mean $finals]]
    }
  }
}
out ""

# ----------------------------------------------------------------------
# Hold paths split into clock and data
# ----------------------------------------------------------------------

out "3. Hold slack error split into clock and data (ps)"
out ""
out "Endpoints under 20 ps of extracted hold slack whose worst path has the"
out "same cells in both sessions. Each column is estimate less extracted."
out "Slack = launch + data - capture - check, where data runs from the launch"
out "clock pin to the endpoint and check is the required time less the"
out "capture clock (hold time, uncertainty and reconvergence credit)."
out ""
out [format "%-8s %-6s %-10s %6s %8s %8s %8s %8s %8s" Stage Corner Paths Count Slack Launch Data Capture Check]
foreach timed_corner {fast slow} {
  set extracted [dict get $data final_$timed_corner end]
  foreach name {tree global} {
    set estimate [dict get $data ${name}_$timed_corner end]
    foreach kind {all scan functional} {
      set columns [dict create slack {} launch {} data {} capture {} check {}]
      dict for {pin record} $extracted {
        lassign $record slack start launch arrival capture required cells
        if {$slack >= 20 || ![dict exists $estimate $pin]} {
          continue
        }
        set is_scan [string match */SI $pin]
        if {($kind eq "scan" && !$is_scan) || ($kind eq "functional" && $is_scan)} {
          continue
        }
        lassign [dict get $estimate $pin] e_slack e_start e_launch e_arrival e_capture e_required e_cells
        if {$e_cells ne $cells} {
          continue
        }
        dict lappend columns slack   [expr {$e_slack - $slack}]
        dict lappend columns launch  [expr {$e_launch - $launch}]
        dict lappend columns data    [expr {($e_arrival - $e_launch) - ($arrival - $launch)}]
        dict lappend columns capture [expr {$e_capture - $capture}]
        dict lappend columns check   [expr {($e_required - $e_capture) - ($required - $capture)}]
      }
      set count [llength [dict get $columns slack]]
      if {!$count} {
        out [format "%-8s %-6s %-10s %6d" $name $timed_corner $kind 0]
        continue
      }
      set row [format "%-8s %-6s %-10s %6d" $name $timed_corner "$kind med" $count]
      foreach column {slack launch data capture check} {
        append row [format " %8.2f" [median [dict get $columns $column]]]
      }
      out $row
      set row [format "%-8s %-6s %-10s %6s" "" "" "$kind max" ""]
      foreach column {slack launch data capture check} {
        set values [dict get $columns $column]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        append row [format " %8.2f" [expr {abs($high) >= abs($low) ? $high : $low}]]
      }
      out $row
    }
  }
}
out ""
out "A positive slack error is an optimistic estimate. Launch and capture"
out "errors of the same sign cancel; capture less launch is the skew error."
out ""

# ----------------------------------------------------------------------
# Routed layers and wire figures of the final layout
# ----------------------------------------------------------------------

read_db [need $results/6_final.odb]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Per-layer wire figures of the project's layer file (platform values),
# ohm and fF per um, and the estimate's own figures for each kind of net.
set layer_ohm [dict create M1 70.4175 M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311]
set layer_ff  [dict create M1 0.0 M2 0.184542 M3 0.153955 M4 0.189434 M5 0.171593 M6 0.176146 M7 0.147030]
set estimate_rc [dict create clock {20.3083 0.189434} scan {32.3151 0.173323} signal {32.3151 0.173323}]

proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set walker [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set shape  [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      dict incr lengths [[$box getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  return $lengths
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A scan-link net drives an SI pin from a scan flop's QN or a hold buffer.
proc net_kind {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  if {[$net getSigType] ne "SIGNAL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set source [$driver getInst]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      if {[[$driver getMTerm] getName] eq "QN" || [regexp {(^|/)hold[0-9]+$} [$source getName]]} {
        return scan
      }
    }
  }
  return signal
}

set by_kind [dict create]
set kind_of [dict create]
foreach net [$block getNets] {
  set kind [net_kind $net]
  if {$kind eq ""} {
    continue
  }
  set lengths [layer_lengths $net]
  if {![dict size $lengths]} {
    continue
  }
  dict set kind_of [string map {\\ {}} [$net getName]] $kind
  accumulate by_kind [list $kind nets] 1
  dict for {layer length} $lengths {
    accumulate by_kind [list $kind layer $layer] $length
  }
  accumulate by_kind [list $kind hpwl] [half_perimeter $net]
}
foreach kind {clock scan signal} {
  if {![dict exists $by_kind $kind]} {
    fail "no routed $kind nets in the final database"
  }
}

# Extracted wire capacitance and resistance of each net, summed by kind.
set spef [need $::env(MEASURE_SPEF)/SS.spef]
set channel [open $spef]
set names [dict create]
set cap_scale 1.0
set res_scale 1.0
set net ""
set section ""
set extracted [dict create]
while {[gets $channel line] >= 0} {
  set first [string index $line 0]
  if {$first ne "*" && $section ne "RES"} {
    continue
  }
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set cap_scale [expr {$value * [dict get {FF 1.0 PF 1000.0} [string toupper $unit]]}]
  } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set res_scale [expr {$value * [dict get {OHM 1.0 KOHM 1000.0} [string toupper $unit]]}]
  } elseif {$first eq "*" && [regexp {^\*([0-9]+)\s+(\S+)$} $line -> index name]} {
    dict set names *$index [string map {\\ {}} $name]
  } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> reference total]} {
    set name [expr {[dict exists $names $reference] ? [dict get $names $reference] : [string map {\\ {}} $reference]}]
    set net [expr {[dict exists $kind_of $name] ? $name : ""}]
    if {$net ne ""} {
      set kind [dict get $kind_of $net]
      accumulate extracted [list $kind cap] [expr {$total * $cap_scale}]
    }
    set section ""
  } elseif {[string match {\*RES*} $line]} {
    set section RES
  } elseif {[string match {\*END*} $line]} {
    set section ""
  } elseif {$section eq "RES" && $net ne ""} {
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $fields] != 4} {
      fail "$spef: resistor line not understood: $line"
    }
    accumulate extracted [list $kind res] [expr {[lindex $fields 3] * $res_scale}]
  }
}
close $channel
foreach kind {clock scan signal} {
  if {![dict exists $extracted $kind cap] || ![dict exists $extracted $kind res]} {
    fail "$spef gives no capacitance or resistance for the $kind nets"
  }
}

out "4. Routed wire of the final layout"
out ""
out "Length by layer (um and share) of the clock nets, the scan-link nets"
out "(a scan flop's QN or a hold buffer to an SI pin) and the other signal"
out "nets. The layer mix gives the wire figures that the platform's layer"
out "values imply. Extracted divides the extraction's wire capacitance and"
out "resistance ($spef) by the routed length. HPWL is the pins' half"
out "perimeter summed over the nets."
out ""
set layers {M1 M2 M3 M4 M5 M6 M7}
set header [format "%-8s %7s %10s" Nets Count Length]
foreach layer $layers {
  append header [format " %7s" $layer]
}
append header [format " %9s" Routed/HPWL]
out $header
foreach kind {clock scan signal} {
  set total 0
  foreach layer $layers {
    if {[dict exists $by_kind $kind layer $layer]} {
      set total [expr {$total + [dict get $by_kind $kind layer $layer]}]
    }
  }
  dict set by_kind $kind total $total
  set row [format "%-8s %7d %10.0f" $kind [dict get $by_kind $kind nets] [expr {$total / double($dbu)}]]
  foreach layer $layers {
    set length [expr {[dict exists $by_kind $kind layer $layer] ? [dict get $by_kind $kind layer $layer] : 0}]
    append row [format " %6.1f%%" [expr {100.0 * $length / $total}]]
  }
  append row [format " %9.2f" [expr {$total / double([dict get $by_kind $kind hpwl])}]]
  out $row
}
out ""
out [format "%-8s %16s %16s %16s %16s" Nets "Estimate ohm/um" "Layers ohm/um" "Extracted ohm/um" "Estimate fF/um"]
set fitted [dict create]
foreach kind {clock scan signal} {
  set total [dict get $by_kind $kind total]
  set ohm 0.0
  set ff  0.0
  foreach layer $layers {
    if {[dict exists $by_kind $kind layer $layer]} {
      set share [expr {[dict get $by_kind $kind layer $layer] / double($total)}]
      set ohm [expr {$ohm + $share * [dict get $layer_ohm $layer]}]
      set ff  [expr {$ff + $share * [dict get $layer_ff $layer]}]
    }
  }
  set microns [expr {$total / double($dbu)}]
  set extracted_ohm [expr {[dict get $extracted $kind res] / $microns}]
  set extracted_ff  [expr {[dict get $extracted $kind cap] / $microns}]
  dict set fitted $kind [list $ohm $ff $extracted_ohm $extracted_ff]
  lassign [dict get $estimate_rc $kind] estimate_ohm estimate_ff
  out [format "%-8s %16.2f %16.2f %16.2f %16.3f" $kind $estimate_ohm $ohm $extracted_ohm $estimate_ff]
}
out ""
out [format "%-8s %16s %16s" Nets "Layers fF/um" "Extracted fF/um"]
foreach kind {clock scan signal} {
  lassign [dict get $fitted $kind] ohm ff extracted_ohm extracted_ff
  out [format "%-8s %16.3f %16.3f" $kind $ff $extracted_ff]
}
close $report
utl::report "Clock estimate: report written to $folder/report.txt"
