source flow/common/kit.tcl
source flow/top/settings.tcl

set build [flow_setting BUILD_DIR build/top]
set tile_build [flow_setting TILE_BUILD build/tile]

read_lef $tile_build/rmu_tile.lef
read_db $build/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set die [$block getDieArea]
set die_middle_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set die_middle_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set half_pitch [expr {$strap_pitch / 2}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails and straps of the top's own regions, cut around the tiles
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -pitch $strap_pitch \
  -spacing [expr {$half_pitch - $m5_strap_width}] -offset $own_strap_offset -starts_with POWER
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -pitch $strap_pitch \
  -spacing [expr {$half_pitch - $m6_strap_width}] -offset $own_strap_offset -starts_with POWER

# An M7 pair of VSS and then VDD, 2.16 um apart, stands over the tile's M5 straps
# of the same nets, whose VDD strap lies 1.08 um east of the tile's middle. The
# column pitch is a whole number of M7 pitches, so this holds in every column.
set tile [$block findInst u_tile0]
set tile_middle [ord::dbu_to_microns [expr {([[$tile getBBox] xMin] + [[$tile getBBox] xMax]) / 2}]]
set m7_vdd [expr {$tile_middle + $tile_strap_offset}]
set m7_offset [expr {fmod($m7_vdd - $half_pitch - $core_left + 100 * $m7_strap_pitch, $m7_strap_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
  -spacing [expr {$half_pitch - $m7_strap_width}] -offset $m7_offset -starts_with GROUND

# M8 and M9 carry power alone, so their straps are as wide as the kit allows
# short of its wide-metal spacing. VDD and VSS alternate half a pitch apart, and
# the bump pitch is a whole number of strap pitches, so that three straps of each
# net pass under every bump in both directions.
set bump_half [expr {$bump_strap_pitch / 2}]
set m8_offset [expr {fmod($die_middle_y - $bump_half / 2 - $core_bottom + 100 * $bump_strap_pitch, $bump_strap_pitch)}]
set m9_offset [expr {fmod($die_middle_x - $bump_half / 2 - $core_left + 100 * $bump_strap_pitch, $bump_strap_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $bump_strap_width -pitch $bump_strap_pitch \
  -spacing [expr {$bump_half - $bump_strap_width}] -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $bump_strap_width -pitch $bump_strap_pitch \
  -spacing [expr {$bump_half - $bump_strap_width}] -offset $m9_offset -starts_with POWER

# The M6 to M7 pitch keeps the V6 cuts 45 nm apart, and the default M8 to M9
# arrays failed the GDS wire check of sign-off.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles join at their M6 pins
define_pdn_grid -name tiles -macro -cells {rmu_tile} -voltage_domains CORE -halo 0.5
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Bumps on a square pitch centred on the die, VDD and VSS alternating in both
# directions. A bump lands on the M9 straps of its net that lie under its pad,
# so each of those straps takes feed points along the pad's length.
set bumps [open $build/bumps.csv w]
puts $bumps "net,x_um,y_um,pad_um"
set reach [expr {int(floor(($die_middle_x - $core_left - $bump_size / 2) / $bump_pitch))}]
set pad_half [expr {$bump_size / 2}]
set strap_reach [expr {$pad_half - $bump_strap_width / 2}]
set sources {VDD {} VSS {}}
for {set column -$reach} {$column <= $reach} {incr column} {
  for {set row -$reach} {$row <= $reach} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$die_middle_x + $column * $bump_pitch}]
    set y [expr {$die_middle_y + $row * $bump_pitch}]
    puts $bumps [format "%s,%.3f,%.3f,%.1f" $net $x $y $bump_size]
    set first [expr {$net eq "VDD" ? -$bump_half / 2 : $bump_half / 2}]
    for {set strap [expr {$first - 4 * $bump_half}]} {$strap <= $strap_reach} {set strap [expr {$strap + $bump_strap_pitch}]} {
      if {abs($strap) > $strap_reach} continue
      for {set along [expr {-$pad_half + $bump_feed_step / 2}]} {$along < $pad_half} {set along [expr {$along + $bump_feed_step}]} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {$x + $strap}] [expr {$y + $along}]]
      }
    }
  }
}
close $bumps
set points [open $build/power_sources.toml w]
dict for {net list} $sources {
  puts $points "sources.$net = \[[join $list {, }]\]"
}
close $points

write_db $build/grid.odb
write_def $build/grid.def
