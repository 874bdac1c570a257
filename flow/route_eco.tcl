# ----------------------------------------------------------------------
# route_eco.tcl: hold repair on extracted parasitics, and rerouting of
# the nets at the router's last violations
# ----------------------------------------------------------------------

# Detailed routing stops after a fixed number of iterations
# (DETAILED_ROUTE_END_ITERATION), since in R10 its last iterations ran on
# one thread for hours in a single spot. This stage then works on the
# routed database:
#
# 1. It reads the routed parasitics, extracted with the kit's extraction
#    rules in a session of its own (flow/route_eco_extract.tcl), for each
#    corner. Where hold slack at any corner is under
#    ROUTE_ECO_HOLD_MARGIN (ps), it repairs hold with buffers, places
#    them, and takes the wires off every net whose pins changed or whose
#    cells moved. In R11 the flow's hold margin of 10 ps at global route
#    left one scan link 1.5 ps short at sign-off.
# 2. It reads the router's violations, and takes the wires off every net
#    that they name (and every signal net of an instance that they name).
# 3. It routes the nets without wires again from their guides, in up to
#    ROUTE_ECO_ROUNDS rounds of ROUTE_ECO_ITERATIONS iterations each.
#
# The result replaces 5_2_route.odb; the main routing is kept as
# 5_2_route_main.odb, with its report. A round that stops with an error
# leaves the main routing in place, and the flow's log shows it.

source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set main_db  $results/5_2_route.odb
set main_rpt $reports/5_route_drc.rpt

foreach name {ROUTE_ECO_ROUNDS ROUTE_ECO_ITERATIONS ROUTE_ECO_HOLD_MARGIN} {
  if {![info exists ::env($name)] || ![string is integer -strict $::env($name)]} {
    utl::error FLW 950 "$name is not set to a whole number."
  }
}
if {![file exists $main_rpt]} {
  utl::error FLW 951 "No router report at $main_rpt."
}

# Violations of a router report: a list of {type sources}. Every line must
# be one of the three kinds that the router writes.
proc read_violations {path} {
  set violations {}
  set f [open $path r]
  set type ""
  set number 0
  while {[gets $f line] >= 0} {
    incr number
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      lappend violations [list $type {}]
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      if {![llength $violations]} {
        utl::error FLW 952 "$path line $number: sources before a violation."
      }
      lset violations end 1 [string trim $sources]
    } elseif {[regexp {^\s+bbox = } $line] || [string trim $line] eq ""} {
      continue
    } else {
      utl::error FLW 953 "$path line $number not understood: $line"
    }
  }
  close $f
  return $violations
}

# Nets named by the violations, by name.
proc violation_nets {block violations} {
  set nets [dict create]
  foreach violation $violations {
    foreach source [split [lindex $violation 1] " "] {
      if {$source eq ""} {
        continue
      }
      if {[regexp {^net:(.*)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          utl::error FLW 954 "Violation names net $name, which is not in the design."
        }
        dict set nets $name $net
      } elseif {[regexp {^inst:(.*)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          utl::error FLW 955 "Violation names instance $name, which is not in the design."
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  # Supply nets are special wiring, and stay.
  dict for {name net} $nets {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      dict unset nets $name
    }
  }
  return $nets
}

set violations [read_violations $main_rpt]
set main_count [llength $violations]
utl::report "Route ECO: $main_count violations after the main iterations"

load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Hold on extracted parasitics
# ----------------------------------------------------------------------

proc read_parasitics {path} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $path
  }
}

proc worst_hold {} {
  set worst ""
  foreach corner $::env(CORNERS) {
    set slack [worst_slack -min -corner $corner]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set main_spef $results/5_2_route_main.spef
if {![file exists $main_spef]} {
  utl::error FLW 957 "No parasitics of the main routing at $main_spef."
}
read_parasitics $main_spef
set hold_before [worst_hold]
utl::report [format "Route ECO: worst hold %.2f ps on the extracted main routing" $hold_before]

set changed [dict create]
if {$hold_before < $::env(ROUTE_ECO_HOLD_MARGIN)} {
  # Pins of every net and places of every cell, to find what changed.
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  set places_before [dict create]
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
  }

  # The flow's stages each bar these cells themselves, and this session
  # must too: without it the repair took HB4xp67 delay cells (R14).
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -setup_margin 0 -verbose
  detailed_placement
  check_placement

  foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set changed $name $net
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne [$inst getLocation]} {
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      dict unset changed $name
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  utl::report "Route ECO: hold repair changed or moved the pins of [dict size $changed] nets ($moved cells new or moved)"
}

# ----------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------

if {$main_count == 0 && ![dict size $changed]} {
  utl::report "Route ECO: nothing to do"
  exit 0
}

# The router's own settings, as the flow's detailed route step gives them.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append route_args " -droute_end_iter $::env(ROUTE_ECO_ITERATIONS) -verbose 1"

set count $main_count
set rpt $main_rpt
for {set round 1} {$round <= $::env(ROUTE_ECO_ROUNDS)} {incr round} {
  set nets [violation_nets $block $violations]
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "Route ECO round $round: wires taken off [dict size $nets] nets at violations"
  set rpt $reports/5_route_drc_eco$round.rpt
  detailed_route -output_drc $rpt -output_maze $results/maze_eco.log {*}$route_args
  set violations [read_violations $rpt]
  set before $count
  set count [llength $violations]
  utl::report "Route ECO round $round: $before violations before, $count after"
  if {$count == 0 || ($round > 1 && $count >= $before)} {
    break
  }
}

if {![design_is_routed]} {
  utl::error FLW 956 "The design has unrouted nets after the route ECO."
}

if {$count > $main_count} {
  utl::report "Route ECO: $main_count violations before, $count after; the main routing stands"
  exit 0
}
file rename -force $main_db $results/5_2_route_main.odb
file copy -force $main_rpt $reports/5_route_drc_main.rpt
if {$rpt ne $main_rpt} {
  file copy -force $rpt $main_rpt
}
write_db $main_db
utl::report "Route ECO: $main_count violations and [format %.2f $hold_before] ps of hold before, $count after; written to 5_2_route.odb"

# The database is written before this extraction, which changes how the
# wires are held in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $results/5_2_route_eco.spef
write_spef $eco_spef
read_parasitics $eco_spef
set hold_after [worst_hold]
utl::report [format "Route ECO: worst hold %.2f ps on the extracted ECO routing, written to 5_2_route.odb" $hold_after]
