# ----------------------------------------------------------------------
# konya_ddce_shift.sdc: scan shift mode constraints
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name core_clk -period 4000 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The clocks come from unrelated sources. -allow_paths keeps the paths
# between them timed, so that the crossing bounds below apply.
set_clock_groups -asynchronous -allow_paths -group core_clk -group ring_clk

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------

# Every port takes 40% of the shift period. scan_en is timed here and not
# held at 1, so its tree to every SE pin and clock gate test enable meets
# the same budget, and both inputs of each scan flop are timed.
set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {s0_axis_* s1_axis_* m_axis_tready core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 1600 $core_inputs
set_input_delay {*}$core_outside -min 0    $core_inputs

set core_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 1600 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------
# ring_clk ports
# ----------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_rst_n ring_in_data* ring_in_valid scan_in[7]}]
set_input_delay {*}$ring_outside -max 1600 $ring_inputs
set_input_delay {*}$ring_outside -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_data* ring_out_valid scan_out[7]}]
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Each reset pin is sampled by its own two-flop synchronizer and may change
# in any cycle. Bound it to one period of its clock, outside delay included,
# and drop its hold check.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------

# Paths between the clocks end on a two-flop synchronizer or on data that a
# synchronized handshake holds steady. The bound is the functional one,
# since the wires are the same, and the hold check is dropped.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# scan_en also reaches the flops and clock gates of the ring chain. Seen
# from ring_clk its paths are a crossing that starts 1,600 ps into the
# period, so they are bounded to one shift period in place of the 889-ps
# bound above, and their hold check is dropped with the other crossings.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
