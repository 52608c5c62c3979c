source flow/common/kit.tcl
source flow/common/corners.tcl
source flow/common/stage_reports.tcl
source flow/common/clock_balance.tcl

set build [flow_setting BUILD_DIR build/top]
set tile_build [flow_setting TILE_BUILD build/tile]
set constraints [flow_setting SDC constraints/rmu.sdc]
set reports $build/reports
file mkdir $reports

read_lef $tile_build/rmu_tile.lef
set tile_views [dict create slow $tile_build/rmu_tile_slow.lib fast $tile_build/rmu_tile_fast.lib]
read_corners $tile_views
read_db $build/place.odb
read_modes $constraints $tile_views
source $kit_dir/setRC.tcl
flow_hook CTS_CONSTRAINTS

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
set top_layer M7
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -max_skew [flow_setting CTS_MAX_SKEW 60] -max_sink_slew [flow_setting CTS_SINK_SLEW 50] \
  -sink_clustering_size [flow_setting CTS_CLUSTER_SIZE 24]
report_cts -out_file $reports/cts_tree.rpt

# The top's registers are to meet the registers inside the tiles, not the tiles'
# clock pins. One tree left them about 90 ps early, so their mean arrival is held
# against the tile pins' arrival plus the views' insertion delay, and the branches
# that reach only top registers get delay buffers while they are early.
set ::clock_tree_built 1
estimate_parasitics -placement
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [$inst getName]
  }
}
balance_to_blocks clk $tiles [dict get $tile_views slow] BUFx2_ASAP7_75t_R slow

# Port budgets count from the mean clock arrival, which exists only now, so the
# constraints are read again before any repair.
read_modes $constraints $tile_views
flow_hook CTS_CONSTRAINTS

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin [flow_setting SETUP_MARGIN 10]
repair_timing -hold -hold_margin [flow_setting HOLD_MARGIN 0] {*}[flow_setting HOLD_REPAIR_OPTIONS ""]
detailed_placement
check_placement

write_db $build/cts.odb
write_def $build/cts.def

estimate_parasitics -placement
flow_hook CTS_REPORTS
stage_reports cts $reports
