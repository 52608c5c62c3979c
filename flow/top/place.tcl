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

# A grade may move more cells into a fence (fence:pattern, separated by spaces),
# such as the APB clock's multiplexer, which otherwise stands between the clk and
# pclk pins and draws pclk and the APB clock's tree through the strip.
foreach entry [flow_setting FENCE_CELLS ""] {
  lassign [split $entry :] fence pattern
  set group [[ord::get_db_block] findGroup $fence]
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      lappend added [$inst getName]
    }
  }
  if {[llength $added] == 0} {
    error "fence cells: no cell matches $pattern outside a fence"
  }
  puts "fence cells: $fence takes $added"
}

# A grade may move into a fence the logic that only its registers and ports feed
# (fence:register pattern:port pattern, separated by spaces): the cells whose
# inputs all come from those registers, those input ports, ties or such cells,
# and that feed those registers or output ports. Synthesis gives them no module
# name, so without this the placer may stand them far from both ends, as it put
# the APB write data's load-enable multiplexers in the spine's corner, 100 um
# from the data pins and the registers.
proc fence_cone_cells {fence register_pattern port_pattern} {
  set block [ord::get_db_block]
  set group [$block findGroup $fence]
  # nets driven by the fence's registers or by its input ports
  set own [dict create]
  foreach inst [$block getInsts] {
    if {[string match $register_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          dict set own [[$term getNet] getName] 1
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match $port_pattern [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
      dict set own [[$bterm getNet] getName] 1
    }
  }
  # and nets of tie cells
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          dict set own [[$term getNet] getName] 1
        }
      }
    }
  }
  # cells fed only from those nets, to a fixed point
  set cone [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $cone $name] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isSequential]
          || [[$inst getMaster] isBlock]} {
        continue
      }
      set inputs 0
      set outputs {}
      set fed 1
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$term isOutputSignal]} {
          lappend outputs [$net getName]
        } elseif {[$term isInputSignal]} {
          incr inputs
          if {![dict exists $own [$net getName]]} {
            set fed 0
          }
        }
      }
      if {$fed && $inputs > 0 && [llength $outputs] > 0} {
        dict set cone $name $outputs
        foreach net $outputs {
          dict set own $net 1
        }
        set changed 1
      }
    }
  }
  # of those, the cells that reach the fence's registers or output ports
  set wanted [dict create]
  foreach inst [$block getInsts] {
    if {[string match $register_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          dict set wanted [[$term getNet] getName] 1
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match $port_pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      dict set wanted [[$bterm getNet] getName] 1
    }
  }
  set added 0
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name outputs} $cone {
      foreach net $outputs {
        if {[dict exists $wanted $net]} {
          set inst [$block findInst $name]
          $group addInst $inst
          foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
              dict set wanted [[$term getNet] getName] 1
            }
          }
          dict unset cone $name
          incr added
          set changed 1
          break
        }
      }
    }
  }
  if {$added == 0} {
    error "fence cone: no cell for fence $fence"
  }
  puts "fence cone: $fence takes $added cells fed only by $register_pattern and $port_pattern"
}
foreach entry [flow_setting FENCE_CONES ""] {
  fence_cone_cells {*}[split $entry :]
}

# A grade may give the scan enables of a fence's registers a buffer of their own
# in the middle of the fence, ahead of placement and its repairs. Without it the
# repairs hang them on branches of the scan enable's tree whose buffers stand
# where the tree meets the strip, and each later repair of those branches adds
# buffers there.
foreach fence [flow_setting SCAN_ENABLE_FENCE_BUFFERS ""] {
  set group [[ord::get_db_block] findGroup $fence]
  set pins {}
  foreach inst [$group getInsts] {
    set pin [$inst findITerm SE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getName] eq "scan_en"} {
      lappend pins [$inst getName]/SE
    }
  }
  if {[llength $pins] == 0} {
    error "scan enable buffer: no scan enable pin on scan_en in fence $fence"
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pins] -location $location \
    -buffer_name scan_en_$fence -net_name scan_en_$fence
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_en_$fence* [$inst getName]]} {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
      lappend buffers [$inst getName]
    }
  }
  puts "scan enable buffer: $buffers drives [llength $pins] scan enables of fence $fence, at $location um"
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
