# ----------------------------------------------------------------------
# synth_units.tcl: keep the top level's units as modules
# ----------------------------------------------------------------------

# Cells are counted per unit in the netlist, so each instance under the top
# stays a module of its own.
setattr -mod -set keep_hierarchy 1 $::env(DESIGN_NAME)/c:* %M
