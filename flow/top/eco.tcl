source flow/common/kit.tcl
source flow/common/corners.tcl
source flow/common/stage_reports.tcl
source flow/common/eco.tcl

set build [flow_setting BUILD_DIR build/top]
set tile_build [flow_setting TILE_BUILD build/tile]
set constraints [flow_setting SDC constraints/rmu.sdc]
set reports $build/reports
file mkdir $reports

read_lef $tile_build/rmu_tile.lef
set tile_views [dict create slow $tile_build/rmu_tile_slow.lib fast $tile_build/rmu_tile_fast.lib]
read_corners $tile_views
read_db $build/route.odb
set ::clock_tree_built 1
read_modes $constraints $tile_views
source $kit_dir/setRC.tcl
flow_hook ECO_CONSTRAINTS

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
set top_layer M7
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Port buffers, and the leaves of the APB clock behind its multiplexer: these
# came out of the tree with 17 to 19 clock pins on some 120 um of wire each,
# 93 ps of slew at the typical corner against a limit of 60.
global_route -start_incremental
buffer_bare_ports BUFx2_ASAP7_75t_R
split_clock_leaves BUFx6f_ASAP7_75t_R [flow_setting CLOCK_LEAF_WIRE 80] [flow_setting CLOCK_LEAF_PINS 6]
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter [flow_setting ROUTE_ITERATIONS 64] -verbose 1

# Hold at the fast corner came out within 2 ps after routing, and sign-off read the
# tile's hold 1 ps worse than the flow did, so hold is repaired once more on
# extracted wires with a small margin.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
global_route -start_incremental
repair_timing -hold -hold_margin [flow_setting ECO_HOLD_MARGIN 4] {*}[flow_setting HOLD_REPAIR_OPTIONS ""]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion_hold.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter [flow_setting ROUTE_ITERATIONS 64] -verbose 1

write_db $build/eco.odb

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
flow_hook ECO_REPORTS
stage_reports eco $reports
