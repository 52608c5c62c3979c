source flow/common/kit.tcl
source flow/common/timing.tcl

set design [flow_setting VIEW_DESIGN rmu_tile]
set build [flow_setting BUILD_DIR build/tile]
set constraints [flow_setting SDC constraints/rmu_tile.sdc]
set mode [flow_setting VIEW_MODE func]
set output [flow_setting VIEW_DIR build/views/$design]
file mkdir $output

if {$design eq "rmu"} {
  read_lef [flow_setting TILE_BUILD build/tile]/rmu_tile.lef
  read_liberty [flow_setting TILE_VIEW_DIR build/views/rmu_tile]/rmu_tile_$corner_role.lib
}
read_db $build/final.odb
flow_hook VIEW_CONSTRAINTS

# The port budgets count from the registers' mean clock arrival, which the
# constraints find on the extracted tree and write out as a reference pin.
source $kit_dir/setRC.tcl
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
set ::env(RMU_MODE) $mode
set ::clock_tree_built 1
read_sdc $constraints
write_sdc -digits 4 $output/${design}_$mode.sdc
