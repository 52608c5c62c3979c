source flow/common/kit.tcl
source flow/common/corners.tcl
source flow/common/stage_reports.tcl

set build [flow_setting BUILD_DIR build/top]
set tile_build [flow_setting TILE_BUILD build/tile]
set constraints [flow_setting SDC constraints/rmu.sdc]
set reports $build/reports
file mkdir $reports

read_lef $tile_build/rmu_tile.lef
set tile_views [dict create slow $tile_build/rmu_tile_slow.lib fast $tile_build/rmu_tile_fast.lib]
read_corners $tile_views
read_db $build/cts.odb
set ::clock_tree_built 1
read_modes $constraints $tile_views
source $kit_dir/setRC.tcl
flow_hook ROUTE_CONSTRAINTS

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
set top_layer M7
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# global route and repair on its wires
# A grade may give the router more rip-up passes against overflow.
set route_options {}
set passes [flow_setting ROUTE_CONGESTION_ITERATIONS ""]
if {$passes ne ""} {
  lappend route_options -congestion_iterations $passes
}
global_route {*}$route_options -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin [flow_setting SETUP_MARGIN 5]
repair_timing -hold -hold_margin [flow_setting HOLD_MARGIN 0] {*}[flow_setting HOLD_REPAIR_OPTIONS ""]

# legalize the repairs and route them again
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$route_options -congestion_report_file $reports/route_congestion_repair.rpt

# The incremental route leaves the overflow of the repaired nets to passes around
# it. A grade may route every net again on the repaired netlist instead.
if {[flow_setting ROUTE_AFTER_REPAIR incremental] eq "whole"} {
  global_route {*}$route_options -congestion_report_file $reports/route_congestion_repair.rpt
}
check_placement

write_db $build/global_route.odb
estimate_parasitics -global_routing
flow_hook ROUTE_REPORTS
stage_reports global_route $reports
flow_hook ROUTE_CONSTRAINTS

# detailed route, once global routing is no worse than the gate allows
overflow_gate $reports/route_congestion.rpt ROUTE_OVERFLOW_MOST
overflow_gate $reports/route_congestion_repair.rpt ROUTE_REPAIR_OVERFLOW_MOST
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter [flow_setting ROUTE_ITERATIONS 64] -verbose 1

write_db $build/route.odb

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
flow_hook ROUTE_REPORTS
stage_reports route $reports
