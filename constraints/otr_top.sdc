# TIMING_MODE (a Tcl or environment variable) picks func, shift or flow. The flow mode has the func clocks and
# leaves scan_en and scan_mode free, so that placement and repair also see the shift paths and their hold, and
# buffer both nets.
if {[info exists ::TIMING_MODE]} {
    set mode $::TIMING_MODE
} elseif {[info exists ::env(TIMING_MODE)]} {
    set mode $::env(TIMING_MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "otr_top.sdc: TIMING_MODE must be func, shift or flow, not $mode"
}

# CLOCKS
if {$mode eq "shift"} {
    set clk_period 10000
    set pclk_period 10000
} else {
    set clk_period 909
    set pclk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan controls are static in each sign-off mode: 0 in func, 1 in shift.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The quota macro has a typical view only, so its own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# PORT GROUPS
proc otr_ports {direction patterns} {
    get_ports -filter "direction == $direction" $patterns
}
set upstream_in [otr_ports input s_axi_*]
set upstream_out [otr_ports output s_axi_*]
set memory_in [otr_ports input m_axi_*]
set memory_out [otr_ports output m_axi_*]
set cpu_in [otr_ports input cpu_*]
set cpu_out [otr_ports output cpu_*]
set apb_in [otr_ports input apb_*]
set apb_out [otr_ports output apb_*]
set scan_clk_in {}
set scan_clk_out {}
for {set bit 0} {$bit < 95} {incr bit} {
    lappend scan_clk_in [get_ports "scan_in\[$bit\]"]
    lappend scan_clk_out [get_ports "scan_out\[$bit\]"]
}
set scan_pclk_in [get_ports {scan_in[95]}]
set scan_pclk_out [get_ports {scan_out[95]}]
set scan_controls [get_ports {scan_en scan_mode}]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# PORT BUDGETS, FUNC
if {$mode ne "shift"} {
    set_input_delay {*}$clk_outside -max 410 $upstream_in
    set_input_delay {*}$clk_outside -min 0 $upstream_in
    set_output_delay {*}$clk_outside -max 410 $upstream_out
    set_output_delay {*}$clk_outside -min 0 $upstream_out

    set_input_delay {*}$clk_outside -max 365 $memory_in
    set_input_delay {*}$clk_outside -min 0 $memory_in
    set_output_delay {*}$clk_outside -max 365 $memory_out
    set_output_delay {*}$clk_outside -min 0 $memory_out

    set_input_delay {*}$clk_outside -max 455 $cpu_in
    set_input_delay {*}$clk_outside -min 0 $cpu_in
    set_output_delay {*}$clk_outside -max 455 $cpu_out
    set_output_delay {*}$clk_outside -min 0 $cpu_out

    set_input_delay {*}$pclk_outside -max 2000 $apb_in
    set_input_delay {*}$pclk_outside -min 0 $apb_in
    set_output_delay {*}$pclk_outside -max 2000 $apb_out
    set_output_delay {*}$pclk_outside -min 0 $apb_out
}

# PORT BUDGETS, SHIFT
if {$mode eq "shift"} {
    set shift_budget [expr {0.4 * $clk_period}]
    foreach ports [list $upstream_in $memory_in $cpu_in] {
        set_input_delay {*}$clk_outside -max $shift_budget $ports
        set_input_delay {*}$clk_outside -min 0 $ports
    }
    foreach ports [list $upstream_out $memory_out $cpu_out] {
        set_output_delay {*}$clk_outside -max $shift_budget $ports
        set_output_delay {*}$clk_outside -min 0 $ports
    }
    set_input_delay {*}$pclk_outside -max $shift_budget $apb_in
    set_input_delay {*}$pclk_outside -min 0 $apb_in
    set_output_delay {*}$pclk_outside -max $shift_budget $apb_out
    set_output_delay {*}$pclk_outside -min 0 $apb_out
}

# SCAN PORTS
# Chains [94:0] shift on clk and chain 95 on pclk. The controls are timed against clk alone.
set scan_clk_budget [expr {0.4 * $clk_period}]
set scan_pclk_budget [expr {0.4 * $pclk_period}]
set_input_delay {*}$clk_outside -max $scan_clk_budget $scan_clk_in
set_input_delay {*}$clk_outside -min 0 $scan_clk_in
set_output_delay {*}$clk_outside -max $scan_clk_budget $scan_clk_out
set_output_delay {*}$clk_outside -min 0 $scan_clk_out
set_input_delay {*}$pclk_outside -max $scan_pclk_budget $scan_pclk_in
set_input_delay {*}$pclk_outside -min 0 $scan_pclk_in
set_output_delay {*}$pclk_outside -max $scan_pclk_budget $scan_pclk_out
set_output_delay {*}$pclk_outside -min 0 $scan_pclk_out
set_input_delay {*}$clk_outside -max $scan_clk_budget $scan_controls
set_input_delay {*}$clk_outside -min 0 $scan_controls

# In the flow, the scan controls are free only so that the shift paths are placed and repaired and both nets are
# buffered. They change with the clocks stopped or at the shift rate, and sign-off holds them constant in both
# modes, so the flow gives their paths ten core periods and leaves the few into the APB side untimed.
if {$mode eq "flow"} {
    set_multicycle_path 10 -setup -from $scan_controls -to [get_clocks clk]
    set_multicycle_path 9 -hold -from $scan_controls -to [get_clocks clk]
    set_false_path -from $scan_controls -to [get_clocks pclk]
}

# RESETS
# rst_n and presetn are asserted asynchronously and reach only the clear pins of their synchronizers, two for
# rst_n (north and south ends of the spine) and one for presetn. The bound keeps the release inside one core
# cycle, and hold means nothing for an asynchronous edge. The zero input delays only name their clocks.
set core_reset_sync [get_cells {u_reset_sync_core.stage_* u_reset_sync_south.stage_*}]
set apb_reset_sync [get_cells u_reset_sync_apb.stage_*]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
set_max_delay 909 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_sync
set_false_path -hold -from [get_ports presetn] -to $apb_reset_sync

# APB TO CORE
# The level request enters the core through the two-flop synchronizer u_sync_request. Its bound is one core period,
# and the request cannot be seen before the second core edge after it arrives.
set request_sync [get_cells u_apb_block.u_sync_request.stage*]
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# The held address and limits change only while the request is low, and the core copies them in the first cycle
# that it sees the synchronized request, at least two core periods after they settled.
set core_copy [get_cells {u_apb_block.core_address* u_apb_block.core_write* u_apb_block.core_read_limit*}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to $core_copy
set_false_path -hold -from [get_clocks pclk] -to $core_copy

# CORE TO APB
# The acknowledge, refusal and core ready levels enter the APB side through the synchronizers u_sync_acknowledge,
# u_sync_refusal and u_sync_core_ready, bounded to one core period.
set apb_sync [get_cells {u_apb_block.u_sync_acknowledge.stage* u_apb_block.u_sync_refusal.stage* u_apb_block.u_sync_core_ready.stage*}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to $apb_sync
set_false_path -hold -from [get_clocks clk] -to $apb_sync

# The result registers are loaded only on the edge that raises the acknowledge, never by a core reset or a refusal,
# and hold until the next acknowledge, which needs a new request. The APB side reads them only once the synchronized
# acknowledge is high, at least one APB period after the load.
set apb_result [get_cells {u_apb_block.apb_prdata* u_apb_block.apb_error_q*}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to $apb_result
set_false_path -hold -from [get_clocks clk] -to $apb_result
