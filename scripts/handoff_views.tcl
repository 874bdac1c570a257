# ----------------------------------------------------------------------
# handoff_views.tcl: abstract LEF and timing model of the routed macro
# ----------------------------------------------------------------------
# Run once for each corner, with CORNERS set to that corner alone: with
# several corners loaded in one session, a model of the fast corner gets
# the slow corner's clock-to-output delays. Writes into $VIEWS_DIR the
# Liberty timing model of the corner, timed with the final layout's
# extracted parasitics and constraints/konya_ddce_views.sdc, and, with
# VIEWS_LEF=1, the abstract LEF.

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  puts "FAIL CORNERS must name one corner, not '$view_corner'"
  exit 1
}
set views $::env(VIEWS_DIR)
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(DDCE_ROOT)/constraints/konya_ddce_views.sdc

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  puts "FAIL no parasitics at $spef"
  exit 1
}
read_spef -corner $view_corner $spef

# The tree is built; the model counts from the clock pins.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set lib $views/konya_ddce_$view_corner.lib
write_timing_model -scene $view_corner -library_name konya_ddce_$view_corner \
  -cell_name konya_ddce $lib

if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) == 1} {
  write_abstract_lef -bloat_occupied_layers $views/konya_ddce.lef
}

# Each view must exist and name the macro and its clock ports.
set written [list $lib]
if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) == 1} {
  lappend written $views/konya_ddce.lef
}
foreach file $written {
  if {![file exists $file]} {
    puts "FAIL $file was not written"
    exit 1
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach word {konya_ddce core_clk ring_clk m_axis_tvalid} {
    if {[string first $word $text] < 0} {
      puts "FAIL $file does not name $word"
      exit 1
    }
  }
  puts "View $file: [file size $file] bytes"
}
