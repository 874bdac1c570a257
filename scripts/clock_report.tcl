# ----------------------------------------------------------------------
# clock_report.tcl: clock arrivals of the routed design
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Extracted parasitics for each corner, as the final report writes them.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  puts "FAIL no parasitics at $spef"
  exit 1
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The arrival helpers come with the sign-off command's SDC library.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source $::env(DDCE_ROOT)/flow/clock_arrival.tcl

report_clock_offsets
report_clock_skew -setup
report_clock_skew -hold

# ----------------------------------------------------------------------
# SRAM paths
# ----------------------------------------------------------------------

# Worst setup at the slow corner and hold at the fast one, into the SRAMs'
# inputs and out of their outputs. The SRAM's view is typical only, with
# the 10% derate of the constraints, so these figures are estimates.
set rams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $rams] != 8} {
  puts "FAIL [llength $rams] SRAMs found, not 8"
  exit 1
}
set ram_inputs  [get_pins -of_objects $rams -filter "direction == input"]
set ram_outputs [get_pins -of_objects $rams -filter "direction == output"]

proc worst_path_slack {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts "FAIL no $kind path at the $corner corner for $args"
    exit 1
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

foreach {label pins option} [list into $ram_inputs -to out_of $ram_outputs -through] {
  set setup [worst_path_slack max slow $option $pins]
  set hold  [worst_path_slack min fast $option $pins]
  puts [format "SRAM paths %-7s worst setup %7.1f ps (slow)  worst hold %7.1f ps (fast)  estimate" \
    [string map {_ " "} $label] $setup $hold]
}
