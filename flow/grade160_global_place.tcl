source $::env(FLOW_DIR)/tie_share.tcl
source $::env(FLOW_DIR)/reset_tree.tcl
source $::env(FLOW_DIR)/global_place_write.tcl
