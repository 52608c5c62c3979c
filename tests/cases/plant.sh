#!/bin/sh
# Plants one fault in the build folder of a copy of the project, for the sign-off
# configurations' [[fault]] entries. Run from the project's root. A second
# argument names a speed grade other than the released one, whose layouts and views
# stand in build/<grade>; the synthesized netlists are the released grade's.
set -eu

fault=$1
grade=${2:-}
root=build${grade:+/$grade}
cells=build/sim/kit_cells.v

replace() {
  cmp -s "$1" "$1.new" && { echo "fault not planted: $fault"; rm -f "$1.new"; exit 1; }
  mv "$1.new" "$1"
}

case $fault in
  # key_a[0] moved to the north edge of the tile
  pin_north)
    awk '/^    - key_a\[0\] /{moved=1} moved && /FIXED \(/ {sub(/FIXED \( [0-9]+ [0-9]+ \) N/, "FIXED ( 4092 97698 ) S"); moved=0} {print}' \
      $root/tile/place.def > $root/tile/place.def.new
    replace $root/tile/place.def ;;

  # the east column of tiles 3 um further east, in the placed and the final top
  wide_channel)
    for def in $root/top/place.def $root/top/final.def; do
      sed -E 's/^(    - u_tile[67] rmu_tile \+ FIXED \( )218160 /\1221160 /' "$def" > "$def.new"
      replace "$def"
    done ;;

  # the first VDD feed point moved off its strap
  moved_source)
    sed -E '0,/"M9", [0-9.]+, [0-9.]+/s//"M9", 0.000, 0.000/' $root/top/power_sources.toml > $root/top/power_sources.toml.new
    replace $root/top/power_sources.toml ;;

  # one short in the router's final report of a level
  router_violation_tile | router_violation_top)
    level=${fault#router_violation_}
    printf 'violation type: Short\n\tsrcs: net:a net:b\n' >> "$root/$level/reports/final_drc.rpt" ;;

  # scan enable of the middle flop of the tile's chain 1 tied low
  scan_enable)
    make -s "$cells"
    python3 scripts/scan_shift/plant_fault.py enable --chain 1 --cells "$cells" --netlist $root/tile/final.v \
      --module rmu_tile --output $root/tile/final.v.new
    replace $root/tile/final.v ;;

  # the scan inputs of u_tile3 exchanged in the top's netlist
  scan_swap)
    make -s "$cells"
    python3 scripts/scan_shift/plant_fault.py swap --instance u_tile3 --cells "$cells" --netlist $root/top/final.v \
      --module rmu --output $root/top/final.v.new
    replace $root/top/final.v ;;

  # the register of match_valid or res_valid without its reset
  reset_tile)
    make -s "$cells"
    python3 scripts/reset_sim/plant_fault.py --cells "$cells" --netlist $root/tile/final.v --module rmu_tile \
      --port match_valid --output $root/tile/final.v.new
    replace $root/tile/final.v ;;
  reset_top)
    make -s "$cells"
    python3 scripts/reset_sim/plant_fault.py --cells "$cells" --netlist $root/top/final.v --library $root/tile/final.v \
      --module rmu --port res_valid --output $root/top/final.v.new
    replace $root/top/final.v ;;

  # the synthesized area of the tile taken as 80% of what synthesis gave
  small_synthesis)
    awk '/ cells$/ && NF == 3 { $2 = sprintf("%.3f", $2 * 0.8) } { print }' build/tile/cells.txt > build/tile/cells.txt.new
    replace build/tile/cells.txt ;;

  # every regular-Vt cell of the top's netlist swapped for its SLVT twin
  slvt)
    sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /g' $root/top/final.v > $root/top/final.v.new
    replace $root/top/final.v ;;

  # the tile's slow view with the setup of key_a[0] 5 ps later
  shifted_arc)
    view=$root/views/rmu_tile/rmu_tile_slow.lib
    awk 'index($0, "pin(\"key_a[0]\")") { pin = 1 }
      pin && /timing_type : setup_rising/ { setup = 1 }
      setup && /rise_constraint/ { table = 1 }
      table && /values\(/ { shift = 1 }
      shift {
        rest = $0; out = ""
        while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
          out = out substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + 5)
          rest = substr(rest, RSTART + RLENGTH)
        }
        $0 = out rest
        if ($0 ~ /\);/) { shift = 0; table = 0; setup = 0; pin = 0 }
      }
      { print }' "$view" > "$view.new"
    replace "$view" ;;

  # the top's slow view with the hold of apb_penable 5 ps more
  top_shifted_arc)
    view=$root/views/rmu/rmu_slow.lib
    awk 'index($0, "pin(\"apb_penable\")") { pin = 1 }
      pin && /timing_type : hold_rising/ { hold = 1 }
      hold && /rise_constraint/ { table = 1 }
      table && /values\(/ { shift = 1 }
      shift {
        rest = $0; out = ""
        while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
          out = out substr(rest, 1, RSTART - 1) sprintf("%.4f", substr(rest, RSTART, RLENGTH) + 5)
          rest = substr(rest, RSTART + RLENGTH)
        }
        $0 = out rest
        if ($0 ~ /\);/) { shift = 0; table = 0; hold = 0; pin = 0 }
      }
      { print }' "$view" > "$view.new"
    replace "$view" ;;

  *)
    echo "unknown fault: $fault"
    exit 1 ;;
esac
