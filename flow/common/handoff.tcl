source flow/common/kit.tcl
source flow/common/timing.tcl

set design [flow_setting VIEW_DESIGN rmu_tile]
set build [flow_setting BUILD_DIR build/tile]
set output [flow_setting VIEW_DIR build/views/$design]
file mkdir $output

# tiles by their abstract and their own view of this corner, whose pins the
# extraction reads
if {$design eq "rmu"} {
  read_lef [flow_setting TILE_BUILD build/tile]/rmu_tile.lef
  read_liberty [flow_setting TILE_VIEW_DIR build/views/rmu_tile]/rmu_tile_$corner_role.lib
}
read_db $build/final.odb
flow_hook VIEW_CONSTRAINTS

# the parasitics of sign-off's own extraction where they are given, else the
# router's; the Liberty views are timed on these in OpenSTA
set parasitics [flow_setting VIEW_SPEF ""]
source $kit_dir/setRC.tcl
if {$parasitics eq ""} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
  write_spef $output/${design}_$corner_role.spef
}

# one corner a session, so that each corner's extraction stands alone
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
}
