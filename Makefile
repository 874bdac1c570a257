# ----------------------------------------------------------------------
# Makefile: flow and checks of the konya_ddce macro
# ----------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
WORK      ?= build/flow
override NUM_CORES := 8

RESULTS = $(WORK)/results/asap7/konya_ddce/base
LOGS    = $(WORK)/logs/asap7/konya_ddce/base
STAMPS  = $(WORK)/stamps

# The platform overwrites DONT_USE_CELLS from its own config, so the whole
# list goes on the command line. DFFHQx4 is barred because it has no scan
# twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Detailed routing runs alone and takes most of the run, so it gets twelve
# threads; every other stage runs on eight, so that two runs fit side by
# side. Both counts are fixed, since results follow the thread count.
override ROUTE_CORES := 12

ORFS_ON = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(WORK)) \
  NUM_CORES=$(1) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS       = $(call ORFS_ON,$(NUM_CORES))
ORFS_ROUTE = $(call ORFS_ON,$(ROUTE_CORES))

# A stage that runs past 45 minutes, several times its usual time, is not
# converging and is stopped. Detailed routing took 62 minutes for its first
# iteration alone at 74,000 cells (R08), so it gets five hours. The route
# ECO's router works over the whole die in its first two iterations, about
# ten minutes each on 8 threads (R13 record), so the ECO gets an hour.
STAGE_LIMIT = timeout 45m
ROUTE_LIMIT = timeout 300m
ECO_LIMIT   = timeout 60m

.PHONY: all synth floorplan global-place place cts global-route route final gds early check-floorplan \
  check-floorplan-case check-floorplan-chain-case check-vt check-final cells unit four-state scan-shift scan-shift-case clock-report \
  signoff views views-case views-commit eco-sources eco-synth eco-change eco-model eco-unit eco-final eco-gds eco-signoff eco-views-commit drc-windows drc-windows-case drc-whole drc-whole-case soc-timing soc-timing-case ci hold-buffers clock-tree clock-estimate power-groups measures-case FORCE
all: place

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------

RTL_FILES = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))

SYNTH_INPUTS = \
  $(RTL_FILES) \
  flow/synth_units.tcl \
  flow/config.mk\#Design\ and\ kit \
  flow/config.mk\#Synthesis \
  text:DONT_USE_CELLS='$(DONT_USE_CELLS)'

FLOORPLAN_INPUTS = \
  constraints/konya_ddce_func.sdc \
  constraints/konya_ddce_flow.sdc \
  flow/layer_rc.tcl \
  flow/outline.tcl \
  flow/scan_swap.tcl \
  flow/floorplan.tcl \
  flow/tapcell.tcl \
  flow/pdn.tcl \
  flow/supply_check.tcl \
  flow/config.mk\#Floorplan

PLACE_INPUTS = \
  flow/scan_stitch.tcl \
  flow/endpoint_check.tcl \
  flow/supply_check.tcl \
  flow/config.mk\#Placement

CTS_INPUTS = \
  flow/cts_pre.tcl \
  flow/cts_post.tcl \
  flow/clock_arrival.tcl \
  flow/scan_restitch.tcl \
  flow/config.mk\#Clock\ tree

ROUTE_INPUTS = \
  flow/route_layers.tcl \
  flow/route_eco_extract.tcl \
  flow/route_eco.tcl \
  flow/config.mk\#Routing\ and\ finishing

# ----------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------

synth: $(RESULTS)/1_2_yosys.v
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

$(STAMPS)/synth: FORCE
	@scripts/stamp.sh $@ $(SYNTH_INPUTS)

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth
	$(STAGE_LIMIT) $(ORFS) do-yosys-canonicalize do-yosys

$(STAMPS)/floorplan: $(RESULTS)/1_2_yosys.v FORCE
	@scripts/stamp.sh $@ $(STAMPS)/synth $(FLOORPLAN_INPUTS)

# The netlist step keeps a copy of the constraints, which is renewed here,
# so that a change of constraints restarts the flow after synthesis. A name
# that matches nothing is only a warning to the timer, so the log of the
# step that reads them is searched for one.
$(RESULTS)/1_synth.odb: $(STAMPS)/floorplan
	cp constraints/konya_ddce_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(STAGE_LIMIT) $(ORFS) do-1_synth
	test -s $(LOGS)/1_synth.log
	! grep -H 'STA-.* not found' $(LOGS)/1_synth.log

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb
	$(STAGE_LIMIT) $(ORFS) do-floorplan

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(STAMPS)/floorplan $(PLACE_INPUTS)

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place
	$(STAGE_LIMIT) $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(STAGE_LIMIT) $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	@scripts/stamp.sh $@ $(STAMPS)/place $(CTS_INPUTS)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(STAGE_LIMIT) $(ORFS) do-4_1_cts do-4_cts

$(STAMPS)/route: $(RESULTS)/4_cts.odb FORCE
	@scripts/stamp.sh $@ $(STAMPS)/cts $(ROUTE_INPUTS)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/route
	$(STAGE_LIMIT) $(ORFS) do-5_1_grt

