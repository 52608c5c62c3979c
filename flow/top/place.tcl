source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/common/scan.tcl

set build [flow_setting BUILD_DIR build/top]
set tile_build [flow_setting TILE_BUILD build/tile]
set constraints [flow_setting SDC constraints/rmu.sdc]
set reports $build/reports
file mkdir $reports

read_lef $tile_build/rmu_tile.lef
read_liberty $tile_build/rmu_tile_$corner_role.lib
read_db $build/grid.odb
read_sdc $constraints
source $kit_dir/setRC.tcl
flow_hook PLACE_CONSTRAINTS

# Repairs keep to the kit's routable sizes and to scan flops.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
set top_layer M7
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# A grade may cap the cell density in given boxes (partial placement blockages),
# to leave routing room where many nets pass: boxes x1,y1,x2,y2,percent in um,
# separated by colons.
foreach box [split [flow_setting PLACE_BLOCKAGES ""] :] {
  lassign [split $box ,] x1 y1 x2 y2 percent
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $units)}] \
    [expr {round($y1 * $units)}] [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
  $blockage setMaxDensity $percent
  puts "placement blockage: $x1 $y1 to $x2 $y2 um, at most $percent% cells"
}

# first placement for the scan order
set density [flow_setting PLACE_DENSITY 0.6]
# A grade may ask the placer to spread cells further where its route estimate is
# congested: the ratio of routing demand to capacity that it aims at.
set place_options {}
set route_aim [flow_setting PLACE_ROUTABILITY_TARGET ""]
if {$route_aim ne ""} {
  lappend place_options -routability_target_rc_metric $route_aim
}
global_placement -timing_driven {*}$place_options -density $density
set block [ord::get_db_block]
set apb_clock [[[[$block findInst u_apb_clock_mux.u_mux] findITerm Y] getNet] getName]
scan_stitch_top 16 $apb_clock clk DLLx1_ASAP7_75t_L BUFx2_ASAP7_75t_L

# placement of the stitched netlist
global_placement -incremental -timing_driven {*}$place_options -density $density
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair on estimated wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

write_db $build/place.odb
write_def $build/place.def

source flow/common/reports.tcl
