include $(dir $(DESIGN_CONFIG))config.mk

export SDC_FILE ?= $(PROJECT_DIR)/constraints/func_160.sdc

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/grade160_global_place.tcl

# clock tree
export POST_CTS_TCL = $(FLOW_DIR)/grade160_post_cts.tcl

$(flow_results)/2_1_floorplan.odb: $(FLOW_DIR)/grade160.mk
$(flow_results)/4_1_cts.odb: $(FLOW_DIR)/grade160_post_cts.tcl
$(flow_results)/3_3_place_gp.odb: $(FLOW_DIR)/grade160_global_place.tcl $(FLOW_DIR)/tie_share.tcl \
  $(FLOW_DIR)/reset_tree.tcl
