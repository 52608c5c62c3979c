source flow/common/kit.tcl
source flow/common/timing.tcl

set build [flow_setting BUILD_DIR build/tile]
set stage [flow_setting VIEW_STAGE final]
set constraints [flow_setting SDC constraints/rmu_tile.sdc]

read_db $build/$stage.odb

# The views leave the input driver out, which the top would count again on its
# own side of every arc. One corner is loaded, so each view keeps its own delays.
set ::env(RMU_VIEW) 1
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $constraints
source $kit_dir/setRC.tcl
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
}

write_timing_model -library_name rmu_tile_$corner_role -cell_name rmu_tile $build/rmu_tile_$corner_role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/rmu_tile.lef
}
