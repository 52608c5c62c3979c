# Port and clock timing of a level, read from OpenSTA's reports; sourced by
# port_timing.tcl and characterize.tcl.

# an input bounded by a maximum delay that ignores clock latency (the asynchronous
# resets) has no clocked required time, but the view gives it a setup arc. Its required time is the
# period less data delay and setup, plus the early clock arrival at the
# capturing register, as for a clocked input.
proc bound_times {port} {
  set times {}
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_from $port -path_delay max]
    if {[llength $ends] != 1 || ![$ends is_path_delay]} {
      fail "[get_full_name $port]: no single bounded path from the port"
    }

    # the path end is gone once another property asks for timing
    set needed [expr {[sta::time_sta_ui [$ends data_arrival_time]] + [sta::time_sta_ui [$ends margin]]}]
    set register [get_cells -of_objects [get_property $ends endpoint]]
    set clock_pin [get_pins -of_objects $register -filter "is_register_clock"]
    set clock [clock_names $clock_pin]
    if {[llength $clock_pin] != 1 || [llength $clock] != 1} {
      fail "[get_full_name $port]: no single clock at [get_full_name $register]"
    }
    set capture [get_property $clock_pin arrival_min_rise]
    lappend times [expr {[get_property [get_clocks $clock] period] - $needed + $capture}]
  }
  return [list $clock ^ --- [format %.4f [lindex $times 0]] --- [format %.4f [lindex $times 1]]]
}

# required times at inputs and arrivals at outputs, a min:max pair for each edge and clock
proc edge_times {command port} {
  sta::redirect_string_begin
  $command -digits 4 $port
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split [string trim $text] "\n"] {
    if {[regexp {^\s*r 0\.0+:0\.0+ f 0\.0+:0\.0+$} $line]} {
      continue
    }
    if {$command eq "report_required" && [regexp {^\s*r ---:(-?[\d.]+) f ---:(-?[\d.]+)$} $line]} {
      lappend found [bound_times $port]
      continue
    }
    if {![regexp {^\((\S+) (\^|v)\) r (-?[\d.]+|---):(-?[\d.]+|---) f (-?[\d.]+|---):(-?[\d.]+|---)$} $line -> clock edge \
      rise_min rise_max fall_min fall_max]} {
      fail "unparsed $command line for [get_full_name $port]: $line"
    }
    lappend found [list $clock $edge $rise_min $rise_max $fall_min $fall_max]
  }
  return $found
}

proc write_ports {out direction command clock_ports} {
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [get_property $port direction] ne $direction} {
      continue
    }
    set load 0
    if {$direction eq "output"} {
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    }
    set slew [get_property $port slew_max]
    set times [edge_times $command $port]
    if {[llength $times] == 0} {
      puts $out [format "port\t%s\t%s\t-\t-\t%.4f\t%.4f\t-\t-\t-\t-" $name $direction $slew $load]
    }
    foreach entry $times {
      lassign $entry clock edge rise_min rise_max fall_min fall_max
      puts $out [format "port\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%s\t%s\t%s\t%s" $name $direction $clock $edge \
        $slew $load $rise_min $rise_max $fall_min $fall_max]
    }
  }
}
proc clock_ports {} {
  lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}
}

# clocks with their source port, period and the earliest and latest clock pin of
# their registers and latches
proc write_clocks {out} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[clock_names $pin] ne $name || [get_property [$pin instance] is_macro]} {
        continue
      }
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    if {[llength $early] == 0} {
      fail "no registers on clock $name"
    }
    puts $out [format "clock\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $name $source [get_property $clock period] \
      [get_property [get_ports $source] slew_max] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]

    # blocks add their own clock tree, which their views give against the slew at their pin
    foreach pin [get_pins -of_objects [get_cells * -filter "is_macro"] -filter "direction == input"] {
      set cell [$pin instance]
      if {[clock_names $pin] ne $name} {
        continue
      }
      puts $out [format "block\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $name [get_full_name $pin] \
        [get_property $cell ref_name] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
        [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]]
    }
  }
}

# OpenSTA 3.1 leaves out every pulse width check of a clock that a path
# exception names with -from (the top's crossings between clk and pclk). Pulse
# widths do not depend on path exceptions, so a session drops those between
# clocks once its paths are written, before it writes the pulse widths.
proc drop_clock_exceptions {} {
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from ne $to} {
        unset_path_exceptions -from $from -to $to
      }
    }
  }
}

# the narrowest high and low pulse at each clock port that the level's
# registers, latches, clock gates and blocks take. OpenSTA's pulse width check of
# each clock pin gives the width that the pin needs and the width that it gets
# from the clock's waveform at the port; the port then needs the pin's width
# plus what the tree takes from the pulse on its way to the pin. Every clock
# pin of a register or latch must have a check (the kit's latches give only
# the low pulse, its flip-flops both).
proc write_pulse_widths {out} {
  sta::redirect_string_begin
  report_check_types -min_pulse_width -max_count 100000000 -digits 4
  set text [sta::redirect_string_end]
  set needs [dict create]
  set checked [dict create]
  set rows 0
  foreach line [split $text "\n"] {
    set line [string trimright $line]
    if {$line eq "" || [regexp {^\s+Required\s+Actual$} $line] || [regexp {^Pin\s+Width\s+Width\s+Slack$} $line] \
      || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+) \((high|low)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> name level \
      required actual slack]} {
      fail "unparsed pulse width line: $line"
    }
    incr rows
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "pulse width check of $name, which is no pin"
    }
    dict set checked $name $level 1
    set clocks [clock_names $pin]
    if {[llength $clocks] == 0} {
      fail "pulse width check of $name, which has no clock"
    }
    foreach clock $clocks {
      set object [get_clocks $clock]
      set waveform [$object waveform]
      set high [expr {[sta::time_sta_ui [lindex $waveform 1]] - [sta::time_sta_ui [lindex $waveform 0]]}]
      set width [expr {$level eq "high" ? $high : [get_property $object period] - $high}]
      set need [expr {$required + $width - $actual}]
      if {![dict exists $needs $clock $level] || $need > [dict get $needs $clock $level]} {
        dict set needs $clock $level $need
      }
    }
  }
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $checked $name]} {
      fail "no pulse width check at $name ($rows checks read)"
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach level {high low} {
      if {![dict exists $needs $name $level]} {
        fail "no $level pulse width check on clock $name ($rows checks read)"
      }
    }
    set port [lindex [get_property $clock sources] 0]
    puts $out [format "pulse\t%s\t%s\t%.4f\t%.4f\t%.4f" $name [get_full_name $port] [get_property $port slew_max] \
      [dict get $needs $name high] [dict get $needs $name low]]
  }
}

# leakage of the whole level at the corner, blocks included from their views, in watts
proc write_leakage {out} {
  set power [sta::design_power [sta::cmd_scene]]
  if {[llength $power] < 4 || ![string is double -strict [lindex $power 2]] || [lindex $power 2] <= 0} {
    fail "no leakage in the design's power: $power"
  }
  puts $out [format "leakage\t%.6e" [lindex $power 2]]
}
