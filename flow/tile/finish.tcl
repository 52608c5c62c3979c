source flow/common/kit.tcl
source flow/common/corners.tcl
source flow/common/stage_reports.tcl

set build [flow_setting BUILD_DIR build/tile]
set constraints [flow_setting SDC constraints/rmu_tile.sdc]
set routed [flow_setting ROUTED_STAGE route]
set reports $build/reports
file mkdir $reports

read_corners
read_db $build/$routed.odb
set ::clock_tree_built 1
read_modes $constraints
source $kit_dir/setRC.tcl

# Fill and decaps in the free sites. Each gap takes fillers of its neighbours'
# threshold flavor, so all flavors are offered.
set fillers {}
foreach flavor $flavors {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement
flow_hook FINISH_CHECKS

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L {*}$fillers] $build/final.v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
flow_hook FINISH_REPORTS
stage_reports final $reports
