# Timing is mended on the routed top with extracted parasitics. Setup aims at 30 ps, for the few ready inputs into
# the arbiter's clock gates that end the routed top under 25 ps, and without hold repair, since a round of that
# pads every end that meets hold narrowly (over 600 at this top). Hold then gets 5 ps beyond the uncertainty at
# the ends that still miss it, if any: the estimates before routing put the clock at the strips 17 ps (placement)
# and 36 ps (global routes) later at FF than extraction does, so hold was repaired there only in part.
set extract_args [list -ext_model_file $::env(RCX_RULES)]
log_cmd repair_routed_timing -setup_margin 30 -repair_args {-skip_last_gasp} -skip_hold -extract_args $extract_args
log_cmd repair_routed_timing -hold_margin 5 -hold_args {-hold_beyond 0} -extract_args $extract_args
