source $::env(FLOW_COMMON_DIR)/scan_swap.tcl

# The swap makes each flop again, and the timer drops every exception whose
# objects were all among them, so the constraints are read once more.
read_sdc $::env(BANK_SDC)
