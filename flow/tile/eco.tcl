source flow/common/kit.tcl
source flow/common/corners.tcl
source flow/common/stage_reports.tcl
source flow/common/eco.tcl

set build [flow_setting BUILD_DIR build/tile]
set constraints [flow_setting SDC constraints/rmu_tile.sdc]
set reports $build/reports
file mkdir $reports

read_corners
read_db $build/route.odb
set ::clock_tree_built 1
read_modes $constraints
source $kit_dir/setRC.tcl
flow_hook ECO_CONSTRAINTS

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
set top_layer M6
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# port buffers on the routed design
global_route -start_incremental
buffer_bare_ports BUFx2_ASAP7_75t_R
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter [flow_setting ROUTE_ITERATIONS 64] -verbose 1

write_db $build/eco.odb

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
flow_hook ECO_REPORTS
stage_reports eco $reports
