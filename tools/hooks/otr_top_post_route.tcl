# Timing is mended on the routed top with extracted parasitics. Setup aims at 30 ps, for the few ready inputs into
# the arbiter's clock gates that end the routed top under 25 ps, and without hold repair, since a round of that
# pads every end that meets hold narrowly (over 600 at this top). Hold then gets 5 ps beyond the uncertainty at
# the ends that still miss it, if any: the estimates before routing put the clock at the strips 17 ps (placement)
# and 36 ps (global routes) later at FF than extraction does, so hold was repaired there only in part.
set extract_args [list -ext_model_file $::env(RCX_RULES)]
log_cmd repair_routed_timing -setup_margin 30 -repair_args {-skip_last_gasp} -skip_hold -extract_args $extract_args

# Flat timing counts the input budgets from the mean of every register, the banks' included, which come 12 to 19 ps
# before the top's at FF. That mean is about 9 ps earlier than the top's own, so flat timing reads hold at the input
# registers about 9 ps worse. The inputs' hold is therefore mended against a launch 10 ps earlier, and the budget
# is set back after. Only the ends that miss are mended (without that the repair padded some 1,600 inputs that met
# the margin narrowly, with 2,469 buffers), and setup keeps 30 ps, since a delay cell after the upstream ID's
# adders took the write channel's setup to +22 ps.
set ::clock_tree_built 1
source $::env(OTR_TOP_SDC)
set_input_delay {*}$clk_outside -min -10 [concat $upstream_in $memory_in $cpu_in]
log_cmd repair_routed_timing -setup_margin 30 -hold_margin 5 \
  -hold_args {-hold_beyond 0 -hold_missed_only -setup_margin 30} -extract_args $extract_args
set_input_delay {*}$clk_outside -min 0 [concat $upstream_in $memory_in $cpu_in]
