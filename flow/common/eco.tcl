# Ports whose net meets a cell other than a buffer or inverter, clocks aside;
# repairs after the placement may have taken their buffers out.
proc bare_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
      continue
    }
    foreach term [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# A buffer between each bare port and its logic, legalized with every other cell
# held in place, so that only the nets of the port and the buffer lose their wires.
proc buffer_bare_ports {buffer_cell} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set touched {}
  set buffers {}
  foreach bterm [bare_ports] {
    set name [$bterm getName]
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location $location \
      -buffer_name port_buffer_$label -net_name port_net_$label]
    lappend buffers $buffer
    puts "eco: [$bterm getIoType] $name buffered by [get_full_name $buffer]"
    foreach term [[$block findInst [get_full_name $buffer]] getITerms] {
      if {[$term getNet] ne "NULL"} {
        lappend touched [$term getNet]
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength $buffers]
}

proc hold_others {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Leaf nets of a clock tree with long wire are split into groups of nearby
# clock pins, each behind a buffer of its own at the group's centre.
proc split_clock_leaves {buffer_cell longest group_size} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        if {![[[$term getInst] getMaster] isSequential]} {
          set pins {}
          break
        }
        lappend pins $term
      }
    }
    if {[llength $pins] > $group_size && [ord::dbu_to_microns [[$net getWire] getLength]] > $longest} {
      lappend leaves [list $net $pins]
    }
  }
  set held [hold_others]
  set added 0
  foreach leaf $leaves {
    lassign $leaf net pins
    set placed {}
    foreach term $pins {
      set box [[$term getInst] getBBox]
      lappend placed [list [$box yMin] [$box xMin] $term]
    }
    set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
    set groups [expr {int(ceil(double([llength $placed]) / $group_size))}]
    set size [expr {int(ceil(double([llength $placed]) / $groups))}]
    puts "eco: clock net [$net getName], [llength $pins] pins, [ord::dbu_to_microns [[$net getWire] getLength]] um, $groups groups"
    odb::dbWire_destroy [$net getWire]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set x 0
      set y 0
      set names {}
      foreach entry $group {
        lassign $entry bottom left term
        set x [expr {$x + $left}]
        set y [expr {$y + $bottom}]
        lappend names [string map {[ \\[ ] \\]} [[$term getInst] getName]/[[$term getMTerm] getName]]
      }
      set location [list [ord::dbu_to_microns [expr {$x / [llength $group]}]] [ord::dbu_to_microns [expr {$y / [llength $group]}]]]
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $names] -location $location \
        -buffer_name clock_split -net_name clock_split]
      set_dont_touch $buffer
      incr added
    }
  }
  detailed_placement
  release $held
  return $added
}
