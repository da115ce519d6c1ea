source $::env(FLOW_COMMON_DIR)/scan_swap.tcl
