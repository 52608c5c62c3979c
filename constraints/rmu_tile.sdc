source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(RMU_MODE)]} {
  set mode $::env(RMU_MODE)
}

# speed grade (Nisida-RMU plan, "Speed grades"): the released 1,350 MHz grade, or the
# one that RMU_GRADE names. The spine budgets keep the released grade's share of the period.
set grade g1350
if {[info exists ::env(RMU_GRADE)] && $::env(RMU_GRADE) ne ""} {
  set grade $::env(RMU_GRADE)
}
set grades {
  g1350 {period 740.7 spine_in 400 spine_out 350}
  g1500 {period 666.6 spine_in 360 spine_out 315}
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

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test control
# scan_en is held low in functional operation; in shift mode it stays free so that
# both shift and capture paths are timed and repaired
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# views for the top are written without the driver, which would otherwise be counted into every arc
if {![info exists ::env(RMU_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# key and configuration inputs from the top's spine registers
set spine_inputs [get_ports {key_valid key_a[*] key_b[*] cfg_write cfg_read cfg_addr[*] cfg_wdata[*] rst_n}]
set_input_delay {*}$outside -max [dict get $budget spine_in] $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# results and read data to the top's column registers
set spine_outputs [get_ports {match_valid match_hit match_entry[*] match_action[*] cfg_rdata[*]}]
set_output_delay {*}$outside -max [dict get $budget spine_out] $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# scan ports
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 4000 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
} else {
  set_input_delay {*}$outside -max [dict get $budget spine_in] [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max [dict get $budget spine_out] $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}
