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
