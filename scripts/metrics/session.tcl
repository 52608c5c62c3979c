proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name not set"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  return $path
}

# parasitics are taken only with the record of their extraction, md5sum's line
# for the layout that was extracted (mk/views.mk). The file of that name beside
# the netlist, the final DEF written with it, must have the recorded sum. Dates
# are not compared, since a rebuild writes an unchanged layout anew.
proc matching_spef {spef record netlist} {
  readable $spef
  set file [open [readable $record]]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[llength $lines] != 1 || ![regexp {^\\?([0-9a-f]{32}) [ *](.+)$} [lindex $lines 0] -> recorded named]} {
    fail "no md5 sum of a layout in $record"
  }
  set layout [readable [file join [file dirname $netlist] [file tail $named]]]
  if {[catch {exec md5sum < $layout} sum]} {
    fail "md5sum of $layout: $sum"
  }
  set sum [lindex $sum 0]
  if {$sum ne $recorded} {
    fail "$spef belongs to another layout: $record gives $recorded for $named, $layout has $sum"
  }
  puts "parasitics $spef match $layout (md5 $sum)"
  return $spef
}

# every threshold flavor of the kit at one corner (SS or FF), of the dates that the layout reads
proc read_kit {corner} {
  set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavor {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty [readable $dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib.gz]
    }
    read_liberty [readable $dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib]
  }
}

# the port budgets count from the registers' mean clock arrival, which the
# constraints measure only on a built tree. Read the parasitics before this.
proc read_constraints {sdc mode} {
  set ::clock_tree_built 1
  set ::env(RMU_MODE) $mode
  read_sdc [readable $sdc]
  set_propagated_clock [all_clocks]
}

# unannotated drivers would be timed as bare pins
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
    fail "no parasitic annotation summary"
  }
  return $missing
}

# all_registers -clock also returns the registers behind a clock multiplexer
# whose select the case analysis holds, so each pin's own clocks are read
proc clock_names {pin} {
  lsort [lmap clock [get_property $pin clocks] {get_name $clock}]
}
