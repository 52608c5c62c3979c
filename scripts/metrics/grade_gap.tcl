source [file dirname [info script]]/session.tcl

set level [setting METRICS_LEVEL]
if {$level ni {tile top flat}} {
  fail "METRICS_LEVEL is tile, top or flat, not $level"
}
set corner [setting METRICS_CORNER]
set mode [setting METRICS_MODE func]
set build [setting METRICS_BUILD build]
set output [setting METRICS_OUTPUT]

# netlists and parasitics
set tile_netlist [readable $build/tile/final.v]
set top_netlist [readable $build/top/final.v]
set tile_spef [setting METRICS_TILE_SPEF $build/signoff/rmu_tile.parasitics/parasitics/$corner.spef]
set tile_record [setting METRICS_TILE_SPEF_RECORD $build/signoff/rmu_tile.parasitics/done]
set top_spef [setting METRICS_TOP_SPEF $build/signoff/rmu.parasitics/parasitics/$corner.spef]
set top_record [setting METRICS_TOP_SPEF_RECORD $build/signoff/rmu.parasitics/done]

read_kit $corner
if {$level eq "top"} {
  set view [dict get {SS slow FF fast} $corner]
  read_liberty [readable $build/views/rmu_tile/rmu_tile_$view.lib]
}
if {$level ne "top"} {
  read_verilog $tile_netlist
}
if {$level ne "tile"} {
  read_verilog $top_netlist
}

if {$level eq "tile"} {
  link_design rmu_tile
  read_spef [matching_spef $tile_spef $tile_record $tile_netlist]
  read_constraints constraints/rmu_tile.sdc $mode
} else {
  link_design rmu
  read_spef [matching_spef $top_spef $top_record $top_netlist]
  if {$level eq "flat"} {
    matching_spef $tile_spef $tile_record $tile_netlist
    foreach tile [get_cells -filter "ref_name == rmu_tile" *] {
      read_spef -path [get_full_name $tile] $tile_spef
    }
  }
  read_constraints constraints/rmu.sdc $mode
}
set missing [check_annotation]
set mean [mean_clock_arrival clk]
set period [get_property [get_clocks clk] period]

# summary
set side [expr {$corner eq "SS" ? "max" : "min"}]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

set out [open $output w]
puts $out "level $level"
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "period_ps $period"
puts $out "unannotated $missing"
puts $out [format "mean_clock_arrival_ps %.2f" $mean]
puts $out [format "worst_slack_ps %.2f" $worst]
puts $out [format "total_negative_slack_ps %.2f" $total]
puts $out "failing_endpoints $failing"
close $out
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 > [file rootname $output].paths

file delete [file rootname $output].classes
set out [open [file rootname $output].tsv w]
puts $out [join {level corner mode period class slack startpoint endpoint arrival launch cell wire stages R L SL clock_to_q to_pin} \t]

# worst path of a class, split into cell and wire delay
# the points are read before any pin property, because a property query can
# rerun the search and free the path ends
proc class_path {class args} {
  global side out level corner mode period
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $out [join [list $level $corner $mode $period $class none - - - - - - - - - - - -] \t]
    return
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set points {}
  foreach point [get_property $end points] {
    lappend points [get_property $point pin] [get_property $point arrival]
  }
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]

  set first [lindex $points 0]
  set first_arrival [lindex $points 1]
  if {[$first is_top_level_port]} {
    set launch $first_arrival
    set clock_to_q 0.0
  } else {
    # a lock-up latch (DLL) opens on the falling edge
    set launch_cell [$first instance]
    set clock_pin [get_pins -of_objects $launch_cell -filter "is_clock"]
    set edge [expr {[string match DLL* [get_property $launch_cell ref_name]] ? "fall" : "rise"}]
    set launch [get_property $clock_pin arrival_${side}_$edge]
    set clock_to_q [expr {$first_arrival - $launch}]
  }
  set cell $clock_to_q
  set wire 0.0
  set stages [expr {[$first is_top_level_port] ? 0 : 1}]
  set flavors {R 0 L 0 SL 0 none 0}
  if {$stages} {
    dict incr flavors [flavor [get_property [$first instance] ref_name]]
  }
  set previous $first_arrival
  foreach {pin arrival} [lrange $points 2 end] {
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      set cell [expr {$cell + $delay}]
      incr stages
      dict incr flavors [flavor [get_property [$pin instance] ref_name]]
    } else {
      set wire [expr {$wire + $delay}]
    }
  }
  set to_pin [expr {$previous - $first_arrival}]

  set row [list $level $corner $mode $period $class [format %.2f $slack] [get_full_name $start] [get_full_name $finish] \
    [format %.2f $previous] [format %.2f $launch] [format %.2f $cell] [format %.2f $wire] $stages \
    {*}[lrange [dict values $flavors] 0 2] [format %.2f $clock_to_q] [format %.2f $to_pin]]
  puts $out [join $row \t]
  report_checks -path_delay $side {*}$args -fields {slew cap input_pins net} \
    -format full_clock_expanded -digits 1 >> [file rootname $::output].classes
}

# the tile's own view counts as a stage of no flavor
proc flavor {cell} {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavor]} {
    return none
  }
  return $flavor
}

# tile classes
set inside [expr {$level eq "flat" ? "u_tile*/" : ""}]
if {$level ne "top" && $mode eq "func"} {
  set bounds [get_cells [list ${inside}*u_entry.lo_* ${inside}*u_entry.hi_*]]
  set matches [get_cells ${inside}*u_entry.match\$*]
  set groups [get_cells [list ${inside}*u_group.hit\$* ${inside}*u_group.action* ${inside}*u_group.g_index.local_index*]]
  set results [get_cells [list ${inside}match_hit\$* ${inside}match_action* ${inside}entry_index*]]
  class_path compare -from $bounds -to $matches
  class_path encode_group -from $matches -to $groups
  class_path encode_tile -from $groups -to $results
}

# top classes
if {$level ne "tile"} {
  if {$mode eq "func"} {
    class_path crossbar -from [get_cells {u_input.containers* u_crossbar.select*}] -to [get_cells u_crossbar.keys*]
    class_path column_merge -to [get_cells u_column*]
    class_path final_merge -to [get_cells u_final_merge.*]
    class_path header_in -from [get_ports {hdr_valid hdr_data[*]}]
    class_path result_out -to [get_ports {res_valid res_hit res_action[*] res_source[*] res_entry[*]}]
    class_path ready_out -to [get_ports hdr_ready]
    # in func the scan_out ports also take paths from pclk, so the crossings are timed to registers
    class_path apb_to_core -from [get_clocks pclk] -to [all_registers -clock clk -data_pins]
    class_path core_to_apb -from [get_clocks clk] -to [all_registers -clock pclk -data_pins]
    # the configuration's read path, from its registered address to the read data
    class_path config_read -from [get_cells u_config.address*] -to [get_cells u_config.response_rdata*]
  }
  class_path lockup_in -to [get_cells scan_lockup*]
  class_path lockup_out -from [get_cells scan_lockup*]
}
close $out
puts "grade gap $level $corner $mode at [format %.1f $period] ps: worst slack [format %.1f $worst] ps, $failing failing endpoints"
