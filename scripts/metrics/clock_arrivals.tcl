source [file dirname [info script]]/session.tcl

set level [setting METRICS_LEVEL]
set netlist [readable [setting METRICS_NETLIST]]
set spef [matching_spef [setting METRICS_SPEF] [setting METRICS_SPEF_RECORD] $netlist]
set output [setting METRICS_OUTPUT]

read_kit SS
if {$level eq "top"} {
  read_liberty [readable [setting METRICS_TILE_VIEW]]
  set top rmu
} else {
  set top rmu_tile
}
read_verilog $netlist
link_design $top
read_spef $spef
read_constraints [setting METRICS_SDC] func

set missing [check_annotation]
if {$missing > 0} {
  fail "$missing drivers without parasitics in $spef"
}

# early and late arrivals at the rising edge, tile clock pins beside the flip-flops
set clock [get_clocks clk]
set sinks {}

# the driving cell at the clk port lies outside the level (at the tile it stands
# in for the top's tree), so insertion counts from the pins that the port drives
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  lappend sinks root $pin
}
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
  if {[clock_names $pin] ne "clk"} {
    continue
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "rmu_tile"} {
    lappend sinks tile $pin
  } else {
    lappend sinks flop $pin
  }
}

set out [open $output w]
puts $out "kind\tpin\tearly_ps\tlate_ps"
set count 0
foreach {kind pin} $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  puts $out [format "%s\t%s\t%.2f\t%.2f" $kind [get_full_name $pin] $early $late]
  incr count
}
close $out
puts "clock arrivals $level: $count sinks written to $output"
