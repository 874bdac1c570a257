# ----------------------------------------------------------------------
# power_groups.tcl: workload power by group and of the hold buffers
# ----------------------------------------------------------------------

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

foreach name {MEASURE_OUTPUT SIGNOFF_RESULTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set folder   $::env(MEASURE_OUTPUT)
set signoff  $::env(SIGNOFF_RESULTS)
set database [need $::env(RESULTS_DIR)/6_final.odb]
set spef     [need $signoff/parasitics/TT.spef]
set activity [need $signoff/activity/activity.tcl]
set loads    [need $signoff/power/ports.sdc]
set figures  [need $signoff/report.json]

# ----------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------

# The typical libraries of the flow's two threshold flavours. The
# sign-off command reads its own copies of the sequential libraries and
# its own SRAM model for power, so those are taken from its folder, and
# the SRAMs' fixed power of the power limits is added as it adds it.
set kit $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SIMPLE_%s_TT_nldm_211120.lib.gz} {
    lappend libraries [need $kit/asap7sc7p5t_[format $group $flavour]]
  }
  lappend libraries [need $signoff/liberty$kit/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib]
}
lappend libraries [need $signoff/power/macro0.lib]

set macro_fixed_mw 2.5
set limits $::env(DDCE_ROOT)/signoff/konya_ddce.limits.toml
set channel [open [need $limits]]
set text [read $channel]
close $channel
if {![regexp -line {^macro_mw\.fakeram_256x128\s*=\s*([0-9.]+)} $text -> macro_fixed_mw]} {
  fail "no macro_mw.fakeram_256x128 in $limits"
}

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $spef
source $loads
# The activity file sets an array in the sign-off command's namespace.
namespace eval ::so {}
source $activity

# Every signal pin must carry the workload's activity.
set pins 0
set unset 0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unset
    }
  }
}
if {!$pins} {
  fail "no pins with a library view"
}
if {$unset > 0.05 * $pins} {
  fail "$unset of $pins pins have no activity from $activity"
}

# ----------------------------------------------------------------------
# Power of each instance
# ----------------------------------------------------------------------

set scene [sta::cmd_scene]
set powers {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set power [sta::instance_power $inst $scene]
  if {[llength $power] != 4} {
    fail "no power for $name"
  }
  lappend powers [list $inst $name [get_property $inst ref_name] {*}$power]
}

# Groups follow the sign-off command: SRAMs, then registers, then cells
# with a clock on an output under the functional mode's clocks, then the
# rest. The constraints are read after the power, which their port loads
# would change.
set ::clock_tree_built 1
source [need $::env(DDCE_ROOT)/constraints/konya_ddce_func.sdc]
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [string map {\\ {}} [get_full_name $inst]] 1
}
# The sign-off command's SRAM model for power gives the read arc as
# combinational, so the clock would run on through the read data. Its arcs
# are cut for the grouping alone.
foreach entry $powers {
  if {[string match fakeram* [lindex $entry 2]]} {
    set_disable_timing [lindex $entry 0]
  }
}
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [string map {\\ {}} [get_full_name [$pin instance]]] 1
  }
}
if {![dict size $clock_cells]} {
  fail "no cell drives a clock"
}

proc group_of {name cell} {
  if {[string match fakeram* $cell]} {
    return macro
  }
  if {[dict exists $::registers $name]} {
    return sequential
  }
  if {[dict exists $::clock_cells $name]} {
    return clock
  }
  return combinational
}

# Subsets of the groups, by instance name and cell.
proc subset_of {name cell group} {
  if {[regexp {(^|/)hold[0-9]+$} $name]} {
    return "hold buffers"
  }
  if {$group eq "clock"} {
    if {[string match ICG* $cell]} {
      return "clock gates"
    }
    return "clock buffers and inverters"
  }
  if {$group eq "sequential"} {
    return "registers"
  }
  return ""
}

