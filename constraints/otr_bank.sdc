# Times in ps, capacitance in fF. TIMING_MODE picks func, shift or flow. The flow
# mode is func with scan_en and scan_mode left free, so that the layout tools
# also see and repair the shift paths.
if {[info exists ::TIMING_MODE]} {
  set timing_mode $::TIMING_MODE
} elseif {[info exists ::env(TIMING_MODE)]} {
  set timing_mode $::env(TIMING_MODE)
} else {
  set timing_mode func
}
if {$timing_mode ni {func shift flow}} {
  error "otr_bank.sdc: TIMING_MODE must be func, shift or flow, not $timing_mode"
}

# CLOCK
if {$timing_mode eq "shift"} {
  set clock_period 10000.0
} else {
  set clock_period 909.0
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# MODE
if {$timing_mode eq "func"} {
  # Functional mode: scan shift and scan mode are off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$timing_mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input and the clock gates are open.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register file macros have a typical view only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# PORT BUDGETS
# The bank's ports are registered on both sides of the boundary. Each side of the
# channel gets 40% of the period, so the same budget holds in every placement.
# An input arrives no earlier than a tap register's clock-to-output at the fast
# corner, and the top's registers ask no hold time of the bank's outputs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max [expr {round(0.4 * $clock_period)}]
set output_max [expr {round(0.4 * $clock_period)}]
set input_min 20.0
set output_min 0.0

proc bank_inputs {ports} {
  upvar outside outside input_max input_max input_min input_min
  set_input_delay {*}$outside -max $input_max [get_ports $ports]
  set_input_delay {*}$outside -min $input_min [get_ports $ports]
}

proc bank_outputs {ports} {
  upvar outside outside output_max output_max output_min output_min
  set_output_delay {*}$outside -max $output_max [get_ports $ports]
  set_output_delay {*}$outside -min $output_min [get_ports $ports]
}

# Requests (the slot bits go straight to the tail table's read address)
bank_inputs {ar_req_valid ar_req_id[*] ar_req_len ar_req_final aw_req_valid aw_req_id[*]}

# Tags
bank_outputs {ar_tag_valid ar_tag[*] aw_tag_valid aw_tag[*]}

# Credits
bank_outputs {ar_credit aw_credit}
bank_inputs {r_rsp_credit b_rsp_credit}

# Returns
bank_inputs {r_ret_valid r_ret_tag[*] r_ret_data[*] r_ret_resp[*]}
bank_inputs {b_ret_valid b_ret_tag[*] b_ret_resp[*]}

# Responses
bank_outputs {r_rsp_valid r_rsp_id[*] r_rsp_data[*] r_rsp_resp[*] r_rsp_last}
bank_outputs {b_rsp_valid b_rsp_id[*] b_rsp_resp[*]}

# Status
bank_outputs {stray_r stray_b ready}

# Reset and scan
bank_inputs {rst_n scan_en scan_mode scan_in[*]}
bank_outputs {scan_out[*]}
