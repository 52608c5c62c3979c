set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]

set_thread_count $::env(SYNTH_THREADS)

# slow-corner libraries
# plain flops only: DFFHQN has the scan twin SDFH that the floorplan stage swaps in; the others have none
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# design
foreach box [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]]] {
  if {$box ne ""} {
    read_rtl -blackbox $box
  }
}
read_rtl -top $top {*}$sources

# registers keep their rtl names for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_netlist $out/synth.v
