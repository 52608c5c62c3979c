source [file dirname [info script]]/session.tcl

# Shift of the mean clock arrival at the top's registers for a change at the
# root of the clk tree, timed in the session on a routed layout and its SPEF at
# one corner. The mean is of the early and late arrival at each register's
# clock pin, which follows sign-off's figure to within a constant of 1 to 4 ps.
# METRICS_ROOT_CHANGE is FLAVOR:LEVELS:CELLS (levels 0 to LEVELS take FLAVOR,
# CELLS go between the clk port and the tree, the first beside the tree);
# METRICS_ROOT_SWAPS gives INSTANCE=CELL pairs for cells already in place.
set corner [setting METRICS_CORNER]
set role [dict get {SS slow TT typical FF fast} $corner]
read_kit $corner
read_liberty [readable [setting METRICS_TILE_VIEW_DIR]/rmu_tile_$role.lib]
read_verilog [readable [setting METRICS_NETLIST]]
link_design rmu
read_spef [readable [setting METRICS_SPEF]]
read_constraints [setting METRICS_SDC] func

proc mean_arrival {} {
  set clock [get_clocks clk]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rmu_tile"} {
      continue
    }
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    fail "no registers on clk"
  }
  return [expr {$sum / $count}]
}

proc root_levels {levels} {
  set found {}
  set nets [list clk]
  for {set level 0} {$level <= $levels} {incr level} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
          lappend found $cell
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_full_name [get_nets -of_objects $output]]
          }
        }
      }
    }
    if {[llength $next] == 0} {
      fail "no buffer at level $level of the clk tree"
    }
    set nets $next
  }
  return $found
}

set base [mean_arrival]

lassign [split [setting METRICS_ROOT_CHANGE -:0:] :] flavor levels cells
if {$flavor ne "-"} {
  foreach cell [root_levels $levels] {
    set ref [get_property $cell ref_name]
    regsub {_ASAP7_75t_(R|L|SL)$} $ref "_ASAP7_75t_$flavor" name
    replace_cell $cell [lindex [get_lib_cells */$name] 0]
  }
}
set index 0
foreach name [split $cells ,] {
  if {$name eq ""} {
    continue
  }
  set loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
  make_net root_delay$index
  make_instance root_delay$index [lindex [get_lib_cells */$name] 0]
  foreach pin $loads {
    disconnect_pin clk $pin
    connect_pin root_delay$index $pin
  }
  connect_pin clk [get_pins root_delay$index/A]
  connect_pin root_delay$index [get_pins root_delay$index/Y]
  incr index
}
set swaps [expr {[info exists ::env(METRICS_ROOT_SWAPS)] ? $::env(METRICS_ROOT_SWAPS) : ""}]
foreach pair $swaps {
  lassign [split $pair =] instance name
  replace_cell [get_cells $instance] [lindex [get_lib_cells */$name] 0]
}

puts [format "root change at %s: mean arrival %.2f ps, shift %+.2f ps" $corner [mean_arrival] [expr {[mean_arrival] - $base}]]
