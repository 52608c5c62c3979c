set corner_codes {slow SS fast FF}

proc corner_liberty {role} {
  global kit_dir flavors corner_codes
  set corner [dict get $corner_codes $role]
  set files {}
  foreach flavor $flavors {
    set vt [expr {$flavor eq "R" ? "RVT" : "${flavor}VT"}]
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# macros gives a block's view for each corner role
proc read_corners {{macros {}}} {
  define_corners slow fast
  foreach role {slow fast} {
    foreach file [corner_liberty $role] {
      read_liberty -corner $role $file
    }
    if {[dict exists $macros $role]} {
      read_liberty -corner $role [dict get $macros $role]
    }
  }
}

# Shift mode leaves scan_en free, so that hold on the scan paths is repaired
# together with func timing. The func scenes are the corners themselves.
proc read_modes {constraints {macros {}}} {
  foreach mode {func shift} {
    set ::env(RMU_MODE) $mode
    read_sdc -mode $mode $constraints
  }
  unset ::env(RMU_MODE)
  if {![info exists ::shift_scenes]} {
    set ::shift_scenes 1
    foreach role {slow fast} {
      set files [corner_liberty $role]
      if {[dict exists $macros $role]} {
        lappend files [dict get $macros $role]
      }
      define_scene shift_$role -mode shift -liberty $files
    }
  }
  set_scene slow
}
