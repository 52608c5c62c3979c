source flow/common/kit.tcl
source flow/common/corners.tcl
source flow/common/stage_reports.tcl
source flow/common/eco.tcl

set build [flow_setting BUILD_DIR build/top]
set tile_build [flow_setting TILE_BUILD build/tile]
set constraints [flow_setting SDC constraints/rmu.sdc]
set reports $build/reports
file mkdir $reports

read_lef $tile_build/rmu_tile.lef
set tile_views [dict create slow $tile_build/rmu_tile_slow.lib fast $tile_build/rmu_tile_fast.lib]
read_corners $tile_views
read_db $build/route.odb
set ::clock_tree_built 1
read_modes $constraints $tile_views
source $kit_dir/setRC.tcl
flow_hook ECO_CONSTRAINTS

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
set top_layer M7
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Repeaters that the legalizer moved out of a fence: a buffer or inverter that the
# repairs put between cells of a fence, but that joined no group, is legalized
# outside every fence, which at the top is the spine's corner, up to 120 um from
# its driver and loads. Each buffer or inverter farther than limit um from the
# box of its driver and loads goes back to that box's middle, joins the group of
# the fence there, and is legalized with every other cell held; its nets lose
# their wires. Returns the number moved.
proc return_stray_repeaters {limit} {
  set block [ord::get_db_block]
  set moves {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"
        || [[$input getNet] getSigType] ne "SIGNAL" || [[$output getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach term [[$input getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set box [[$term getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    foreach term [[$output getNet] getITerms] {
      if {[$term getInst] ne $inst} {
        set box [[$term getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    foreach net [list [$input getNet] [$output getNet]] {
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set box [$inst getBBox]
    set off [expr {max(0, [lindex $xs 0] - [$box xMin], [$box xMin] - [lindex $xs end])
                   + max(0, [lindex $ys 0] - [$box yMin], [$box yMin] - [lindex $ys end])}]
    if {[ord::dbu_to_microns $off] > $limit} {
      lappend moves [list $inst [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] \
        [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
    }
  }
  set held [hold_others]
  set touched {}
  foreach move $moves {
    lassign $move inst x y
    if {[$inst getGroup] eq "NULL"} {
      foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            [lindex [$region getGroups] 0] addInst $inst
            break
          }
        }
        if {[$inst getGroup] ne "NULL"} {
          break
        }
      }
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    foreach term {A Y} {
      lappend touched [[$inst findITerm $term] getNet]
    }
  }
  detailed_placement
  release $held
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $moves] stray repeaters moved back beside their driver and loads, more than $limit um off"
  return [llength $moves]
}

# The stage's neighbouring units are matched to the mean clock arrival at the
# unit's registers, which a rebuilt tree moves, and by different amounts at SS,
# TT and FF. A grade gives the first levels of the routed tree, which every
# register passes, another flavour, may give the tree's first cell another
# size, and puts delay buffers between the clk port and the tree, chosen on the
# routed layout to hold that mean at all three corners (runs/power-recovery.rst, "Mean clock arrival"). Returns the nets whose
# wires must be routed again.
proc clock_root_levels {levels} {
  set found {}
  set nets [list [[ord::get_db_block] findNet clk]]
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term getIoType] eq "INPUT" && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend found $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $next] == 0} {
      error "clock root: no buffer at level $level of the clk tree"
    }
    set nets $next
  }
  return $found
}

proc hold_clock_root {flavor levels cells first} {
  set block [ord::get_db_block]
  set root_cells [clock_root_levels $levels]
  foreach inst $root_cells {
    set name [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavor"]
    puts "clock root: [$inst getName] [[$inst getMaster] getName] -> $name"
    $inst swapMaster [[ord::get_db] findMaster $name]
  }
  set root [lindex $root_cells 0]
  set box [$root getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set touched [list [$block findNet clk]]
  # another size for the tree's first cell, of the same kind (inverter or
  # buffer); it may then overlap its neighbours, so it is legalized with the
  # delay buffers and its output is routed again
  if {$first ne ""} {
    set master [[ord::get_db] findMaster $first]
    regexp {^[A-Z]+} [[$root getMaster] getName] kind
    if {$master eq "NULL" || ![string match ${kind}x* $first]} {
      error "clock root: $first is no $kind cell of the kit"
    }
    puts "clock root: [$root getName] [[$root getMaster] getName] -> $first"
    $root swapMaster $master
    lappend touched [[$root findITerm Y] getNet]
  }
  set held [hold_others]
  if {$first ne ""} {
    $root setPlacementStatus PLACED
  }
  set buffers {}
  set index 0
  foreach cell $cells {
    set loads {}
    foreach term [[$block findNet clk] getITerms] {
      if {[$term getIoType] eq "INPUT"} {
        lappend loads [get_full_name [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]]
      }
    }
    lappend buffers [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name clock_root_delay$index -net_name clock_root_delay$index]
    puts "clock root: $cell between clk and [llength $loads] loads"
    incr index
  }
  detailed_placement
  release $held
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  foreach inst [$block getInsts] {
    if {[string match clock_root_delay* [$inst getName]]} {
      lappend touched [[$inst findITerm Y] getNet]
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Port buffers, and the leaves of the APB clock behind its multiplexer: these
# came out of the tree with 17 to 19 clock pins on some 120 um of wire each,
# 93 ps of slew at the typical corner against a limit of 60.
global_route -start_incremental
set root_flavor [flow_setting CLOCK_ROOT_FLAVOR ""]
if {$root_flavor ne ""} {
  hold_clock_root $root_flavor [flow_setting CLOCK_ROOT_LEVELS 1] [flow_setting CLOCK_ROOT_DELAY ""] \
    [flow_setting CLOCK_ROOT_FIRST ""]
}
buffer_bare_ports BUFx2_ASAP7_75t_R
split_clock_leaves BUFx6f_ASAP7_75t_R [flow_setting CLOCK_LEAF_WIRE 80] [flow_setting CLOCK_LEAF_PINS 6]
# A grade may move repeaters that the legalizer left far outside the fences back
# beside their driver and loads (limit in um).
set stray_limit [flow_setting ECO_STRAY_LIMIT ""]
if {$stray_limit ne ""} {
  return_stray_repeaters $stray_limit
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter [flow_setting ROUTE_ITERATIONS 64] -verbose 1

# Hold at the fast corner came out within 2 ps after routing, and sign-off read the
# tile's hold 1 ps worse than the flow did, so hold is repaired once more on
# extracted wires with a small margin.
# the port budgets follow the mean clock arrival, which the root may have moved
if {$root_flavor ne ""} {
  read_modes $constraints $tile_views
  flow_hook ECO_CONSTRAINTS
}
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
global_route -start_incremental
repair_timing -hold -hold_margin [flow_setting ECO_HOLD_MARGIN 4] {*}[flow_setting HOLD_REPAIR_OPTIONS ""]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion_hold.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter [flow_setting ROUTE_ITERATIONS 64] -verbose 1

write_db $build/eco.odb

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
flow_hook ECO_REPORTS
stage_reports eco $reports