# Detailed routing, then the route ECO on the violations that it leaves
# (flow/route_eco.tcl). An ECO that ends without its closing line, by an
# error or the time limit, leaves the main routing in place, and the flow
# goes on to the GDS, whose violations sign-off then counts.
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ROUTE_LIMIT) $(ORFS_ROUTE) do-5_2_route
	rm -f $(RESULTS)/5_2_route_main.spef
	-$(STAGE_LIMIT) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco_extract.tcl RUN_LOG_NAME_STEM=5_2_route_extract
	-$(ECO_LIMIT) $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	grep -h '^Route ECO: ' $(LOGS)/5_2_route_eco.log | tail -1 | grep -q 'nothing to do\|written to\|stands' \
	  || echo 'Route ECO did not finish: the main routing stands' | tee $(LOGS)/5_2_route_eco.status
	$(STAGE_LIMIT) $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(STAGE_LIMIT) $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(STAGE_LIMIT) $(ORFS) do-gds

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/konya_ddce.toml
PLACED_DB      = $(abspath $(RESULTS)/3_place.odb)
FLOORPLAN_DB   = $(abspath $(RESULTS)/2_floorplan.odb)
CHECK_FLOORPLAN = PLACED_DB=$(PLACED_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j $(NUM_CORES)

check-floorplan: $(RESULTS)/3_place.odb
	$(CHECK_FLOORPLAN)

# The check must fail on a record pin moved to the north edge.
check-floorplan-case: $(RESULTS)/3_place.odb
	! FLOORPLAN_CASE=$(CURDIR)/tests/cases/floorplan_moved_pin.tcl $(CHECK_FLOORPLAN) \
	  > $(WORK)/check_floorplan_case.log 2>&1
	grep -q 'FAIL port m_axis_tlast is on the north edge' $(WORK)/check_floorplan_case.log

# The check must fail on a scan flop whose scan input is cut.
check-floorplan-chain-case: $(RESULTS)/3_place.odb
	! FLOORPLAN_CASE=$(CURDIR)/tests/cases/floorplan_broken_chain.tcl $(CHECK_FLOORPLAN) \
	  > $(WORK)/check_floorplan_chain_case.log 2>&1
	grep -qF 'FAIL the SI pin of u_capture_0/port_data\[14\]$$_DFF_P_ is open' $(WORK)/check_floorplan_chain_case.log
	grep -q 'FAIL chain [0-7] does not run' $(WORK)/check_floorplan_chain_case.log

check-vt: $(RESULTS)/3_place.odb
	DB=$(PLACED_DB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_vt.tcl

# The final database against the same floorplan and scan targets, and its
# SLVT share.
FINAL_DB = $(abspath $(RESULTS)/6_final.odb)

check-final: $(RESULTS)/6_final.odb
	PLACED_DB=$(FINAL_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl
	! PLACED_DB=$(FINAL_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) FLOORPLAN_CASE=$(CURDIR)/tests/cases/floorplan_wire_in_keepout.tcl \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl > $(WORK)/check_final_wire_case.log 2>&1
	grep -q 'FAIL m_axis_tlast has a wire on M3 in the keep-out' $(WORK)/check_final_wire_case.log
	DB=$(FINAL_DB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_vt.tcl

# Register, gated-branch and SRAM clock arrivals of the routed design at
# both corners.
clock-report: $(RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl

# Hold of the functional mode's worst endpoints at sign-off, as each stage
# estimated or extracted it, at one corner (fast unless HOLD_CORNER=slow).
# Each stage is timed in a session of its own. The final view reads the
# sign-off command's extraction where a run has left it, and else the
# flow's.
HOLD_CORNER       ?= fast
HOLD_DIR          ?= build/hold_correlation
HOLD_COUNT        ?= 20
HOLD_SIGNOFF_SPEF ?= build/signoff/konya_ddce/parasitics/$(if $(filter slow,$(HOLD_CORNER)),SS,FF).spef
HOLD_MAIN_SPEF    ?= $(RESULTS)/5_2_route_main.spef
HOLD_RUN = HOLD_DIR=$(abspath $(HOLD_DIR)) HOLD_COUNT=$(HOLD_COUNT) \
  HOLD_SIGNOFF_SPEF=$(abspath $(HOLD_SIGNOFF_SPEF)) HOLD_MAIN_SPEF=$(abspath $(HOLD_MAIN_SPEF)) \
  $(call ORFS_ON,2) run CORNERS=$(HOLD_CORNER) RUN_SCRIPT=$(CURDIR)/scripts/hold_correlation.tcl

.PHONY: hold-correlation
hold-correlation: $(RESULTS)/6_final.odb
	mkdir -p $(HOLD_DIR)
	rm -f $(HOLD_DIR)/*.tsv $(HOLD_DIR)/report.txt
	for stage in signoff final main global tree table; do \
	  HOLD_STAGE=$$stage $(HOLD_RUN) RUN_LOG_NAME_STEM=hold_correlation_$$stage || exit 1; \
	done

# ----------------------------------------------------------------------
# Clock tree and hold measures
# ----------------------------------------------------------------------

# Figures of the clock tree, the hold buffers and the power groups of a
# routed design, timed as the sign-off command times it. MEASURE_SIGNOFF
# is the sign-off folder of the same database, whose extraction and
# activity they read. The flow's results are no prerequisite, so these
# targets never start the flow: a missing input stops them instead. Each
# session runs on two threads.
MEASURE_DIR     ?= build/measures
MEASURE_SIGNOFF ?= build/signoff/konya_ddce
MEASURE_RUN = MEASURE_SPEF=$(abspath $(MEASURE_SIGNOFF))/parasitics \
  SIGNOFF_RESULTS=$(abspath $(MEASURE_SIGNOFF)) \
  $(call ORFS_ON,2) run

# Hold buffers by what they repair. Each mode is timed at each corner in a
# session of its own, and a last session classifies the buffers.
HOLD_BUFFERS_DIR = $(MEASURE_DIR)/hold_buffers

hold-buffers:
	test -s $(RESULTS)/6_final.odb
	mkdir -p $(HOLD_BUFFERS_DIR)
	rm -f $(HOLD_BUFFERS_DIR)/*.tsv $(HOLD_BUFFERS_DIR)/report.txt
	for session in func_fast func_slow shift_fast shift_slow; do \
	  MEASURE_STAGE=timing MEASURE_OUTPUT=$(abspath $(HOLD_BUFFERS_DIR)) MEASURE_MODE=$${session%_*} \
	    $(MEASURE_RUN) CORNERS=$${session#*_} RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl \
	    RUN_LOG_NAME_STEM=hold_buffers_$$session || exit 1; \
	done
	MEASURE_STAGE=table MEASURE_OUTPUT=$(abspath $(HOLD_BUFFERS_DIR)) \
	  $(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers_table

# Levels, cells and insertion delay of both clock trees at both corners,
# and the uncommon stages of the worst hold paths.
CLOCK_TREE_DIR = $(MEASURE_DIR)/clock_tree

clock-tree:
	test -s $(RESULTS)/6_final.odb
	mkdir -p $(CLOCK_TREE_DIR)
	rm -f $(CLOCK_TREE_DIR)/*.tsv $(CLOCK_TREE_DIR)/report.txt
	MEASURE_OUTPUT=$(abspath $(CLOCK_TREE_DIR)) $(MEASURE_RUN) CORNERS='slow fast' \
	  RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree

# Clock arrival and data delay of the hold paths as estimated after the
# tree and at global route, against the final extraction, at each corner,
# and the routed layers and wire figures of the final layout.
CLOCK_ESTIMATE_DIR = $(MEASURE_DIR)/clock_estimate

clock-estimate:
	test -s $(RESULTS)/4_cts.odb
	test -s $(RESULTS)/5_1_grt.odb
	test -s $(RESULTS)/6_final.odb
	mkdir -p $(CLOCK_ESTIMATE_DIR)
	rm -f $(CLOCK_ESTIMATE_DIR)/*.tsv $(CLOCK_ESTIMATE_DIR)/report.txt
	for session in final_fast tree_fast global_fast final_slow tree_slow global_slow; do \
	  MEASURE_STAGE=$${session%_*} MEASURE_OUTPUT=$(abspath $(CLOCK_ESTIMATE_DIR)) \
	    $(MEASURE_RUN) CORNERS=$${session#*_} RUN_SCRIPT=$(CURDIR)/scripts/clock_estimate.tcl \
	    RUN_LOG_NAME_STEM=clock_estimate_$$session || exit 1; \
	done
	MEASURE_STAGE=table MEASURE_OUTPUT=$(abspath $(CLOCK_ESTIMATE_DIR)) \
	  $(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_estimate.tcl RUN_LOG_NAME_STEM=clock_estimate_table

# Workload power by group at the typical corner, with the sign-off
# command's extraction and activity, and the hold buffers' share.
POWER_GROUPS_DIR = $(MEASURE_DIR)/power_groups

power-groups:
	test -s $(RESULTS)/6_final.odb
	mkdir -p $(POWER_GROUPS_DIR)
	rm -f $(POWER_GROUPS_DIR)/*.tsv $(POWER_GROUPS_DIR)/report.txt
	MEASURE_OUTPUT=$(abspath $(POWER_GROUPS_DIR)) $(MEASURE_RUN) \
	  RUN_SCRIPT=$(CURDIR)/scripts/power_groups.tcl RUN_LOG_NAME_STEM=power_groups

# The measures must fail without the sign-off command's extraction.
MEASURES_CASE = $(MEASURE_DIR)/case

measures-case:
	rm -rf $(MEASURES_CASE)
	mkdir -p $(MEASURES_CASE)/signoff
	! $(MAKE) --no-print-directory hold-buffers MEASURE_DIR=$(MEASURES_CASE) MEASURE_SIGNOFF=$(MEASURES_CASE)/signoff \
	  > $(MEASURES_CASE)/hold_buffers.log 2>&1
	grep -qF 'FAIL no file at $(abspath $(MEASURES_CASE))/signoff/parasitics/FF.spef' $(MEASURES_CASE)/hold_buffers.log
	! $(MAKE) --no-print-directory power-groups MEASURE_DIR=$(MEASURES_CASE) MEASURE_SIGNOFF=$(MEASURES_CASE)/signoff \
	  > $(MEASURES_CASE)/power_groups.log 2>&1
	grep -qF 'FAIL no file at $(abspath $(MEASURES_CASE))/signoff/parasitics/TT.spef' $(MEASURES_CASE)/power_groups.log

# Edge, layer, extent and pitch of each interface's pins, the supply
# straps that are pins, and what lies in the keep-out, on the final layout.
.PHONY: pin-map
pin-map: $(RESULTS)/6_final.odb
	DB=$(FINAL_DB) $(call ORFS_ON,1) run RUN_SCRIPT=$(CURDIR)/scripts/pin_map.tcl RUN_LOG_NAME_STEM=pin_map

# Shift through every chain of the final netlist.
scan-shift: $(RESULTS)/6_final.odb
	scripts/scan_shift.sh $(RESULTS)/6_final.v build/scan_shift

# The shift check must fail on a chain link tied low and on a scan flop
# with its scan enable tied low.
scan-shift-case: $(RESULTS)/6_final.odb
	tests/cases/scan_broken_link.sh $(RESULTS)/6_final.v build/scan_shift_case

# Unit testbenches against the model and their protocols.
unit:
	scripts/unit_tests.sh build/unit

# Icarus run from unknown inputs through both resets.
four-state:
	scripts/four_state.sh build/fourstate

# Cells and area of each unit under the top, from the synthesized netlist.
cells: $(RESULTS)/1_synth.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/unit_cells.tcl

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The views are built from the final layout as the sign-off command exports
# it, with the parasitics that it extracts, so that the names of the
# database and the SPEF agree. Nothing here is a prerequisite, so the
# views never start the flow again: a missing input stops the target
# instead. VIEWS_RUN is the run whose LEF and timing models are committed
# in views/. Their headers name it, so that a rebuild gives the same text.
# The sessions are mostly single-threaded and get two threads.
VIEWS_DIR    ?= $(abspath build/views)
SIGNOFF_DIR  ?= build/signoff/konya_ddce
VIEWS_RUN    ?= R25
SIGNOFF_DB    = $(abspath $(SIGNOFF_DIR))/layout/final.odb
SIGNOFF_SPEF  = $(abspath $(SIGNOFF_DIR))/parasitics
VIEWS_INPUTS  = $(RESULTS)/6_final.gds $(SIGNOFF_DB) $(SIGNOFF_SPEF)/SS.spef $(SIGNOFF_SPEF)/FF.spef

ORFS_VIEWS  = $(call ORFS_ON,2) run VIEWS_DIR=$(VIEWS_DIR) VIEWS_RUN='$(VIEWS_RUN)' VIEWS_DB=$(SIGNOFF_DB)
CHECK_VIEWS = $(call ORFS_ON,2) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl

# A timing model for each corner, each in a session of its own; the slow
# one writes the LEF and the netlists too. Then the plain SDC of each mode.
# The SPEF is copied, because every sign-off run empties its folder.
views:
	@for file in $(VIEWS_INPUTS); do \
	  test -s $$file || { echo "views: $$file is missing; the views need the final layout and the sign-off parasitics"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	$(ORFS_VIEWS) VIEWS_LEF=1 VIEWS_SPEF=$(SIGNOFF_SPEF)/SS.spef CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=views_slow
	$(ORFS_VIEWS) VIEWS_LEF=0 VIEWS_SPEF=$(SIGNOFF_SPEF)/FF.spef CORNERS=fast \
	  RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=views_fast
	for mode in func shift; do \
	  $(ORFS_VIEWS) VIEWS_MODE=$$mode VIEWS_SPEF_SLOW=$(SIGNOFF_SPEF)/SS.spef VIEWS_SPEF_FAST=$(SIGNOFF_SPEF)/FF.spef \
	    CORNERS='slow fast' RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done
	for spef in $(SIGNOFF_SPEF)/*.spef; do \
	  cp $$spef $(VIEWS_DIR)/konya_ddce_$$(basename $$spef) || exit 1; \
	done
	ln -sfn $(abspath $(RESULTS))/6_final.gds $(VIEWS_DIR)/konya_ddce.gds
	$(CHECK_VIEWS) VIEWS_DIR=$(VIEWS_DIR) RUN_LOG_NAME_STEM=check_views

# The check must fail on a LEF without the m_axis_tlast pin, on a slow
# timing model that gives VDD as a ground pin, and on a fast one whose
# m_axis_tvalid pin has lost its related power pin.
VIEWS_CASE = $(VIEWS_DIR)_case

views-case:
	test -s $(VIEWS_DIR)/konya_ddce.lef
	rm -rf $(VIEWS_CASE)
	mkdir -p $(VIEWS_CASE)
	for file in $(VIEWS_DIR)/*; do ln -s $$file $(VIEWS_CASE)/ || exit 1; done
	rm $(VIEWS_CASE)/konya_ddce.lef
	awk '/^  PIN m_axis_tlast$$/, /^  END m_axis_tlast$$/ { next } { print }' \
	  $(VIEWS_DIR)/konya_ddce.lef > $(VIEWS_CASE)/konya_ddce.lef
	rm $(VIEWS_CASE)/konya_ddce_slow.lib
	sed 's/pg_type : primary_power;/pg_type : primary_ground;/' \
	  $(VIEWS_DIR)/konya_ddce_slow.lib > $(VIEWS_CASE)/konya_ddce_slow.lib
	rm $(VIEWS_CASE)/konya_ddce_fast.lib
	sed '/^    pin("m_axis_tvalid") {$$/,/^    }$$/ { /related_power_pin/d }' \
	  $(VIEWS_DIR)/konya_ddce_fast.lib > $(VIEWS_CASE)/konya_ddce_fast.lib
	! $(CHECK_VIEWS) VIEWS_DIR=$(VIEWS_CASE) RUN_LOG_NAME_STEM=check_views_case > $(WORK)/check_views_case.log 2>&1
	grep -qF 'FAIL pin m_axis_tlast (output) of the netlist is not in konya_ddce.lef' $(WORK)/check_views_case.log
	grep -qF "FAIL konya_ddce_slow.lib gives pg_pin VDD the type 'primary_ground', not primary_power" $(WORK)/check_views_case.log
	grep -qF 'FAIL konya_ddce_fast.lib gives pin m_axis_tvalid no related_power_pin' $(WORK)/check_views_case.log

# SoC-side port timing (Konya-DDCE Integration Notes, section 3.5), read
# from a pair of timing models, views/ by default. The case must fail on
# a fast model without the m_axis_tready pin.
SOC_TIMING_VIEWS ?= views
SOC_TIMING_CASE   = build/soc_timing_case

soc-timing:
	scripts/soc_timing.py 889 $(SOC_TIMING_VIEWS)/konya_ddce_slow.lib $(SOC_TIMING_VIEWS)/konya_ddce_fast.lib

soc-timing-case:
	mkdir -p $(SOC_TIMING_CASE)
	sed '/^    pin("m_axis_tready") {$$/,/^    }$$/d' $(SOC_TIMING_VIEWS)/konya_ddce_fast.lib > $(SOC_TIMING_CASE)/konya_ddce_fast.lib
	! scripts/soc_timing.py 889 $(SOC_TIMING_VIEWS)/konya_ddce_slow.lib $(SOC_TIMING_CASE)/konya_ddce_fast.lib > $(SOC_TIMING_CASE)/report.txt
	grep -qF 'FAIL $(SOC_TIMING_CASE)/konya_ddce_fast.lib: no pin matches m_axis_tready' $(SOC_TIMING_CASE)/report.txt

# Paths from scan_en to the SE pins of the scan flops and clock gates, in
# each mode at both corners, on a sign-off run's layout and parasitics by
# default. It reports and judges nothing. SCAN_ENABLE_SDC names another
# folder of constraints.
SCAN_ENABLE_SDC       ?= constraints
SCAN_ENABLE_DB        ?= $(SIGNOFF_DB)
SCAN_ENABLE_SPEF_SLOW ?= $(SIGNOFF_SPEF)/SS.spef
SCAN_ENABLE_SPEF_FAST ?= $(SIGNOFF_SPEF)/FF.spef
SCAN_ENABLE_RUN = $(call ORFS_ON,2) run CORNERS='slow fast' RUN_SCRIPT=$(CURDIR)/scripts/scan_enable_paths.tcl \
  SCAN_ENABLE_DB=$(abspath $(SCAN_ENABLE_DB)) SCAN_ENABLE_SPEF_SLOW=$(abspath $(SCAN_ENABLE_SPEF_SLOW)) \
  SCAN_ENABLE_SPEF_FAST=$(abspath $(SCAN_ENABLE_SPEF_FAST))

.PHONY: scan-enable
scan-enable:
	for mode in func shift; do \
	  $(SCAN_ENABLE_RUN) SCAN_ENABLE_MODE=$$mode SCAN_ENABLE_SDC=$(abspath $(SCAN_ENABLE_SDC))/konya_ddce_$$mode.sdc \
	    RUN_LOG_NAME_STEM=scan_enable_$$mode || exit 1; \
	done

# The LEF and the timing models are committed in views/, and sign-off
# compares them with the ones just built.
views-commit:
	mkdir -p views
	cp $(VIEWS_DIR)/konya_ddce.lef $(VIEWS_DIR)/konya_ddce_slow.lib $(VIEWS_DIR)/konya_ddce_fast.lib views/

# ----------------------------------------------------------------------
# DRC windows
# ----------------------------------------------------------------------

# The sign-off deck runs on a draw of the die's windows and reports how
# many, not which. drc-windows places each clip that the draws left in
# their folders on the die's grid and counts the union (scripts/
# drc_windows.py); it judges no rule. DRC_RUNS lists sign-off output
# folders, each with drc/window*.gds and report.json, of one GDS.
# PYTHON_EXE must have the klayout module. The case must fail on a draw
# whose clips are all one clip.
PYTHON_EXE ?= python3
DRC_RUNS   ?= build/signoff/konya_ddce
DRC_CASE    = build/drc_windows_case

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_RUNS)

drc-windows-case:
	rm -rf $(DRC_CASE)
	mkdir -p $(DRC_CASE)/drc
	cp $(firstword $(DRC_RUNS))/report.json $(DRC_CASE)/
	for clip in $(firstword $(DRC_RUNS))/drc/window*.gds; do \
	  ln -s $(abspath $(firstword $(DRC_RUNS)))/drc/window0.gds $(DRC_CASE)/drc/$$(basename $$clip) || exit 1; \
	done
	! $(PYTHON_EXE) scripts/drc_windows.py $(DRC_CASE) > $(DRC_CASE).log 2>&1
	grep -qF 'which another clip of $(DRC_CASE) holds' $(DRC_CASE).log

# ----------------------------------------------------------------------
# Whole-die DRC
# ----------------------------------------------------------------------

# The flow's KLayout deck on every window of the die, in place of the
# windows that the sign-off draws leave out (scripts/drc_whole.py). The
# deck reads a copy of the GDS in which each SRAM is drawn as its LEF
# pins, as the sign-off command draws it, cut into a clip of each 10-um
# window with the command's margin and nearest tap cell. It runs flat on
# DRC_THREADS clips at a time, one thread each. A clip is stopped after
# 20 minutes or at 6 GB resident, and the run at 8 GB in all. Markers in
# the rules that the sign-off command counts as stock are listed by rule
# and window, and any other marker outside the SRAM pins fails. DRC_RUNS
# gives the draws that mark windows as judged. In deep mode on the whole
# die the deck did not finish (R18), because one latch-up statement grew
# past 30 GB.
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
DRC_GDS       ?= $(RESULTS)/6_final.gds
DRC_WHOLE_DIR ?= build/drc_whole
DRC_THREADS   ?= 4
DRC_STOCK     ?= /opt/signoff/signoff/asap7.py
DRC_WHOLE = $(PYTHON_EXE) scripts/drc_whole.py --threads $(DRC_THREADS) --timeout 20 \
  --memory-per-run 6 --memory-total 8 \
  --deck $(PLATFORM_DIR)/drc/asap7.lydrc --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --stock $(DRC_STOCK) --gds $(DRC_GDS)

drc-whole:
	$(DRC_WHOLE) --out $(DRC_WHOLE_DIR) $(DRC_RUNS)

# The check must fail on a copy with two M3 wires 12 nm apart in the
# keep-out and two M5 wires 12 nm apart over an SRAM, in windows that no
# draw judged. Only the two windows of those wires are run, to save the
# 50 minutes of the whole die. A run on part of the die never passes.
DRC_WHOLE_CASE = $(DRC_WHOLE_DIR)_case
DRC_CASE_SHAPES = \
  --add 'M3 130.000 14.000 130.040 15.000' --add 'M3 130.052 14.000 130.092 15.000' \
  --add 'M5 40.008 118.000 40.032 119.000' --add 'M5 40.044 118.000 40.068 119.000'
DRC_CASE_WINDOWS = --window 13,1 --window 4,12

drc-whole-case:
	rm -rf $(DRC_WHOLE_CASE)
	! $(DRC_WHOLE) --out $(DRC_WHOLE_CASE) $(DRC_CASE_SHAPES) $(DRC_CASE_WINDOWS) $(DRC_RUNS) > $(DRC_WHOLE_CASE).log 2>&1
	grep -qF 'FAIL M3.S.1 at (130.046, 14.500) in window (13, 1), never judged, keep-out' $(DRC_WHOLE_CASE).log
	grep -qF 'FAIL M5.S.1 at (40.032, 118.500) in window (4, 12), never judged, over SRAMs' $(DRC_WHOLE_CASE).log
	grep -qE 'DRC WHOLE-DIE FAILED: [0-9]+ markers in [0-9]+ rules that are not stock' $(DRC_WHOLE_CASE)/report.txt

# ----------------------------------------------------------------------
# Release 1.2 functional ECO
# ----------------------------------------------------------------------

ECO         = build/eco
ECO_SRC     = $(ECO)/src
ECO_WORK    = $(ECO)/flow
ECO_RESULTS = $(ECO_WORK)/results/asap7/konya_ddce/base
ECO_LOGS    = $(ECO_WORK)/logs/asap7/konya_ddce/base
ECO_CONFIG  = signoff/konya_ddce_eco.toml
ECO_PATCHES = eco/rtl.patch eco/tb.patch eco/model.patch

# Copies of the frozen RTL, bench and model with the ECO's patches. A file
# of the copy is rewritten only when its content changes.
eco-sources: FORCE
	rm -rf $(ECO)/src.new
	mkdir -p $(ECO)/src.new $(ECO_SRC)
	cp -r rtl tb model $(ECO)/src.new/
	for patch in $(wildcard $(ECO_PATCHES)); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO)/src.new < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO)/src.new

# The model's tests and the sequencer's unit test on the patched copies.
# The unit test's patch applies to a copy of its folder.
ECO_UNIT = $(ECO)/unit

eco-model: eco-sources
	python3 -m unittest discover -s $(ECO_SRC)/model

eco-unit: eco-sources
	rm -rf $(ECO_UNIT)
	mkdir -p $(ECO_UNIT)/tests/unit
	cp -r tests/unit/control $(ECO_UNIT)/tests/unit/
	patch -s -p1 --no-backup-if-mismatch -d $(ECO_UNIT) < eco/unit.patch
	ln -s $(CURDIR)/scripts $(CURDIR)/tb $(ECO_UNIT)/
	RTL_DIR=$(abspath $(ECO_SRC))/rtl BUILD_DIR=$(abspath $(ECO_UNIT))/build sh $(ECO_UNIT)/tests/unit/control/run.sh

# The patched RTL through the frozen synthesis, for equiv.
ECO_SYNTH = $(ECO_RESULTS)/1_2_yosys.v
eco-synth: eco-sources
	$(MAKE) synth WORK=$(ECO_WORK) VERILOG_FILES="$(addprefix $(abspath $(ECO_SRC))/,$(RTL_FILES))"

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(ECO_WORK)) \
  NUM_CORES=$(1) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Release 1.1's final netlist, as text for eco/eco_diff.py.
$(ECO)/stamps/dump: $(RESULTS)/6_final.odb FORCE
	@scripts/stamp.sh $@ $(RESULTS)/6_final.odb eco/netlist_dump.tcl

$(ECO)/start_netlist.txt: $(ECO)/stamps/dump
	$(STAGE_LIMIT) $(call ECO_ORFS,2) run RUN_SCRIPT=$(CURDIR)/eco/netlist_dump.tcl RUN_LOG_NAME_STEM=eco_dump \
	  ECO_DUMP_DB=$(abspath $(RESULTS)/6_final.odb) ECO_DUMP=$(abspath $@)

# The gate change, counted before any layout work.
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(ECO)/stamps/change: $(ECO)/start_netlist.txt eco-synth FORCE
	@scripts/stamp.sh $@ $(ECO)/start_netlist.txt $(ECO_SYNTH) eco/eco_diff.py

$(ECO)/change.txt: $(ECO)/stamps/change
	$(STAGE_LIMIT) python3 eco/eco_diff.py --lib $(KIT_LIB) --start $(ECO)/start_netlist.txt --target $(ECO_SYNTH) \
	  --module ddce_sequencer --top konya_ddce --instance u_sequencer --prefix u_sequencer/ \
	  --change $@.new --report $(ECO)/change_report.txt
	test "$$(sed -n 's|^remove ||p' $@.new | tr / . | sort)" = \
	  "$$(sed -n 's|^except *= *\[\(.*\)\]|\1|p' $(ECO_CONFIG) | tr -d '" ' | tr , '\n' | sort)" \
	  || { echo "eco-change: the cells removed differ from the except list of $(ECO_CONFIG)"; exit 1; }
	mv $@.new $@

eco-change: $(ECO)/change.txt

ifeq ($(filter $(ECO_WORK),$(WORK))$(filter $(ECO_RESULTS),$(RESULTS)),)
# The change on release 1.1's final database: placement of the new cells
# with every start cell held, repair of the new cells alone, and routing of
# the nets that changed (eco/eco_apply.tcl). The frozen flow's last steps
# then give the final database and the GDS.
$(ECO)/stamps/apply: $(ECO)/change.txt FORCE
	@scripts/stamp.sh $@ $(ECO)/change.txt $(RESULTS)/6_final.odb eco/eco_apply.tcl flow/config.mk\#Routing\ and\ finishing

$(ECO_RESULTS)/5_route.odb: $(ECO)/stamps/apply
	mkdir -p $(ECO_RESULTS)
	$(ECO_LIMIT) $(call ECO_ORFS,$(ROUTE_CORES)) run RUN_SCRIPT=$(CURDIR)/eco/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco_apply \
	  ECO_START_DB=$(abspath $(RESULTS)/6_final.odb) ECO_CHANGES=$(abspath $(ECO)/change.txt) \
	  ECO_RESULT_DB=$(abspath $@)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(STAGE_LIMIT) $(call ECO_ORFS,$(NUM_CORES)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(STAGE_LIMIT) $(call ECO_ORFS,$(NUM_CORES)) do-gds

endif

eco-final: $(ECO_RESULTS)/6_final.odb
eco-gds: $(ECO_RESULTS)/6_final.gds

# ----------------------------------------------------------------------
# scan_en tree ECO
# ----------------------------------------------------------------------

# The flow buffers scan_en along one path across the die, about 35
# buffers deep, which misses the shift mode's budget. The ECO gives the
# buffers of that path a balanced tree of new buffers above them
# (eco/scan_enable_tree.tcl) on each routed database that is signed off,
# release 1.1's and the functional ECO's, and routes the nets that change
# (eco/eco_apply.tcl). The frozen flow's last steps then give the final
# database and the GDS. $(1) is the start's results folder, $(2) the
# ECO's folder.
SE_TREE          = build/se_tree
SE_TREE_WORK     = $(SE_TREE)/flow
SE_TREE_RESULTS  = $(SE_TREE_WORK)/results/asap7/konya_ddce/base
ECO_SE_TREE         = $(ECO)/se_tree
ECO_SE_TREE_WORK    = $(ECO_SE_TREE)/flow
ECO_SE_TREE_RESULTS = $(ECO_SE_TREE_WORK)/results/asap7/konya_ddce/base

SE_TREE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(2)/flow) \
  NUM_CORES=$(1) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

define scan_enable_eco
$(2)/stamps/change: $(1)/6_final.odb FORCE
	@scripts/stamp.sh $$@ $(1)/6_final.odb eco/scan_enable_tree.tcl

$(2)/change.txt: $(2)/stamps/change
	mkdir -p $(2)/flow
	$$(STAGE_LIMIT) $$(call SE_TREE_ORFS,2,$(2)) run RUN_SCRIPT=$$(CURDIR)/eco/scan_enable_tree.tcl \
	  RUN_LOG_NAME_STEM=se_tree_change SE_TREE_DB=$$(abspath $(1)/6_final.odb) \
	  SE_TREE_CHANGES=$$(abspath $$@).new SE_TREE_REPORT=$$(abspath $(2))/change_report.txt
	mv $$@.new $$@

$(2)/stamps/apply: $(2)/change.txt FORCE
	@scripts/stamp.sh $$@ $(2)/change.txt $(1)/6_final.odb eco/eco_apply.tcl flow/config.mk\#Routing\ and\ finishing

$(2)/flow/results/asap7/konya_ddce/base/5_route.odb: $(2)/stamps/apply
	rm -f $$@
	mkdir -p $$(dir $$@)
	$$(ECO_LIMIT) $$(call SE_TREE_ORFS,$$(ROUTE_CORES),$(2)) run RUN_SCRIPT=$$(CURDIR)/eco/eco_apply.tcl \
	  RUN_LOG_NAME_STEM=5_eco_apply ECO_START_DB=$$(abspath $(1)/6_final.odb) \
	  ECO_CHANGES=$$(abspath $(2)/change.txt) ECO_RESULT_DB=$$(abspath $$@)
	grep -q '^ECO: written to ' $(2)/flow/logs/asap7/konya_ddce/base/5_eco_apply.log

$(2)/flow/results/asap7/konya_ddce/base/6_final.odb: $(2)/flow/results/asap7/konya_ddce/base/5_route.odb
	$$(STAGE_LIMIT) $$(call SE_TREE_ORFS,$$(NUM_CORES),$(2)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(2)/flow/results/asap7/konya_ddce/base/6_final.gds: $(2)/flow/results/asap7/konya_ddce/base/6_final.odb
	$$(STAGE_LIMIT) $$(call SE_TREE_ORFS,$$(NUM_CORES),$(2)) do-gds
endef

ifeq ($(filter $(SE_TREE_WORK) $(ECO_SE_TREE_WORK) $(ECO_WORK),$(WORK))$(filter $(SE_TREE_RESULTS) $(ECO_SE_TREE_RESULTS) $(ECO_RESULTS),$(RESULTS)),)
$(eval $(call scan_enable_eco,$(RESULTS),$(SE_TREE)))
$(eval $(call scan_enable_eco,$(ECO_RESULTS),$(ECO_SE_TREE)))
endif

.PHONY: se-tree-gds eco-se-tree-gds
se-tree-gds: $(SE_TREE_RESULTS)/6_final.gds
eco-se-tree-gds: $(ECO_SE_TREE_RESULTS)/6_final.gds

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The flow's own metric reports take about two minutes a stage and judge
# nothing, so CI leaves them out.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/signoff -j $(NUM_CORES)
	$(MAKE) eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/ci/signoff_eco -j $(NUM_CORES)
	$(MAKE) eco-model eco-unit
	python3 -m unittest discover -s model
	scripts/unit_tests.sh build/ci/unit
	$(MAKE) place SKIP_REPORT_METRICS=1
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/ci/early -j $(NUM_CORES)
	$(MAKE) check-floorplan check-floorplan-case check-floorplan-chain-case check-vt

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Every check of the sign-off command on the final layout with the scan_en
# tree ECO, then the project's own scripts. Each runs whatever the others gave, and the target
# fails if any of them failed. SIGNOFF_ARGS=--record renews runs/signoff.csv.
# The views come first, from the parasitics of a run of the extraction
# alone, so that the whole run finds them to compare with views/.
SIGNOFF_ARGS ?=
VIEWS_SIGNOFF = build/signoff_views

SE_TREE_FINAL_DB = $(abspath $(SE_TREE_RESULTS)/6_final.odb)
SE_TREE_RUN      = $(call SE_TREE_ORFS,$(NUM_CORES),$(SE_TREE)) run

signoff: $(SE_TREE_RESULTS)/6_final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(VIEWS_SIGNOFF) -j $(NUM_CORES) || status=1; \
	$(MAKE) views RESULTS=$(SE_TREE_RESULTS) SIGNOFF_DIR=$(VIEWS_SIGNOFF) || status=1; \
	$(MAKE) views-case || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	scripts/signoff_figures.py build/signoff/konya_ddce/report.json || status=1; \
	scripts/scan_shift.sh $(SE_TREE_RESULTS)/6_final.v build/scan_shift || status=1; \
	tests/cases/scan_broken_link.sh $(SE_TREE_RESULTS)/6_final.v build/scan_shift_case || status=1; \
	$(MAKE) four-state || status=1; \
	PLACED_DB=$(SE_TREE_FINAL_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) $(SE_TREE_RUN) \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final || status=1; \
	! PLACED_DB=$(SE_TREE_FINAL_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) FLOORPLAN_CASE=$(CURDIR)/tests/cases/floorplan_wire_in_keepout.tcl \
	  $(SE_TREE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final_case \
	  > $(SE_TREE)/check_final_wire_case.log 2>&1 || status=1; \
	grep -q 'FAIL m_axis_tlast has a wire on M3 in the keep-out' $(SE_TREE)/check_final_wire_case.log || status=1; \
	DB=$(SE_TREE_FINAL_DB) $(SE_TREE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_vt.tcl RUN_LOG_NAME_STEM=check_vt || status=1; \
	$(SE_TREE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report || status=1; \
	$(MAKE) hold-buffers RESULTS=$(SE_TREE_RESULTS) WORK=$(SE_TREE_WORK) || status=1; \
	$(MAKE) drc-whole DRC_GDS=$(SE_TREE_RESULTS)/6_final.gds DRC_THREADS=8 || status=1; \
	$(MAKE) eco-se-tree-gds || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# The same on the functional ECO's layout with the scan_en tree ECO, with
# its own configuration, views and folders. Every step reads files that
# eco-se-tree-gds made, and starts nothing.
ECO_SIGNOFF       = build/signoff/konya_ddce_eco
ECO_VIEWS_SIGNOFF = build/eco/signoff_views
ECO_VIEWS_DIR     = $(abspath $(ECO)/views)
ECO_VIEWS_RUN    ?= R25
ECO_FINAL_DB      = $(abspath $(ECO_SE_TREE_RESULTS)/6_final.odb)
ECO_SE_TREE_RUN   = $(call SE_TREE_ORFS,$(NUM_CORES),$(ECO_SE_TREE)) run

eco-signoff:
	test -s $(ECO_SE_TREE_RESULTS)/6_final.gds
	status=0; \
	signoff run $(ECO_CONFIG) --only parasitics --out $(ECO_VIEWS_SIGNOFF) -j $(NUM_CORES) || status=1; \
	$(MAKE) views RESULTS=$(ECO_SE_TREE_RESULTS) VIEWS_DIR=$(ECO_VIEWS_DIR) SIGNOFF_DIR=$(ECO_VIEWS_SIGNOFF) \
	  VIEWS_RUN=$(ECO_VIEWS_RUN) || status=1; \
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	scripts/signoff_figures.py $(ECO_SIGNOFF)/report.json || status=1; \
	scripts/scan_shift.sh $(ECO_SE_TREE_RESULTS)/6_final.v $(ECO)/scan_shift || status=1; \
	RTL_DIR=$(abspath $(ECO_SRC))/rtl scripts/four_state.sh $(abspath $(ECO))/fourstate || status=1; \
	PLACED_DB=$(ECO_FINAL_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) $(ECO_SE_TREE_RUN) \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final || status=1; \
	DB=$(ECO_FINAL_DB) $(ECO_SE_TREE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_vt.tcl \
	  RUN_LOG_NAME_STEM=check_vt || status=1; \
	$(ECO_SE_TREE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report || status=1; \
	$(MAKE) hold-buffers RESULTS=$(ECO_SE_TREE_RESULTS) WORK=$(ECO_SE_TREE_WORK) MEASURE_SIGNOFF=$(ECO_SIGNOFF) \
	  MEASURE_DIR=$(ECO)/measures || status=1; \
	$(MAKE) drc-whole DRC_GDS=$(ECO_SE_TREE_RESULTS)/6_final.gds DRC_WHOLE_DIR=$(ECO)/drc_whole DRC_RUNS=$(ECO_SIGNOFF) \
	  DRC_THREADS=8 || status=1; \
	exit $$status

eco-views-commit:
	mkdir -p views/eco
	cp $(ECO_VIEWS_DIR)/konya_ddce.lef $(ECO_VIEWS_DIR)/konya_ddce_slow.lib $(ECO_VIEWS_DIR)/konya_ddce_fast.lib views/eco/

FORCE:
