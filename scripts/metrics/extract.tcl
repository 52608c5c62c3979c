source [file dirname [info script]]/session.tcl

set kit $::env(FLOW_HOME)/platforms/asap7
set def [readable [setting METRICS_DEF]]
set output [setting METRICS_OUTPUT]

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [setting METRICS_LEFS " "] {
  read_lef [readable $lef]
}
read_def $def

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $output
puts "parasitics of $def written to $output"
