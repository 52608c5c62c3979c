source [file dirname [info script]]/session.tcl

set corner [setting METRICS_CORNER]
set check [setting METRICS_CHECK]
if {$check ni {setup hold}} {
  fail "METRICS_CHECK is setup or hold, not $check"
}
set mode [setting METRICS_MODE func]
set tile_netlist [readable [setting METRICS_TILE_NETLIST]]
set top_netlist [readable [setting METRICS_TOP_NETLIST]]
set tile_spef [matching_spef [setting METRICS_TILE_SPEF] [setting METRICS_TILE_SPEF_RECORD] $tile_netlist]
set top_spef [matching_spef [setting METRICS_TOP_SPEF] [setting METRICS_TOP_SPEF_RECORD] $top_netlist]
set output [setting METRICS_OUTPUT]

# both levels' netlists linked into one design
read_kit $corner
read_verilog $tile_netlist
read_verilog $top_netlist
link_design rmu

# the tile's parasitics once for every instance of it
read_spef $top_spef
set tiles [get_cells -filter "ref_name == rmu_tile" *]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tile instances in $top_netlist"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}
read_constraints [setting METRICS_SDC] $mode
set missing [check_annotation]

set side [expr {$check eq "setup" ? "max" : "min"}]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

set out [open $output w]
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "check $check"
puts $out "cells [llength [get_cells -hierarchical *]]"
puts $out "unannotated $missing"
puts $out [format "worst_slack_ps %.2f" $worst]
puts $out [format "total_negative_slack_ps %.2f" $total]
puts $out "failing_endpoints $failing"
close $out

# every flip-flop of the unit on clk, for the clock tree figures
if {[info exists ::env(METRICS_ARRIVALS)] && $::env(METRICS_ARRIVALS) ne ""} {
  set clock [get_clocks clk]
  set table [open $::env(METRICS_ARRIVALS) w]
  puts $table "kind\tpin\tearly_ps\tlate_ps"
  foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    puts $table [format "root\t%s\t%.2f\t%.2f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[clock_names $pin] ne "clk"} {
      continue
    }
    puts $table [format "flop\t%s\t%.2f\t%.2f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  close $table
}

report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 > [file rootname $output].paths
puts "flat timing $check at $corner ($mode): worst slack [format %.1f $worst] ps, $failing failing endpoints"
