source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/common/scan.tcl

set build [flow_setting BUILD_DIR build/tile]
set constraints [flow_setting SDC constraints/rmu_tile.sdc]
set reports $build/reports
file mkdir $reports

read_db $build/grid.odb
read_sdc $constraints
source $kit_dir/setRC.tcl
flow_hook PLACE_CONSTRAINTS

# Repairs keep to the kit's routable sizes and to scan flops.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
set top_layer M6
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# first placement for the scan order
set density [flow_setting PLACE_DENSITY 0.84]
global_placement -timing_driven -density $density
scan_stitch 2 {scan_in[%d]} {scan_out[%d]} BUFx2_ASAP7_75t_L

# placement of the stitched netlist
global_placement -incremental -timing_driven -density $density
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
