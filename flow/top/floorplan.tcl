source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl
source flow/top/settings.tcl

set build [flow_setting BUILD_DIR build/top]
set tile_build [flow_setting TILE_BUILD build/tile]
set netlist [flow_setting NETLIST $build/synth.v]
set constraints [flow_setting SDC constraints/rmu.sdc]

read_lef $tile_build/rmu_tile.lef
read_liberty $tile_build/rmu_tile_$corner_role.lib
read_verilog $netlist
link_design rmu
read_sdc $constraints
source $kit_dir/setRC.tcl

set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_tile(\d+)$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# Columns step by a whole number of M7 strap pitches, the least that leaves a
# channel, so every tile meets the M7 straps at the same offsets. Tiles start on
# a grid that all vertical tracks and the sites share.
set column_pitch [expr {ceil(($tile_width + $channel_least) / $m7_strap_pitch) * $m7_strap_pitch}]
set channel [expr {$column_pitch - $tile_width}]
if {$channel > $channel_most} {
  error "floorplan: channel of $channel um is over $channel_most um"
}
set column_grid 0.432
set row_height 0.27

# Square die: the spine's height sets the die, and the west strip takes what
# the width leaves, unless the strip would be too narrow.
set height [expr {$north_margin + 2 * $tile_height + $spine_height + $south_margin}]
set width [expr {$strip_least + 3 * $column_pitch + $tile_width + $east_margin}]
set die [expr {ceil(max($width, $height) / 1.08) * 1.08}]
set west_edge [expr {floor(($die - $east_margin - 3 * $column_pitch - $tile_width) / $column_grid) * $column_grid}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die $die] \
  -core_area [list $core_margin $core_margin [expr {$die - $core_margin}] [expr {$die - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# tiles: north row R0 and south row MX, so all tile pins face the spine
set south_row [expr {$core_margin + ceil(($south_margin - $core_margin) / $row_height) * $row_height}]
set north_row [expr {$core_margin + floor(($die - $north_margin - $tile_height - $core_margin) / $row_height) * $row_height}]
set spine_bottom [expr {$south_row + $tile_height}]
set spine_top $north_row
dict for {index inst} $tiles {
  set x [expr {$west_edge + ($index / 2) * $column_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $north_row] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_row] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}
puts [format "outline: die %.3f um square, tiles %.3f x %.3f um, column pitch %.3f um, channel %.3f um" \
  $die $tile_width $tile_height $column_pitch $channel]
puts [format "outline: west strip %.3f um, spine %.3f to %.3f um (%.3f um), east margin %.3f um" \
  $west_edge $spine_bottom $spine_top [expr {$spine_top - $spine_bottom}] \
  [expr {$die - $west_edge - 3 * $column_pitch - $tile_width}]]

# Channels and the east margin beside the tiles stay free of cells, because
# their short rows could get no taps. Rows stop short of the tiles' north and
# south edges by the depth of the outer margins, which leaves those margins
# empty and a band along the tile pins for their wires.
foreach bottom [list $south_row $north_row] {
  set top [expr {$bottom + $tile_height}]
  for {set column 0} {$column < 4} {incr column} {
    set left [expr {$west_edge + $column * $column_pitch + $tile_width}]
    set right [expr {$column < 3 ? $left + $channel : $die}]
    odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  }
}
set halo_y [expr {max($south_row, $die - $north_row - $tile_height) - $core_margin}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$channel / 2 + 0.54}] -halo_width_y $halo_y

# scan flops in place of the plain ones
scan_swap_flops scan_en

proc fence {name insts boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { ord::microns_to_dbu $value }] left bottom right top
    odb::dbBox_create $region $left $bottom $right $top
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "fence $name: [llength $insts] cells in $boxes"
}

proc registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

# The APB slave takes the east half of the strip's south end, beside its pins,
# and the header registers the rest of the strip, beside theirs.
set strip_middle [expr {($core_margin + $west_edge) / 2}]
set strip_east [expr {$west_edge - 0.54}]
set apb_top [expr {$core_margin + $apb_length}]
fence apb [registers {u_apb.*}] [list [list $strip_middle $core_margin $strip_east $apb_top]]
fence header [registers {u_input.*}] [list \
  [list $core_margin $core_margin $strip_middle [expr {$die - $core_margin}]] \
  [list $strip_middle $apb_top $strip_east [expr {$die - $core_margin}]]]

# M6 pins on the west and east edges keep clear of the M6 straps of the top's own
# regions, which the grid stage lays from the core's corner.
set m6_straps [list M6 [list [expr {$core_margin + $own_strap_offset}] [expr {$strap_pitch / 2}] [expr {$m6_strap_width / 2 + 0.064}]]]

# West edge: the header in container order from north to south, container c in
# the c-th of 32 equal stretches beside the tiles, and the core and exact-match
# inputs at the spine.
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set half_length [expr {$spine_bottom - $core_margin}]
set stretch [expr {$half_length / 16}]
for {set container 0} {$container < 32} {incr container} {
  set bits {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend bits "hdr_data\[[expr {32 * $container + $bit}]\]"
  }
  if {$container < 16} {
    set first [expr {$die - $core_margin - ($container + 0.5) * $stretch + 15.5 * $pin_pitch}]
  } else {
    set first [expr {$spine_bottom - ($container - 16 + 0.5) * $stretch + 15.5 * $pin_pitch}]
  }
  pins_place $bits west $first -$pin_pitch {M4 M6} $m6_straps
}
set position [expr {$spine_middle + 3 * $pin_pitch}]
foreach group [list {hdr_ready hdr_valid rst_n clk em_hit} [bus em_action 20]] {
  set position [expr {[pins_place $group west $position -$pin_pitch {M4 M6} $m6_straps] - $pin_group_gap}]
}

# east edge: the result at the spine, the scan ports below it
set position [expr {$spine_middle + 16 * $pin_pitch}]
foreach group [list \
  [concat {res_valid res_hit} [bus res_source 4] [bus res_entry 6] [bus res_action 20]] \
  {scan_mode scan_en} [bus scan_in 16] [bus scan_out 16]] {
  set position [expr {[pins_place $group east $position -$pin_pitch {M4 M6} $m6_straps] - $pin_group_gap}]
}

# south edge: the APB port under the west strip, clock and reset at its west end
set position [expr {$core_margin + 1.0}]
foreach group [list {pclk presetn} {apb_psel apb_penable apb_pwrite} [bus apb_paddr 16] \
  [bus apb_pwdata 32] [bus apb_prdata 32] {apb_pready apb_pslverr}] {
  set position [expr {[pins_place $group south $position $pin_pitch {M5 M3}] + $pin_group_gap}]
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
