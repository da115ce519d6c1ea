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
# The bank's ports are registered on both sides of the boundary, so each
# interface gets one split of the period that holds in all eight placements.
# The figures are the specification's budget table (ns after the mean clock
# arrival in func). Shift keeps 40% of its period on every port and the same
# hold windows.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc bank_inputs {ports late early} {
  upvar outside outside timing_mode timing_mode
  if {$timing_mode eq "shift"} {
    set late 4.0
  }
  set_input_delay {*}$outside -max [expr {1000.0 * $late}] [get_ports $ports]
  set_input_delay {*}$outside -min [expr {1000.0 * $early}] [get_ports $ports]
}

proc bank_outputs {ports late early} {
  upvar outside outside timing_mode timing_mode
  if {$timing_mode eq "shift"} {
    set late 4.0
  }
  set_output_delay {*}$outside -max [expr {1000.0 * $late}] [get_ports $ports]
  set_output_delay {*}$outside -min [expr {1000.0 * $early}] [get_ports $ports]
}

# Requests (the slot bits go straight to the tail table's read address)
bank_inputs {ar_req_valid aw_req_valid} 0.37 0.020
bank_inputs {ar_req_id[*] ar_req_len ar_req_final aw_req_id[*]} 0.50 0.020

# Tags
bank_outputs {ar_tag_valid ar_tag[*] aw_tag_valid aw_tag[*]} 0.39 -0.020

# Credits
bank_outputs {ar_credit aw_credit} 0.31 -0.020
bank_inputs {r_rsp_credit b_rsp_credit} 0.56 0.020

# Returns
bank_inputs {r_ret_valid b_ret_valid} 0.52 0.020
bank_inputs {r_ret_tag[*] r_ret_data[*] r_ret_resp[*] b_ret_tag[*] b_ret_resp[*]} 0.50 0.020

# Responses (the taps ask hold past the edge at the payload)
bank_outputs {r_rsp_valid} 0.65 -0.040
bank_outputs {r_rsp_id[*] r_rsp_data[*] r_rsp_resp[*] r_rsp_last} 0.36 -0.070
bank_outputs {b_rsp_valid} 0.58 -0.040
bank_outputs {b_rsp_id[*] b_rsp_resp[*]} 0.34 -0.070

# Status
bank_outputs {stray_r stray_b ready} 0.30 -0.020

# Reset and scan
bank_inputs {rst_n} 0.44 0.020
bank_inputs {scan_in[*]} 0.70 0.020
bank_inputs {scan_en scan_mode} 0.37 0.020
bank_outputs {scan_out[*]} 0.63 0.0
