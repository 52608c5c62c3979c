source flow/common/kit.tcl
source flow/common/timing.tcl

set build [flow_setting BUILD_DIR build/tile]
set stage [flow_setting VIEW_STAGE place]
set constraints [flow_setting SDC constraints/rmu_tile.sdc]

read_db $build/$stage.odb

# The views leave the input driver out, which the top would count again on its
# own side of every arc. One corner is loaded, so each view keeps its own delays.
set ::env(RMU_VIEW) 1
read_sdc $constraints
source $kit_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name rmu_tile_$corner_role -cell_name rmu_tile $build/rmu_tile_$corner_role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/rmu_tile.lef
}
