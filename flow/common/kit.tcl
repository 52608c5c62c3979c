proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Commands of the place-and-route tool's own, which the make include passes in
# FLOW_HOOK_<POINT>, run at fixed points of the stages.
proc flow_hook {point} {
  set commands [flow_setting FLOW_HOOK_$point ""]
  if {$commands ne ""} {
    puts "hook $point: $commands"
    uplevel #0 $commands
  }
}

set kit_dir [flow_setting ASAP7_DIR $::env(FLOW_HOME)/platforms/asap7]
set flavors [flow_setting FLOW_VT {L R SL}]

# technology and cells
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
