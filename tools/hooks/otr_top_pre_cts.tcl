# The clock schedule sets its targets as latencies on register clock pins, which the tree builder builds as skew
# only when asked to. It then removes them, so that no later stage times those pins as ideal.
source [file join [file dirname [info script]] .. .. flow otr_top pre_cts.tcl]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -latency_as_skew"
