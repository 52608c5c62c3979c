source flow/common/kit.tcl
source flow/tile/settings.tcl

set build [flow_setting BUILD_DIR build/tile]

read_db $build/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set centre_x [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set half_pitch [expr {$strap_pitch / 2}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M6

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# The middle of the south edge, where clk enters, lies halfway between a VSS
# strap on M5 and a VDD strap east of it. Offsets count from the core's corner to
# the first strap's centre, and the first strap takes the net that its place gives.
set m5_span [expr {$centre_x + $half_pitch / 2 - $core_left}]
set m5_first [expr {int(floor($m5_span / $half_pitch)) % 2 ? "GROUND" : "POWER"}]
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -pitch $strap_pitch \
  -spacing [expr {$half_pitch - $m5_strap_width}] -offset [expr {fmod($m5_span, $half_pitch)}] \
  -starts_with $m5_first

# A VDD strap on M6 runs along the centre line, so the straps of a mirrored copy
# fall on the same nets.
set m6_span [expr {$centre_y - $core_bottom}]
set m6_first [expr {int(floor($m6_span / $half_pitch)) % 2 ? "GROUND" : "POWER"}]
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -pitch $strap_pitch \
  -spacing [expr {$half_pitch - $m6_strap_width}] -offset [expr {fmod($m6_span, $half_pitch)}] \
  -starts_with $m6_first

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/grid.odb
write_def $build/grid.def
