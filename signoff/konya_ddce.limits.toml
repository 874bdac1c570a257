# ----------------------------------------------------------------------
# konya_ddce.limits.toml: specification limits of the Konya-DDCE macro
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

# Each SRAM is taken at 2.5 mW, its figure when accessed every cycle.
[power]
macro_mw.fakeram_256x128 = 2.5

[routing]
top_layer = "M7"

# ----------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------
# Port budgets by interface
# ----------------------------------------------------------------------

# sample inputs, from the decimator at the west edge
[[timing.port]]
name     = ["s0_axis_*", "s1_axis_*"]
modes    = ["func"]
input_ns = [0.0, 0.355]

# path records and their tready, to the detector across the die
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]

# configuration ring
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan and reset pins in func, and every port in shift
[[timing.port]]
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# ----------------------------------------------------------------------
# Throughput and latency from the sustained workload
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_frame_cycles"
max    = 9375

[[goal]]
figure = "bench_latency_cycles"
max    = 8600

# ----------------------------------------------------------------------
# Outline fixed at RTL freeze
# ----------------------------------------------------------------------

# 262.008 x 163.728 um (W = 1.6 H at 53% starting utilization of the
# frozen netlist) = 42,898.05 um2; the bounds allow for the figure's rounding.
[[goal]]
figure = "die_area_um2"
min    = 42897.9
max    = 42898.2
