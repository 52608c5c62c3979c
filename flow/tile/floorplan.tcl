source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl
source flow/tile/settings.tcl

set build [flow_setting BUILD_DIR build/tile]
set netlist [flow_setting NETLIST $build/synth.v]
set constraints [flow_setting SDC constraints/rmu_tile.sdc]

read_verilog $netlist
link_design rmu_tile
read_sdc $constraints
source $kit_dir/setRC.tcl

set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# synthesized cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Core of 1:2 at the starting utilization, taps included. The taps follow the
# outline, so the first pass measures them and the second sizes the core with them.
# A speed grade other than the released one keeps the released outline, given in
# sites and rows.
set fixed_sites [flow_setting FLOW_CORE_SITES ""]
set fixed_rows [flow_setting FLOW_CORE_ROWS ""]
set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $tap_area) / $core_utilization}]
  set sites [expr {int(round(sqrt($core_area / $core_aspect) / $site_width))}]
  set rows [expr {2 * int(round($core_area / ($sites * $site_width) / $row_height / 2))}]
  if {$fixed_sites ne ""} {
    set sites $fixed_sites
    set rows $fixed_rows
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    }
  }
  initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
puts [format "outline: cells %.1f um2, taps %.1f um2, utilization %.1f%%" $cell_area $tap_area \
  [expr {100 * ($cell_area + $tap_area) / ($core_width * $core_height)}]]

source $kit_dir/openRoad/make_tracks.tcl

# Pins grow outward from clk at the middle of the south edge, a group at a time.
# M5 pins keep clear of the M5 supply straps, whose pattern the grid stage sets
# with its VDD strap 1.08 um east of the middle.
set die_width [expr {$core_width + 2 * $core_margin}]
set centre [expr {$die_width / 2}]
set west_groups [list \
  {clk rst_n scan_out[0]} \
  [concat [bus cfg_wdata 32 1] [bus cfg_addr 10 1] {cfg_read cfg_write}] \
  [concat {key_valid} [bus key_b 32 1] [bus key_a 32 1]] \
  {scan_in[0]}]
set east_groups [list \
  {scan_en scan_out[1]} \
  [bus cfg_rdata 32] \
  [concat {match_valid match_hit} [bus match_entry 6] [bus match_action 20]] \
  {scan_in[1]}]

# The pitch is the widest, in M3 tracks, at which the longer west side still fits.
set west_pins [llength [concat {*}$west_groups]]
set west_room [expr {$centre - $pin_edge_margin - [llength $west_groups] * $pin_group_gap}]
set pin_pitch [expr {min($pin_pitch_most, floor($west_room / $west_pins / 0.036) * 0.036)}]
puts [format "pins: %.3f um apart" $pin_pitch]
set m5_straps [list M5 [list [expr {$centre + $strap_pitch / 4}] [expr {$strap_pitch / 2}] [expr {$m5_strap_width / 2 + 0.072}]]]

# clk at the middle, then west of it from the middle outward
set position $centre
foreach group $west_groups {
  set position [expr {[pins_place $group south $position -$pin_pitch $pin_layers $m5_straps] - $pin_group_gap}]
}

# east of clk, from the middle outward
set position [expr {$centre + $pin_pitch}]
foreach group $east_groups {
  set position [expr {[pins_place $group south $position $pin_pitch $pin_layers $m5_straps] + $pin_group_gap}]
}

# scan flops in place of the plain ones
scan_swap_flops scan_en

write_db $build/floorplan.odb
write_def $build/floorplan.def
