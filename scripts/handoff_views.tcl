# ----------------------------------------------------------------------
# handoff_views.tcl: timing model, LEF and netlists of the macro
# ----------------------------------------------------------------------
# Run once for each corner, with CORNERS set to that corner alone: with
# several corners loaded in one session, a model of the fast corner gets
# the slow corner's clock-to-output delays.

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  puts "FAIL CORNERS must name one corner, not '$view_corner'"
  exit 1
}
set views $::env(VIEWS_DIR)
set run   $::env(VIEWS_RUN)
set spef  $::env(VIEWS_SPEF)
set write_layout [expr {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) == 1}]

# A file with a header of comment lines, then the text that a tool wrote.
proc prepend_header {file comments} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set handle [open $file w]
  puts -nonewline $handle $comments
  puts -nonewline $handle $text
  close $handle
}

# The abstract obstructs every layer over the whole outline. The PLL
# keep-out on the south edge holds no cell and no wire below M8, so the
# obstructions of those layers are cut back to the outline less the
# keep-out, which leaves the SoC room for the PLL. The keep-out is the
# floorplan's routing obstruction on M1 that touches the south edge.
proc open_keepout {lef} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1" && [$box yMin] == 0} {
      lappend keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $dbu}]
      }]
    }
  }
  if {[llength $keepout] != 1} {
    puts "FAIL [llength $keepout] keep-out obstructions on M1 at the south edge, not 1"
    exit 1
  }
  lassign [lindex $keepout 0] x0 y0 x1 y1
  set die [$block getDieArea]
  set width  [format %.3f [expr {double([$die xMax]) / $dbu}]]
  set height [format %.3f [expr {double([$die yMax]) / $dbu}]]
  set whole "     RECT  0 0 [format %g $width] [format %g $height] ;"
  set opened [join [list \
    "     RECT  0 0 [format %g $x0] [format %g $height] ;" \
    "     RECT  [format %g $x1] 0 [format %g $width] [format %g $height] ;" \
    "     RECT  [format %g $x0] [format %g $y1] [format %g $x1] [format %g $height] ;"] \n]

  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set layer ""
  set cut 0
  set out {}
  foreach line $lines {
    if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
      lappend out $line
      continue
    }
    if {$line eq $whole && $layer in {LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7}} {
      lappend out $opened
      incr cut
      continue
    }
    lappend out $line
  }
  if {$cut != 11} {
    puts "FAIL $cut layers of the abstract opened over the keep-out, not 11"
    exit 1
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "Abstract LEF: keep-out $x0 $y0 $x1 $y1 um opened on 11 layers below M8"
}

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

if {![file exists $spef]} {
  puts "FAIL no sign-off parasitics at $spef for the $view_corner corner"
  exit 1
}

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)
read_sdc $::env(DDCE_ROOT)/constraints/konya_ddce_views.sdc

# The sign-off SPEF gives its own hierarchy divider ('|'), because the
# flat instance names hold '/', and the timer must read it with that one.
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef -corner $view_corner $spef
sta::set_path_divider /

# The tree is built; the model counts from the clock pins.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

set lib $views/konya_ddce_$view_corner.lib
write_timing_model -scene $view_corner -library_name konya_ddce_$view_corner \
  -cell_name konya_ddce $lib

# The model's area is the sum of its cells. A hard macro takes its outline.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set outline_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set handle [open $lib]
set text [read $handle]
close $handle
if {![regsub {\n    area : [0-9.]+ *\n} $text "\n    area : $outline_area;\n" text]} {
  puts "FAIL no cell area in $lib"
  exit 1
}

# write_timing_model gives the supply pins as plain inputs. A hard macro's
# model gives them as pg_pin groups of their type, with a voltage map at
# the model's nominal voltage, so that an SoC flow takes them as supplies.
if {![regexp {\n  nom_voltage +: ([0-9.]+);\n} $text -> nominal]} {
  puts "FAIL no nominal voltage in $lib"
  exit 1
}
set voltage_maps {}
set supply_names {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  dict set supply_names $type $name
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set volts   [expr {$type eq "POWER" ? $nominal : "0.00"}]
  set plain "\n    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  set pg    "\n    pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : $name;\n    }\n"
  set at [string first $plain $text]
  if {$at < 0 || [string first $plain $text [expr {$at + 1}]] >= 0} {
    puts "FAIL supply pin $name is not one plain input pin in $lib"
    exit 1
  }
  set text [string replace $text $at [expr {$at + [string length $plain] - 1}] $pg]
  lappend voltage_maps "  voltage_map ($name, $volts);"
}
if {[llength $voltage_maps] != 2} {
  puts "FAIL [llength $voltage_maps] supply pins in the layout, not 2"
  exit 1
}
regsub {\n  nom_voltage +: [0-9.]+;\n} $text "&[join $voltage_maps \n]\n" text

