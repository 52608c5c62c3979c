source [file dirname [file normalize [info script]]]/../metrics/session.tcl
source [file dirname [file normalize [info script]]]/port_procs.tcl

set design [setting VIEWS_DESIGN]
set corner [setting VIEWS_CORNER]
set netlist [readable [setting VIEWS_NETLIST]]
set spef [readable [setting VIEWS_SPEF]]
set output [setting VIEWS_OUTPUT]

read_kit $corner
if {$design eq "rmu"} {
  read_liberty [readable [setting VIEWS_TILE_LIBERTY]]
}
read_verilog $netlist
link_design $design
read_spef $spef

# the views leave the port drivers out, and the top's constraints set them in
# every case, so the command is idled while they are read
set ::env(RMU_VIEW) 1
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}

# the constraints' derates are kept for the pulse widths, which are written last
set ::constraint_derates {}
rename set_timing_derate set_timing_derate_of_constraints
proc set_timing_derate {args} {
  lappend ::constraint_derates $args
  set_timing_derate_of_constraints {*}$args
}
read_constraints [setting VIEWS_SDC] func
rename set_driving_cell ""
rename set_driving_cell_of_constraints set_driving_cell
rename set_timing_derate ""
rename set_timing_derate_of_constraints set_timing_derate
if {[llength $::constraint_derates] == 0} {
  fail "no derates in the constraints"
}

# no clock uncertainty in the views, because the level above adds it once for the whole path
set_clock_uncertainty 0 [all_clocks]

set out [open $output w]
puts $out "design\t$design"
puts $out "corner\t$corner"
puts $out "unannotated\t[check_annotation]"

set clock_ports [clock_ports]
write_ports $out input report_required $clock_ports

# arrivals without derates, because the level above derates the view's arcs as
# it does any cell's
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::worst_slack_cmd max
sta::worst_slack_cmd min

write_clocks $out

write_ports $out output report_arrival $clock_ports

# the clock ports' pulse widths with the constraints' derates, as in the views'
# input phase, and the leakage
foreach derate $::constraint_derates {
  set_timing_derate {*}$derate
}
drop_clock_exceptions
write_pulse_widths $out
write_leakage $out
puts $out "end"
close $out
puts "port timing of $design at $corner written to $output"
