source flow/common/kit.tcl
source flow/common/corners.tcl
source flow/common/stage_reports.tcl

set build [flow_setting BUILD_DIR build/tile]
set constraints [flow_setting SDC constraints/rmu_tile.sdc]
set reports $build/reports
file mkdir $reports

read_corners
read_db $build/place.odb
read_modes $constraints
source $kit_dir/setRC.tcl
flow_hook CTS_CONSTRAINTS

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
set top_layer M6
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# clock tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -max_skew [flow_setting CTS_MAX_SKEW 35] -max_sink_slew [flow_setting CTS_SINK_SLEW 50] \
  -sink_clustering_size [flow_setting CTS_CLUSTER_SIZE 24]
report_cts -out_file $reports/cts_tree.rpt

# Port budgets count from the mean clock arrival, which exists only now, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_modes $constraints
flow_hook CTS_CONSTRAINTS

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin [flow_setting SETUP_MARGIN 10]
repair_timing -hold -hold_margin [flow_setting HOLD_MARGIN 0]
detailed_placement
check_placement

write_db $build/cts.odb
write_def $build/cts.def

estimate_parasitics -placement
flow_hook CTS_REPORTS
stage_reports cts $reports
