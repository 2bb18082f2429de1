include $(dir $(DESIGN_CONFIG))config.mk

export SDC_FILE ?= $(PROJECT_DIR)/constraints/func_160.sdc

$(flow_results)/2_1_floorplan.odb: $(FLOW_DIR)/grade160.mk
