# ----------------------------------------------------------------------
# layer_rc.tcl: wire parasitics, with the top straps' resistance
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis. These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets route on M4 and above, whose resistance is about 40% of the
# platform's clock estimate.
set_wire_rc -clock -layer M4
