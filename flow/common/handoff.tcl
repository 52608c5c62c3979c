source flow/common/kit.tcl
source flow/common/timing.tcl

set design [flow_setting VIEW_DESIGN rmu_tile]
set build [flow_setting BUILD_DIR build/tile]
set constraints [flow_setting SDC constraints/rmu_tile.sdc]
set output [flow_setting VIEW_DIR build/views/$design]
file mkdir $output

# tiles by their abstract and by their own view of this corner
if {$design eq "rmu"} {
  read_lef [flow_setting TILE_BUILD build/tile]/rmu_tile.lef
  read_liberty [flow_setting TILE_VIEW_DIR build/views/rmu_tile]/rmu_tile_$corner_role.lib
}
read_db $build/final.odb
flow_hook VIEW_CONSTRAINTS

# The view leaves the port drivers out, which the level above counts on its own
# side of every arc. The top's constraints set them in every case, so the
# command is idled while they are read.
set ::env(RMU_VIEW) 1
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
read_sdc $constraints
rename set_driving_cell ""
rename set_driving_cell_of_constraints set_driving_cell

# the parasitics of sign-off's own extraction where they are given, else the router's
set parasitics [flow_setting VIEW_SPEF ""]
source $kit_dir/setRC.tcl
if {$parasitics ne ""} {
  read_spef $parasitics
} else {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
  write_spef $output/${design}_$corner_role.spef
}

# one corner loaded, so that each view keeps its own delays
write_timing_model -library_name ${design}_$corner_role -cell_name $design $output/${design}_$corner_role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
}
