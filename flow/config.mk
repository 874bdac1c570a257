# ----------------------------------------------------------------------
# config.mk: ORFS settings of the konya_ddce macro
# ----------------------------------------------------------------------

export DDCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------

export DESIGN_NAME     = konya_ddce
export PLATFORM        = asap7
export VERILOG_FILES   = $(sort $(wildcard $(DDCE_ROOT)/rtl/*.sv))
export SDC_FILE        = $(DDCE_ROOT)/constraints/konya_ddce_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT    = LVT SLVT

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_CANONICALIZE_TCL = $(DDCE_ROOT)/flow/synth_units.tcl
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889

# The stock full and half adders are slow at this period.
export ADDER_MAP_FILE         =

# Each lane's sine and cosine tables come out as ROMs of 512 x 13 bits,
# which map to gates.
export SYNTH_MEMORY_MAX_BITS  = 8192

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

export LAYER_PARASITICS_FILE = $(DDCE_ROOT)/flow/layer_rc.tcl
export PRE_FLOORPLAN_TCL     = $(DDCE_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL    = $(DDCE_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(DDCE_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL           = $(DDCE_ROOT)/flow/tapcell.tcl
export PDN_TCL               = $(DDCE_ROOT)/flow/pdn.tcl
export POST_PDN_TCL          = $(DDCE_ROOT)/flow/supply_check.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(DDCE_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(DDCE_ROOT)/flow/endpoint_check.tcl
export POST_DETAIL_PLACE_TCL = $(DDCE_ROOT)/flow/supply_check.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The tree is built of SLVT buffers, about 15% faster than LVT at the slow
# corner. In R16 the registers saw 457.6 ps of insertion there, over half
# the period, and each stage carries the derate into hold.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
# Leaf buffers are sized down after the tree is built (flow/cts_post.tcl):
# a leaf drives about nine registers within 60 um.
export DDCE_LEAF_BUFFER       = BUFx6f_ASAP7_75t_L
export PRE_CTS_TCL            = $(DDCE_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(DDCE_ROOT)/flow/cts_post.tcl

# Repair waits for the project's hook, which reads the constraints again
# once the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PRE_GLOBAL_ROUTE_TCL   = $(DDCE_ROOT)/flow/route_layers.tcl

# The router stops after its sixth iteration: in R10 those six took 157
# minutes and left 81 violations, all in one spot, and the iterations after
# them ran on one thread for up to an hour each. What is left goes to the
# route ECO stage (flow/route_eco.tcl).
export DETAILED_ROUTE_END_ITERATION = 6
export ROUTE_ECO_ROUNDS             = 2
export ROUTE_ECO_ITERATIONS         = 5
# The ECO repairs hold on the extracted main routing up to this margin
# (ps). The stages before it repair hold on estimated parasitics, and their
# margins left +3.4 ps at the slow corner and +4.2 ps at the fast one once
# extracted (R12, R13). In
# R14 a margin of 8 ps took sign-off hold to +5.8 ps and setup from +8.5 to
# +9.2 ps, and the nets it touched rerouted with no violation; its only
# fault was that its session did not bar the flow's don't-use cells, and
# eight HB4xp67 delay cells on scan links failed the final chain check.
# The ECO now bars them (flow/route_eco.tcl), so the margin is 8 ps: it
# leaves room for the 4 to 6 ps that a macro's hold can lose in flat
# timing at the top ('signoff help closing', asap7 at size). The ECO's
# result is kept only when it has no more violations than the main
# routing, and it stops after an hour. R15 ran it so: +6.0 ps at sign-off.
export ROUTE_ECO_HOLD_MARGIN        = 8
