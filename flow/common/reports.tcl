# reports on estimated wires
estimate_parasitics -placement
flow_hook PLACE_REPORTS
report_design_area > $reports/place_area.rpt
report_cell_usage >> $reports/place_area.rpt

# threshold flavors of the standard cells, taps left out
set flavor_counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP" && [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
    dict incr flavor_counts $flavor
  }
}
set cell_count [tcl::mathop::+ {*}[dict values $flavor_counts]]
set flavors_file [open $reports/place_flavors.rpt w]
dict for {flavor count} $flavor_counts {
  puts $flavors_file [format "%-3s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / $cell_count}]]
}
close $flavors_file
report_worst_slack -max -digits 1 > $reports/place_timing.rpt
report_tns -max -digits 1 >> $reports/place_timing.rpt
report_worst_slack -min -digits 1 >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt
report_checks -path_delay max -format end -group_path_count 10 -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay min -format end -group_path_count 10 -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay min -digits 1 >> $reports/place_timing.rpt

# trial global route for congestion
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
