# The router's own repair buffers nets over the hardened banks against crosstalk, which neither sign-off nor the
# specification asks for. At the top that was 26,664 buffers on 25,524 nets, so those cures are turned off. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# The hold repair after global routing estimates the clock at the strips and the spine's ends later than
# extraction does, by 36 ps at a CPU input at FF (17 ps on the placement estimate), and on that estimate it padded
# CPU inputs that meet hold once routed. After global routing it mends only misses of over 30 ps; the routed top
# gets the rest (otr_top_post_route.tcl).
set ::env(HOLD_SLACK_MARGIN) -30
proc repair_timing_helper { args } {
  log_cmd repair_timing -setup_margin 0 -hold_margin -30 -hold_missed_only {*}$args -verbose
}
