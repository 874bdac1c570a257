# ----------------------------------------------------------------------
# route_layers.tcl: global route capacity by layer
# ----------------------------------------------------------------------

# M2 carries most cell pin access, and R08 left most of its detailed
# routing violations there, while M5 and M7 stayed almost idle. Global
# route therefore keeps more M2 and M3 capacity in reserve and uses more of
# the upper layers than the platform's flat 0.25. It is set just before
# global route, so that placement keeps the platform's figures.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# Hold repair at global route works on estimated parasitics. In R11 its
# 10-ps margin left one scan link (QN to SI in the refinement bank) 1.5 ps
# short at the fast corner once extracted, both in sign-off and in the
# route ECO's own extraction, so the repair at this stage keeps 15 ps.
set ::env(HOLD_SLACK_MARGIN) 15
