proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no cell $name"
  }
  return $master
}

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "scan: no net $name"
  }
  return $net
}

# DFFHQNxN_* becomes SDFHxN_* of the same drive and flavor. Both give QN, so the
# functional polarity is kept and only SE and SI are new.
proc scan_swap_flops {enable_name} {
  set block [ord::get_db_block]
  set enable [scan_net $block $enable_name]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
      continue
    }
    set instance_name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [scan_master SDFHx${drive}_$suffix] $instance_name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    incr swapped
  }

  # clock gates keep their test enable on the scan enable
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test [$inst findITerm SE]
    if {[$test getNet] ne $enable} {
      $test disconnect
      $test connect $enable
    }
    incr gates
  }
  puts "scan: $swapped flops swapped, $gates clock gates on $enable_name"
  return $swapped
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# order of one column of flops, row by row, alternating direction in each row
proc scan_column_order {flops direction} {
  set rows {}
  foreach inst $flops {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] $inst]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "down"} {
    set keys [lreverse $keys]
  }
  set order {}
  set flip 0
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set flip [expr {!$flip}]
  }
  return $order
}

proc scan_centre_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# SI of each flop in turn from the one before, the first from the given net;
# returns the last flop's QN net
proc scan_link {block previous order} {
  foreach inst $order {
    set data [$inst findITerm SI]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  return $previous
}

# the port's old tie-off gives way to a buffer from the chain's last net
proc scan_drive_port {block port net buffer_master buffer_name beside} {
  set output [scan_net $block $port]
  foreach term [$output getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      $term disconnect
      scan_remove_dangling $block $driver
    }
  }
  set buffer [odb::dbInst_create $block [scan_master $buffer_master] $buffer_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$beside getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Chains are cut from the flops sorted west to east, so chain 0 is the west-most.
# Each chain runs north in its outer column and back south in its inner column, so it
# starts beside its own scan input at the die's edge and ends near the middle.
proc scan_stitch {chains input_format output_format buffer_master} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [scan_flops $block] {
    lappend flops [list [scan_centre_x $inst] $inst]
  }
  set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
  set total [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $members] / 2}]
    set west [lrange $members 0 [expr {$half - 1}]]
    set east [lrange $members $half end]
    if {$chain < $chains / 2} {
      set order [concat [scan_column_order $west up] [scan_column_order $east down]]
    } else {
      set order [concat [scan_column_order $east up] [scan_column_order $west down]]
    }

    set tail [scan_link $block [scan_net $block [format $input_format $chain]] $order]
    scan_drive_port $block [format $output_format $chain] $tail $buffer_master "scan_out${chain}_buffer" [lindex $order end]
    lappend lengths [llength $order]
  }
  puts "scan: $chains chains of [join $lengths {, }] flops"
  return $lengths
}

# a cell whose outputs drive nothing is removed, and so are the cells behind it
proc scan_remove_dangling {block inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      if {[llength [[$term getNet] getITerms]] > 1 || [llength [[$term getNet] getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }]
    if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        scan_remove_dangling $block $driver
      }
    }
  }
}

# Chain k of the top enters at scan_in[k], which feeds tile k/2 in the netlist,
# leaves that tile at its scan output k%2, passes a lockup latch on the core
# clock and then one segment of the top's own flops to scan_out[k]. The APB
# domain's flops form the segment of chain 0, the other flops are cut into the
# remaining segments from west to east. A segment starts on the side of its
# tile, north for the R0 row and south for the MX row. No segment ends on a synchronizer's
# first stage, which would give its setup a path from the chain.
proc scan_stitch_top {chains apb_clock_net core_clock latch_master buffer_master} {
  set block [ord::get_db_block]
  set apb {}
  set core {}
  foreach inst [scan_flops $block] {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [$clock getName] eq $apb_clock_net} {
      lappend apb $inst
    } else {
      lappend core [list [scan_centre_x $inst] $inst]
    }
  }
  set core [lmap entry [lsort -integer -index 0 $core] { lindex $entry 1 }]
  set segments [list $apb]
  set shares [expr {$chains - 1}]
  for {set share 0} {$share < $shares} {incr share} {
    lappend segments [lrange $core [expr {$share * [llength $core] / $shares}] \
      [expr {($share + 1) * [llength $core] / $shares - 1}]]
  }

  set lengths {}
  set clock [scan_net $block $core_clock]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set order [scan_column_order [lindex $segments $chain] [expr {$chain / 2 % 2 ? "up" : "down"}]]
    if {[string match {*first_stage*} [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    set tile [$block findInst "u_tile[expr {$chain / 2}]"]
    set tile_output [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
    if {[$tile_output getNet] eq "NULL"} {
      $tile_output connect [odb::dbNet_create $block "u_tile[expr {$chain / 2}]_scan_out[expr {$chain % 2}]"]
    }
    set latch [odb::dbInst_create $block [scan_master $latch_master] "scan_lockup$chain"]
    [$latch findITerm D] connect [$tile_output getNet]
    [$latch findITerm CLK] connect $clock
    set latched [odb::dbNet_create $block "scan_lockup${chain}_q"]
    [$latch findITerm Q] connect $latched
    set first_box [[lindex $order 0] getBBox]
    $latch setLocation [$first_box xMin] [$first_box yMin]
    $latch setPlacementStatus PLACED
    set tail [scan_link $block $latched $order]
    scan_drive_port $block "scan_out\[$chain\]" $tail $buffer_master "scan_out${chain}_buffer" [lindex $order end]
    lappend lengths [llength $order]
  }
  puts "scan: $chains top segments of [join $lengths {, }] flops behind the tile chains"
  return $lengths
}
