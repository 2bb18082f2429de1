export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = depth_engine
export DESIGN_NICKNAME = depth_engine
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT ?= base
export WORK_HOME ?= $(PROJECT_DIR)/build/flow

# inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/depth_engine.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
export NUM_CORES = 8
export OR_SEED = 1

# memories
export PDK_ROOT ?= /opt/pdk
sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
srams = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(srams),$(sram_dir)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(srams),$(sram_dir)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(srams),$(sram_dir)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(srams),$(sram_dir)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(srams),$(sram_dir)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# pins come from the floorplan script, not from the pad ring
export LOAD_ADDITIONAL_FILES = 0

# floorplan
export DIE_AREA = $(shell cat $(FLOORPLAN_DIR)/die_area 2>/dev/null)
export CORE_AREA = $(shell cat $(FLOORPLAN_DIR)/core_area 2>/dev/null)
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/floorplan_write.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_write.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
export SCAN_CHAINS_CLK = 7
export SCAN_CHAINS_PCLK = 1

# clock tree
# Liberty limits every net to a fanout of 8, clock nets too. The memories' clock pins are tapped after the
# tree, 1.0 ns ahead of the registers at the slow corner, and the port budgets are read again from the
# built tree before timing repair, so the flow's own repair after the tree is skipped.
# Leaves aim at a slew of 0.18 ns at the slow corner (about 0.13 ns at the typical one, against sign-off's
# 0.15 ns), which lets a small cell drive a full cluster of 8. The skew bound leaves the own check (0.22 ns)
# about 40 ps.
export CTS_ARGS = -sink_clustering_size 8 -max_slew 0.18 -max_skew 0.10
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export SRAM_CLOCK_ADVANCE = 1.0
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export HOLD_SLACK_MARGIN = 0.1
# the flow sees nominal wire capacitance, while sign-off extracts 12% more at the slow corner
export CAP_MARGIN = 15

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_report.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_CELLS = sg13g2_decap_4

# ECO on the routed database, with the sign-off corners' wire capacitance
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export ECO_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
export ECO_SCALE_SLOW = 1.12
export ECO_SCALE_FAST = 0.88
export ECO_HOLD_MARGIN = 0.02

# finishing; the decap cells went in before detailed routing, and what is left of the rows takes plain fill cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# metal fill on Metal1 to TopMetal1, never TopMetal2; the platform sets its own rules file, so this one overrides it
export USE_FILL = 1
override export FILL_CONFIG = $(FLOW_DIR)/fill.json
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# a changed hook reruns its own stage, and a changed setting the whole layout
flow_results = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(flow_results)/2_1_floorplan.odb: $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/tracks.tcl \
  $(FLOW_DIR)/routing_layers.tcl $(FLOORPLAN_DIR)/die_area $(FLOW_DIR)/config.mk
$(flow_results)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/floorplan_write.tcl
$(flow_results)/3_1_place_gp_skip_io.odb: $(FLOW_DIR)/scan_stitch.tcl
$(flow_results)/3_3_place_gp.odb: $(FLOW_DIR)/global_place_write.tcl
$(flow_results)/3_5_place_dp.odb: $(FLOW_DIR)/place_report.tcl
$(flow_results)/4_1_cts.odb: $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/timing_report.tcl
$(flow_results)/5_1_grt.odb: $(FLOW_DIR)/global_route_report.tcl $(FLOW_DIR)/timing_report.tcl
$(flow_results)/5_2_route.odb: $(FLOW_DIR)/decap.tcl
$(flow_results)/5_3_fillcell.odb: $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/spef_scale.py
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/6_report.log: $(FLOW_DIR)/final_report.tcl