set totals [dict create]
set table [open $folder/instances.tsv w]
puts $table [join {instance cell group internal_mw switching_mw leakage_mw total_mw} \t]
foreach entry $powers {
  lassign $entry inst name cell internal switching leakage total
  set group [group_of $name $cell]
  set subset [subset_of $name $cell $group]
  foreach key [list [list group $group] [list subset $subset] {all all}] {
    if {[lindex $key 1] eq ""} {
      continue
    }
    foreach {part value} [list internal $internal switching $switching leakage $leakage total $total] {
      accumulate totals [list $key $part] [expr {$value * 1e3}]
    }
    accumulate totals [list $key count] 1
  }
  puts $table [join [list $name $cell $group [format %.6f [expr {$internal * 1e3}]] \
    [format %.6f [expr {$switching * 1e3}]] [format %.6f [expr {$leakage * 1e3}]] [format %.6f [expr {$total * 1e3}]]] \t]
}
close $table

set rams [dict get $totals {group macro} count]
if {$rams != 8} {
  fail "$rams SRAMs found, not 8"
}
set fixed [expr {$rams * $macro_fixed_mw}]
dict set totals {group macro} total [expr {[dict get $totals {group macro} total] + $fixed}]
dict set totals {all all} total [expr {[dict get $totals {all all} total] + $fixed}]

# ----------------------------------------------------------------------
# Against the sign-off figures
# ----------------------------------------------------------------------

set channel [open $figures]
set text [read $channel]
close $channel
set reference [dict create]
foreach {key figure} {all power_mw clock clock_power_mw sequential sequential_power_mw
                      combinational combinational_power_mw macro macro_power_mw} {
  if {![regexp "\"$figure\": (\[-0-9.eE+\]+)" $text -> value]} {
    fail "no $figure in $figures"
  }
  dict set reference $key $value
}

set report [open $folder/report.txt w]
proc out {args} {
  puts $::report [join $args]
  puts [join $args]
}

out "Workload power at the typical corner, $database"
out "Parasitics $spef, activity $activity"
out "[expr {$pins - $unset}] of $pins pins carry the workload's activity"
out "SRAMs: $rams, each with $macro_fixed_mw mW of fixed power from the power limits"
out ""
out "1. Groups against the sign-off figures (mW)"
out ""
out [format "%-16s %7s %10s %10s %10s %10s %10s" Group Cells Internal Switching Leakage Total Sign-off]
set mismatch {}
foreach group {sequential combinational clock macro all} {
  set key [expr {$group eq "all" ? {all all} : [list group $group]}]
  set total [dict get $totals $key total]
  set expected [dict get $reference [expr {$group eq "all" ? "all" : $group}]]
  out [format "%-16s %7d %10.3f %10.3f %10.3f %10.3f %10.3f" $group [dict get $totals $key count] \
    [dict get $totals $key internal] [dict get $totals $key switching] [dict get $totals $key leakage] $total $expected]
  if {abs($total - $expected) > 0.01} {
    lappend mismatch "$group [format %.3f $total] mW, sign-off [format %.3f $expected] mW"
  }
}
set logic [expr {[dict get $totals {all all} total] - [dict get $totals {group macro} total]}]
out [format "%-16s %7s %10s %10s %10s %10.3f %10.3f" "logic (no SRAM)" "" "" "" "" $logic \
  [expr {[dict get $reference all] - [dict get $reference macro]}]]
out ""
if {[llength $mismatch]} {
  close $report
  fail "the groups differ from the sign-off figures by over 0.01 mW: [join $mismatch {; }]"
}

out "2. Parts of the groups (mW)"
out ""
out [format "%-28s %7s %10s %10s %10s %10s %8s %8s" Part Cells Internal Switching Leakage Total "% logic" "% all"]
foreach subset {"registers" "clock buffers and inverters" "clock gates" "hold buffers"} {
  set key [list subset $subset]
  if {![dict exists $totals $key]} {
    continue
  }
  set total [dict get $totals $key total]
  out [format "%-28s %7d %10.3f %10.3f %10.3f %10.3f %8.2f %8.2f" $subset [dict get $totals $key count] \
    [dict get $totals $key internal] [dict get $totals $key switching] [dict get $totals $key leakage] $total \
    [expr {100.0 * $total / $logic}] [expr {100.0 * $total / [dict get $totals {all all} total]}]]
}
if {![dict exists $totals {subset {hold buffers}}]} {
  close $report
  fail "no hold buffers (instances hold<N>) in the database"
}
close $report
utl::report "Power groups: report written to $folder/report.txt"
