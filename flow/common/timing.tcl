set corner [flow_setting FLOW_CORNER SS]
set corner_role [dict get {SS slow TT typical FF fast} $corner]

# timing views of one corner
foreach flavor $flavors {
  set vt [expr {$flavor eq "R" ? "RVT" : "${flavor}VT"}]
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
