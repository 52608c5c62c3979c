# Port timing of one level and corner over a grid of clock slews, input slews
# and output loads, for scripts/views/write_liberty.py. Reads the design as
# port_timing.tcl does; settings as there, with VIEWS_OUTPUT the grid's file.
# VIEWS_PHASE is "input" (required times at the inputs over the clock slews
# VIEWS_CLOCK_SLEWS and the input slews VIEWS_INPUT_SLEWS, the clock ports'
# pulse widths over the clock slews, and the leakage) or "output" (clock
# trees and clock to output over the clock slews, at the one load VIEWS_LOAD).
# The make rules give each session a share of the grid. OpenSTA keeps the
# reduced parasitics of a net from its first search, so that a load set later
# reads wrong, and each load takes a session of its own with the load set
# before the constraints.
source [file dirname [file normalize [info script]]]/../metrics/session.tcl
source [file dirname [file normalize [info script]]]/port_procs.tcl

set design [setting VIEWS_DESIGN]
set corner [setting VIEWS_CORNER]
set output [setting VIEWS_OUTPUT]
set phase [setting VIEWS_PHASE]
if {$phase ni {input output}} {
  fail "VIEWS_PHASE is input or output, not $phase"
}

# this session's share of the grid
set clock_slews [setting VIEWS_CLOCK_SLEWS]
set input_slews [setting VIEWS_INPUT_SLEWS 0]
set output_loads 10
if {$phase eq "output"} {
  set output_loads [setting VIEWS_LOAD]
}

read_kit $corner
if {$design eq "rmu"} {
  read_liberty [readable [setting VIEWS_TILE_LIBERTY]]
}
read_verilog [readable [setting VIEWS_NETLIST]]
link_design $design
read_spef [readable [setting VIEWS_SPEF]]

# the views leave the port drivers out, which the level above counts on its own
# side of every arc, so the command is idled while the constraints are read;
# in the output phase the grid's load stands in for the constraints' own
set ::env(RMU_VIEW) 1
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
if {$phase eq "output"} {
  set_load $output_loads [all_outputs]
  rename set_load set_load_of_constraints
  proc set_load {args} {}
}
read_constraints [setting VIEWS_SDC] func
rename set_driving_cell ""
rename set_driving_cell_of_constraints set_driving_cell
if {$phase eq "output"} {
  rename set_load ""
  rename set_load_of_constraints set_load
}

# no clock uncertainty in the views, because the level above adds it once for the whole path
set_clock_uncertainty 0 [all_clocks]

set clock_ports [clock_ports]
set clock_port_objects [get_ports $clock_ports]
set data_inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  } elseif {[get_property $port direction] eq "output"} {
    lappend outputs $port
  }
}

set out [open $output w]
puts $out "design\t$design"
puts $out "corner\t$corner"
puts $out "unannotated\t[check_annotation]"
puts $out "grid\tclock_slew\t[join $clock_slews ,]"
foreach clock [all_clocks] {
  puts $out [format "period\t%s\t%s\t%.4f" [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]] \
    [get_property $clock period]]
}
if {$phase eq "input"} {
  puts $out "grid\tinput_slew\t[join $input_slews ,]"
} else {
  puts $out "grid\toutput_load\t[join $output_loads ,]"
}

# the net of a port carries its name in the netlist
proc port_net {port} {
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] != 1} {
    fail "no net named as port [get_full_name $port]"
  }
  return $net
}

# capacitance that each port presents inside the level: its pins and wire
proc net_capacitance {port} {
  set net [port_net $port]
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
    fail "no total capacitance in report_net of [get_full_name $net]"
  }
  if {$high eq ""} {
    set high $low
  }
  return [list $low $high]
}
if {$phase eq "input"} {
  foreach port [concat [get_ports $clock_ports] $data_inputs] {
    lassign [net_capacitance $port] low high
    puts $out [format "capacitance\t%s\t%.5f\t%.5f" [get_full_name $port] $low $high]
  }
}

# the cell that drives each output, whose pin limit bounds the port's load
if {$phase eq "output"} {
  foreach port $outputs {
    set driver [get_pins -of_objects [port_net $port] -filter "direction == output"]
    if {[llength $driver] != 1} {
      fail "[get_full_name $port]: [llength $driver] drivers"
    }
    puts $out [format "driver\t%s\t%s\t%s" [get_full_name $port] \
      [get_property [$driver instance] ref_name] [get_property $driver lib_pin_name]]
  }
}

# reports read only what the last search found, so each point is searched first
proc search {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# the falling clock edge at the same registers and blocks, for the views' fall tables
proc write_clock_falls {out} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[clock_names $pin] ne $name || [get_property [$pin instance] is_macro]} {
        continue
      }
      lappend early [get_property $pin arrival_min_fall]
      lappend late [get_property $pin arrival_max_fall]
    }
    puts $out [format "fall\t%s\t%.4f\t%.4f" $name [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    foreach pin [get_pins -of_objects [get_cells * -filter "is_macro"] -filter "direction == input"] {
      if {[clock_names $pin] ne $name} {
        continue
      }
      puts $out [format "blockfall\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $name [get_full_name $pin] \
        [get_property $pin arrival_min_fall] [get_property $pin arrival_max_fall] \
        [get_property $pin slew_min_fall] [get_property $pin slew_max_fall]]
    }
  }
}

# required times at the inputs, with the constraints' derates, then the clock
# ports' pulse widths at each clock slew and the level's leakage; these come
# after the required times, so that those are searched as before they were added
if {$phase eq "input"} {
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port_objects
    foreach input_slew $input_slews {
      set_input_transition $input_slew $data_inputs
      search
      puts $out "point\tinput\t$clock_slew\t$input_slew"
      write_ports $out input report_required $clock_ports
    }
  }
  # at ideal data slews, as at the constraints' own point: with 320 ps on the
  # data inputs, the top's narrowest low pulse of pclk read 0.19 ps more
  drop_clock_exceptions
  set_input_transition 0 $data_inputs
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port_objects
    write_pulse_widths $out
  }
  write_leakage $out
}

# clock trees and arrivals at the outputs without derates, because the level
# above derates the view's arcs as it does any cell's
if {$phase eq "output"} {
  set_input_transition 0 $data_inputs
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port_objects
    foreach load $output_loads {
      search
      puts $out "point\toutput\t$clock_slew\t$load"
      if {$load == [lindex $output_loads 0]} {
        write_clocks $out
        write_clock_falls $out
      }
      write_ports $out output report_arrival $clock_ports
      foreach port $outputs {
        puts $out [format "slew\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [get_full_name $port] \
          [get_property $port slew_min_rise] [get_property $port slew_max_rise] \
          [get_property $port slew_min_fall] [get_property $port slew_max_fall]]
      }
    }
  }
}
puts $out "end"
close $out
puts "port timing of $design at $corner over the grid written to $output"
