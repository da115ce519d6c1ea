source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl
