# ----------------------------------------------------------------------
# konya_ddce_flow.sdc: implementation constraints for the flow
# ----------------------------------------------------------------------

source $::env(DDCE_ROOT)/constraints/konya_ddce_func.sdc

# Leave scan_en free in the flow, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# scan_en never changes in functional operation, where the functional mode
# holds it low by case analysis, and the shift mode times it at 4 ns. Its
# setup at the core period is no requirement, so it is dropped here rather
# than met by a scan enable tree built for 889 ps.
set_false_path -setup -from [get_ports scan_en]
