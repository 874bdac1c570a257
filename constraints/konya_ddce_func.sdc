# ----------------------------------------------------------------------
# konya_ddce_func.sdc: functional mode constraints
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name core_clk -period 889   [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The clocks come from unrelated sources. -allow_paths keeps the paths
# between them timed, so that the crossing bounds below apply.
set_clock_groups -asynchronous -allow_paths -group core_clk -group ring_clk

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan shift is off, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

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
# core_clk interfaces
# ----------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# sample inputs
set sample_inputs [get_ports {s0_axis_* s1_axis_*}]
set_input_delay {*}$core_outside -max 355 $sample_inputs
set_input_delay {*}$core_outside -min 0   $sample_inputs

# path records
set_input_delay  {*}$core_outside -max 440 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports m_axis_tready]
set record_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 440 $record_outputs
set_output_delay {*}$core_outside -min 0   $record_outputs

# reset, scan enable and core scan chains, at 40% of the period
set core_test_inputs [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 356 $core_test_inputs
set_input_delay {*}$core_outside -min 0   $core_test_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 356 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# ----------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

# configuration ring and its reset, whose 4.5 ns exceed 40% of the period
set ring_inputs [get_ports {ring_rst_n ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0    $ring_inputs
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ring scan chain, at 40% of the period
set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Each reset pin is sampled by its own two-flop synchronizer and may change
# in any cycle, so its hold check is dropped and its delay is only bounded.
# The outside delay counts from the registers' mean clock arrival, about
# half a core period once the tree is built, and the bound ignores only the
# capture clock. Two core periods therefore leave about one period for the
# wire to the synchronizer. The ring period holds the ring reset.
set_max_delay 1778  -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------

# Paths between the clocks end on a two-flop synchronizer or on data that a
# synchronized handshake holds steady. Bound each to one core period, so
# the data settles before the handshake is seen, and drop the hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
