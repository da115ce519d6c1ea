# The router's own repair buffers nets over the hardened banks against crosstalk, which neither sign-off nor the
# specification asks for. At the top that was 26,664 buffers on 25,524 nets, so those cures are turned off. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# The hold repair after global routing estimates the clock at the strips and the spine's ends about 50 ps later
# than extraction does (298 ps against 246 ps at a CPU stage). With the tree's 10 ps in hand it added about 5,000
# buffers that the routed top does not need, and even at zero slack it pads the ends that meet hold narrowly:
# 709 buffers mended all 90 missing ends, and 3,800 more followed. After global routing it repairs the missing
# ends alone, to zero slack.
set ::env(HOLD_SLACK_MARGIN) 0
proc repair_timing_helper { args } {
  log_cmd repair_timing -setup_margin 0 -hold_margin 0 -hold_missed_only {*}$args -verbose
}
