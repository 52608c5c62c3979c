proc flavor_counts {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP" && ![string match FILLER* [$master getName]] \
      && ![string match DECAP* [$master getName]] && [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

# slack by scene, clock tree, limits, flavors and area of one stage
proc stage_reports {stage reports} {
  set file $reports/${stage}_timing.rpt
  close [open $file w]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $scene -format slack_only -digits 1 >> $file
    }
  }
  report_tns -max -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    if {[catch {clock_summary $file $clock} message]} {
      puts "clock_summary $clock: $message"
    }
  }
  report_clock_latency -digits 1 >> $file
  report_clock_skew -digits 1 >> $file
  report_clock_skew -hold -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  foreach scene {slow fast shift_fast} {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 10 -digits 1 >> $file
  }
  report_checks -path_delay max -scenes slow -format end -group_path_count 10 -digits 1 >> $file
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 2 -digits 1 >> $file

  report_design_area > $reports/${stage}_area.rpt
  report_cell_usage >> $reports/${stage}_area.rpt
  set counts [flavor_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set out [open $reports/${stage}_flavors.rpt w]
  dict for {flavor count} $counts {
    puts $out [format "%-3s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
  }
  close $out
}

# insertion delay and spread of the register clock pins, midway between early and
# late as the port budgets count them, at each scene
proc clock_summary {file clock} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    return
  }
  set out [open $file a]
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "clock %s scene %-10s sinks %5d insertion %.1f to %.1f, mean %.1f, spread %.1f" \
      $clock $scene [llength $times] $least $most $mean [expr {$most - $least}]]
  }
  close $out
}

# Gate ahead of detailed routing: the tracks over capacity in a global route's
# congestion report, summed over its edges, against the most that a setting allows.
# No setting, no gate. A missing report means no edge was over capacity.
proc overflow_gate {report setting} {
  set most [flow_setting $setting ""]
  if {$most eq ""} {
    return
  }
  set over 0
  set edges 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
        incr over $tracks
        incr edges
      }
    }
    close $file
  }
  puts "overflow gate: $over tracks over capacity on $edges edges in [file tail $report], $most at most"
  if {$over > $most} {
    # A miss lets detailed routing go on only where the pending list names the
    # level's gate (a row starting LEVEL:route_gate); it stays an open item.
    set level [flow_setting ROUTE_GATE_LEVEL ""]
    set pending [flow_setting ROUTE_GATE_PENDING signoff/pending]
    if {$level ne "" && [file exists $pending]} {
      set file [open $pending]
      set rows [split [read $file] \n]
      close $file
      foreach row $rows {
        if {[regexp {^(\S+)} $row -> key] && $key eq "$level:route_gate"} {
          puts "overflow gate: listed as pending for $level, detailed routing goes on with the miss open"
          return
        }
      }
    }
    error "global route: $over tracks over capacity in [file tail $report], more than $most ($setting)"
  }
}