# Related supply pins
# The writer names no supply for the signal pins. Each signal pin of the
# layout must open exactly one pin group whose first line is its
# direction, and the two related pins go below that line, ahead of the
# pin's timing groups.
if {[regexp {related_(power|ground)_pin} $text]} {
  puts "FAIL $lib already names related supply pins, which the writer did not give before"
  exit 1
}
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set signals [$bterm getName] 0
  }
}
set power  [dict get $supply_names POWER]
set ground [dict get $supply_names GROUND]
set lines [split $text \n]
set out {}
set related 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  lappend out $line
  if {![regexp {^\s*pin\s*\(} $line]} {
    continue
  }
  set next [lindex $lines [expr {$index + 1}]]
  if {![regexp {^ *pin\("([^"]+)"\) \{$} $line -> pin] ||
      ![regexp {^( +)direction : (?:input|output|inout);$} $next -> indent]} {
    puts "FAIL a pin group of $lib cannot be parsed: [string trim $line] [string trim $next]"
    exit 1
  }
  if {![dict exists $signals $pin]} {
    puts "FAIL $lib gives a pin $pin that is not a signal pin of the layout"
    exit 1
  } elseif {[dict get $signals $pin]} {
    puts "FAIL $lib gives pin $pin a second pin group"
    exit 1
  }
  dict set signals $pin 1
  lappend out $next "${indent}related_power_pin : $power ;" "${indent}related_ground_pin : $ground ;"
  incr index
  incr related
}
dict for {pin found} $signals {
  if {!$found} {
    puts "FAIL $lib has no pin group for the signal pin $pin"
    exit 1
  }
}
set text [join $out \n]
puts "Timing model: $related signal pins related to $power and $ground"

set handle [open $lib w]
puts -nonewline $handle $text
close $handle
prepend_header $lib [join [list \
  "/*" \
  " * konya_ddce_$view_corner.lib: timing model of the konya_ddce macro, $view_corner corner, mode func" \
  " * Generated by 'make views' (scripts/handoff_views.tcl) from a final layout," \
  " * timed with the parasitics that sign-off extracted ([file tail $spef]);" \
  " * the copy in views/ comes from run $run." \
  " * Arcs through the SRAMs rest on their typical-only view with a 10% derate" \
  " * and are estimates." \
  " */" \
  ""] \n]

set written [list $lib]

# ----------------------------------------------------------------------
# Abstract LEF and netlists
# ----------------------------------------------------------------------

if {$write_layout} {
  set lef $views/konya_ddce.lef
  write_abstract_lef -bloat_occupied_layers $lef
  open_keepout $lef
  prepend_header $lef [join [list \
    "# konya_ddce.lef: abstract of the konya_ddce macro" \
    "# Generated by 'make views' (scripts/handoff_views.tcl) from a final layout" \
    "# and its sign-off parasitics; the copy in views/ comes from run $run." \
    ""] \n]
  lappend written $lef

  # Tap, fill and decap cells have supply pins only. The netlist for
  # simulation leaves them out; the full one holds every placed instance.
  set block [ord::get_db_block]
  set physical {}
  set logical  {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $physical $name]} {
      dict incr physical $name
      continue
    }
    if {[dict exists $logical $name]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    dict set [expr {$signals ? "logical" : "physical"}] $name 1
  }
  dict for {name count} $physical {
    puts [format "Physical-only master %-28s %7d instances" $name $count]
  }

  write_verilog $views/konya_ddce.v
  write_verilog -remove_cells [dict keys $physical] $views/konya_ddce_sim.v
  lappend written $views/konya_ddce.v $views/konya_ddce_sim.v
}

foreach file $written {
  if {![file exists $file] || [file size $file] == 0} {
    puts "FAIL $file was not written"
    exit 1
  }
  puts "View $file: [file size $file] bytes"
}
