# Pasilla-CHZ ORFS settings

export DESIGN_NAME = pasilla_chz
export DESIGN_NICKNAME = pasilla_chz
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export FLOW_SDC = $(PROJECT_DIR)/constraints/pasilla_chz.sdc

# Pin the thread count
# Global placement and repair can differ with the thread count, so runs are
# repeated with the same number.
export NUM_CORES = 8

# Synthesis
# Yosys names some nets after the source file's path, so the files are
# given relative to the project, where the flow runs, to keep the netlist
# the same in every checkout folder.
export VERILOG_FILES ?= $(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.v)))
export SDC_FILE = $(FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 813.8
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Register file macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Repair at both corners
# SS for setup and FF for hold, with the macros' typical view in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The hold margin covers the drift from the clock-tree estimate to the
# extraction, which in run grid-220 had a 4.1 ps spread and lost more than
# 8 ps at 38 of 6,245 repaired endpoints; global-route repair takes those.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8

# Floorplan
# The core is a whole number of sites wide and rows high, with a 2.16 um
# margin to the die edge on every side.
export CORE_WIDTH ?= 220.32
export CORE_HEIGHT ?= 108.0
export CORE_AREA = 2.16 2.16 $(shell awk 'BEGIN { print 2.16 + $(CORE_WIDTH), 2.16 + $(CORE_HEIGHT) }')
export DIE_AREA = 0 0 $(shell awk 'BEGIN { print 4.32 + $(CORE_WIDTH), 4.32 + $(CORE_HEIGHT) }')
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(FLOW_DIR)/short_rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Parasitic estimate
# Per-layer values fitted to the extraction of run grid-220 replace the
# platform's for M2 to M7, their vias and the placement estimate.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_gp_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl

# Clock tree
# The tree is built from BUFx12 on M5 and above. Timing is repaired in
# POST_CTS_TCL, after the macros are back on the tree and the SDC has been
# read again.
export MIN_CLK_ROUTING_LAYER = M5
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Routing and final report
# Signals stay on M2 to M7, as set for the floorplan. The register tree's
# entry is moved before global routing, in PRE_GLOBAL_ROUTE_TCL, and timing
# is repaired once more on the rerouted nets in POST_GLOBAL_ROUTE_TCL.
# Detailed routing stops after 30 passes: in run slice-220 one M3 spacing
# marker stood from pass 21 to pass 53, and what is left goes to the ECO.
export DETAILED_ROUTE_END_ITERATION = 30
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl

# Rerun a stage when its own script changes
# The flow targets first give every script, constraint and RTL file whose
# content is unchanged its recorded date back (flow/input_dates.sh), so these
# rules follow content, not checkout dates.
FLOW_VARIANT ?= base
flow_results = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(flow_results)/2_1_floorplan.odb: $(FLOW_DIR)/scan_swap.tcl $(FLOW_SDC)
$(flow_results)/2_2_floorplan_macro.odb: $(FLOW_DIR)/floorplan.tcl
$(flow_results)/2_3_floorplan_tapcell.odb: $(FLOW_DIR)/short_rows.tcl
$(flow_results)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/pdn.tcl
$(flow_results)/3_2_place_iop.odb: $(FLOW_DIR)/pins.tcl
$(flow_results)/3_3_place_gp.odb: $(FLOW_DIR)/place_gp_post.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/release_regions.tcl $(FLOW_DIR)/parasitics.tcl $(FLOW_DIR)/layer_rc.tcl
$(flow_results)/3_4_place_resized.odb: $(FLOW_DIR)/repair_place.tcl
$(flow_results)/4_1_cts.odb: $(FLOW_DIR)/cts_pre.tcl $(FLOW_DIR)/cts_post.tcl $(FLOW_DIR)/clock_pins.tcl $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/register_tree.tcl
$(flow_results)/5_1_grt.odb: $(FLOW_DIR)/grt_pre.tcl $(FLOW_DIR)/grt_post.tcl $(FLOW_DIR)/register_tree.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/6_report.log: $(FLOW_DIR)/final_report_pre.tcl $(FLOW_DIR)/final_report_cut.tcl $(FLOW_DIR)/cut_resistance.tcl

# Rerun a stage when its settings change
# Each stamp holds the settings that its stage is the first to read. Reading
# the configuration only compares them (flow/stage_stamp.sh); where they
# differ, the stage's result gets a phony prerequisite whose recipe records
# the new settings, so that a dry run or a make that builds nothing changes
# no stamp.
stamp_settings_synth = $(ABC_CLOCK_PERIOD_IN_PS) $(CORNER) $(ASAP7_USE_VT) [$(ADDER_MAP_FILE)] $(SYNTH_ARGS) $(SYNTH_HIERARCHICAL) $(SYNTH_MINIMUM_KEEP_SIZE) $(DONT_USE_CELLS)
stamp_settings_floorplan = $(CORE_AREA) / $(DIE_AREA) / $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) / $(CORNERS)
stamp_settings_macro = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
stamp_settings_global_place = $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN) $(NUM_CORES)
stamp_settings_cts = $(MIN_CLK_ROUTING_LAYER) $(CTS_BUF_LIST) $(SKIP_CTS_REPAIR_TIMING) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN)
stamp_settings_detail_route = $(NUM_CORES) $(DETAILED_ROUTE_END_ITERATION)
stamp_stages = synth floorplan macro global_place cts detail_route
stage_stamp = $(shell $(FLOW_DIR)/stage_stamp.sh $(flow_results)/stamps/$(1) '$(strip $(stamp_settings_$(1)))')
.PHONY: $(addprefix stage_stamp_changed_,$(stamp_stages))
$(addprefix stage_stamp_changed_,$(stamp_stages)): stage_stamp_changed_%:
	@$(FLOW_DIR)/stage_stamp.sh --write $(flow_results)/stamps/$* '$(strip $(stamp_settings_$*))'
$(flow_results)/1_1_yosys_canonicalize.rtlil: $(call stage_stamp,synth)
$(flow_results)/2_1_floorplan.odb: $(call stage_stamp,floorplan)
$(flow_results)/2_2_floorplan_macro.odb: $(call stage_stamp,macro)
$(flow_results)/3_3_place_gp.odb: $(call stage_stamp,global_place)
$(flow_results)/4_1_cts.odb: $(call stage_stamp,cts)
$(flow_results)/5_2_route.odb: $(call stage_stamp,detail_route)
