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

# parasitics extracted before the netlist was written belong to another layout
proc fresh_spef {spef netlist} {
  readable $spef
  if {[file mtime $spef] < [file mtime $netlist]} {
    fail "$spef is older than $netlist"
  }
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
