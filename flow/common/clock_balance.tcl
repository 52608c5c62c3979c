# The tile views give the clock tree inside a tile as min and max clock tree
# paths against the slew at its clock pin; the midpoint of the two rise tables,
# read at that slew, is the tile's insertion delay.
proc view_insertion {liberty slew} {
  set text [read [set file [open $liberty]]]
  close $file
  regexp {lu_table_template\(template_4\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
  set index [split $index ,]
  set tables {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $kind;\\s*cell_rise\\(\\w+\\) \\x7b\\s*values\\(\"(\[^\"\]*)\"\\)" $text -> values
    lappend tables [split $values ,]
  }
  set position 0
  while {$position < [llength $index] - 2 && [lindex $index $position+1] < $slew} {
    incr position
  }
  set low [lindex $index $position]
  set high [lindex $index $position+1]
  set share [expr {max(0.0, min(1.0, double($slew - $low) / ($high - $low)))}]
  set sum 0.0
  foreach table $tables {
    set sum [expr {$sum + [lindex $table $position] + $share * ([lindex $table $position+1] - [lindex $table $position])}]
  }
  return [expr {$sum / 2}]
}

# register clock pins that a clock buffer reaches, and block clock pins
proc clock_loads {net} {
  set registers 0
  set blocks 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr blocks
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      lassign [clock_loads [[$inst findITerm Y] getNet]] more_registers more_blocks
      incr registers $more_registers
      incr blocks $more_blocks
    } else {
      incr registers
    }
  }
  return [list $registers $blocks]
}

# the clock buffers that head branches of registers alone, under nets that also reach blocks
proc register_branches {net} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    lassign [clock_loads $output] registers blocks
    if {$blocks == 0 && $registers > 0} {
      lappend found $term
    } elseif {$blocks > 0} {
      lappend found {*}[register_branches $output]
    }
  }
  return $found
}

proc mean_arrival {clock scene} {
  set pins [dict get [::clock_arrival::sinks $clock] $scene]
  expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}
}

# Delays the branches of the level's own registers, a buffer at a time, until
# their mean arrival meets that of the registers inside the blocks.
proc balance_to_blocks {clock blocks liberty buffer_cell scene} {
  set targets {}
  foreach block $blocks {
    set pin [get_pins $block/$clock]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    lappend targets [expr {$arrival + [view_insertion $liberty [get_property $pin slew_max]]}]
  }
  set target [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]
  set branches [register_branches [[ord::get_db_block] findNet $clock]]
  set added 0
  while {1} {
    set mean [mean_arrival $clock $scene]
    puts [format "balance: registers at %.1f, block registers at %.1f, %d delay buffers on %d branches" \
      $mean $target $added [llength $branches]]
    if {$target - $mean < [flow_setting BALANCE_STEP 10] || $added >= 40} {
      break
    }
    foreach term $branches {
      set box [[$term getInst] getBBox]
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list [get_full_name [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]]] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name clock_delay -net_name clock_delay]
      set_dont_touch $buffer
      incr added
    }
    estimate_parasitics -placement
  }
  return $added
}
