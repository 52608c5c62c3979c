source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(RMU_MODE)]} {
  set mode $::env(RMU_MODE)
}

# speed grade (Nisida-RMU plan, "Speed grades"): the released 1,350 MHz grade, or the
# one that RMU_GRADE names. Header, exact-match and result budgets keep the released
# grade's share of the period; APB and scan shift are the same in every grade.
set grade g1350
if {[info exists ::env(RMU_GRADE)] && $::env(RMU_GRADE) ne ""} {
  set grade $::env(RMU_GRADE)
}
set grades {
  g1350 {period 740.7 header_in 330 match_in 300 result_out 370 crossing 740}
  g1500 {period 666.6 header_in 297 match_in 270 result_out 333 crossing 666}
}
if {![dict exists $grades $grade]} {
  error "unknown speed grade $grade"
}
set budget [dict get $grades $grade]

# core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period [dict get $budget period] [get_ports clk]
}
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock, functional mode only: in test the apb domain runs on clk through its clock multiplexer
if {$mode eq "func"} {
  create_clock -name pclk -period 4000 [get_ports pclk]
  set_clock_uncertainty -setup 22 [get_clocks pclk]
  set_clock_uncertainty -hold 8 [get_clocks pclk]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test control
# scan_mode selects the apb domain's clock, so it is a constant in every mode; scan_en is held
# low in functional operation and left free in shift mode, so that capture between the apb and
# core registers, which then share clk, is timed for setup and hold
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# header vector from the parser
set_input_delay {*}$outside -max [dict get $budget header_in] [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$outside -max [dict get $budget result_out] [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# exact-match result from the neighbouring unit
set_input_delay {*}$outside -max [dict get $budget match_in] [get_ports {em_hit em_action[*]}]
set_input_delay {*}$outside -min 0 [get_ports {em_hit em_action[*]}]

# merged result
set result_ports [get_ports {res_valid res_hit res_action[*] res_source[*] res_entry[*]}]
set_output_delay {*}$outside -max [dict get $budget result_out] $result_ports
set_output_delay {*}$outside -min 0 $result_ports

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
if {$mode eq "func"} {
  set apb_clock [at_mean_arrival pclk]
} else {
  set apb_clock $outside
}
set_input_delay {*}$apb_clock -max 1600 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 1600 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan ports
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*] scan_en scan_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en scan_mode}]
  set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
} else {
  set_input_delay {*}$outside -max [dict get $budget header_in] [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max [dict get $budget result_out] [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
}

# asynchronous resets
# rst_n and presetn are asynchronous at the pins and each enters a two-flop synchronizer, so
# only a bound of one core period is kept and hold is not checked
set_max_delay [dict get $budget crossing] -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock-domain crossings
# request, acknowledge and core_ready pass two-flop synchronizers, and address, data and read
# data are held stable while the synchronized handshake qualifies them, so each path between
# the two clocks is bounded by one core period and not checked for hold
if {$mode eq "func"} {
  set_max_delay [dict get $budget crossing] -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_max_delay [dict get $budget crossing] -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}
