# ----------------------------------------------------------------------
# konya_ddce_views.sdc: constraints for the macro's Liberty timing models
# ----------------------------------------------------------------------
# The timing models are written from the routed macro in the functional
# mode. The top that instantiates the macro applies its own drivers, loads,
# port budgets and clock uncertainty, so none of them stands here: a
# driving cell here would be counted into every arc of the model.

create_clock -name core_clk -period 889   [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# The clocks come from unrelated sources; the crossings inside the macro
# end on synchronizers and are not arcs of the model.
set_clock_groups -asynchronous -group core_clk -group ring_clk

# scan_en is left free, so that the models give its setup and hold arcs to
# the scan flops and clock gates.

# The same on-chip variation as the functional mode.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
