# ----------------------------------------------------------------------
# route_eco_extract.tcl: parasitics of the main routing for the route ECO
# ----------------------------------------------------------------------

# The extraction runs in a session of its own. In the session that then
# routed, the router reported 691,755 violations a third of the way through
# its first iteration, against 36 without the extraction (R13 record).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_main.spef
utl::report "Route ECO: main routing extracted"
