proc bus {name width {reverse 0}} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  if {$reverse} {
    set bits [lreverse $bits]
  }
  return $bits
}

# Pins stand in slots a fixed step apart along one edge, and the layer alternates
# from slot to slot, starting with the first layer. A slot whose layer would meet a supply strap there takes the
# other layer. Straps are given per layer as {first period keepout} in microns.
proc pins_place {names edge start step layers {straps {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set position $start
  set slot 0
  foreach name $names {
    set layer [lindex $layers [expr {$slot % 2}]]
    if {[dict exists $straps $layer]} {
      lassign [dict get $straps $layer] first period keepout
      set phase [expr {fmod($position - $first + 1000 * $period, $period)}]
      if {$phase < $keepout || $phase > $period - $keepout} {
        set layer [lindex $layers [expr {($slot + 1) % 2}]]
      }
    }
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
      west { set location [list 0 $position] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr slot
  }
  return $position
}
