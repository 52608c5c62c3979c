#!/bin/sh
# Runs one of the project's own checks on the build folder, for the sign-off
# configurations' [[fault]] entries. Run from the project's root. A second
# argument names a speed grade other than the released one, whose layouts and views
# stand in build/<grade>; the synthesized netlists are the released grade's.
set -eu

grade=${2:-}
root=build${grade:+/$grade}
suffix=${grade:+_$grade}

case $1 in
  floorplan_tile)
    CHECK_LEVEL=tile CHECK_DEF=$root/tile/place.def CHECK_SYNTH_CELLS=build/tile/cells.txt CHECK_TOP_LAYER=M6 \
      openroad -python -exit scripts/check_floorplan.py ;;
  floorplan_top)
    CHECK_LEVEL=top CHECK_DEF=$root/top/place.def CHECK_LEFS=$root/tile/rmu_tile.lef CHECK_TOP_LAYER=M7 \
      openroad -python -exit scripts/check_floorplan.py
    python3 scripts/check_power_sources.py signoff/rmu$suffix.toml $root/top/power_sources.toml ;;
  routed_tile)
    python3 scripts/check_routed.py $root/tile/reports rmu_tile$suffix ;;
  routed_top)
    python3 scripts/check_routed.py $root/top/reports rmu$suffix ;;
  scan)
    make -s check-scan-design GRADE=$grade ;;
  reset)
    make -s check-reset-design GRADE=$grade ;;
  utilization)
    openroad -python -exit scripts/metrics/utilization.py $root/tile/final.def build/tile/cells.txt ;;
  slvt)
    python3 scripts/metrics/slvt_share.py $root/tile/final.v $root/top/final.v ;;
  channels)
    CHECK_LEVEL=top CHECK_DEF=$root/top/final.def CHECK_LEFS=$root/tile/rmu_tile.lef CHECK_TOP_LAYER=M7 \
      openroad -python -exit scripts/check_floorplan.py ;;
  views)
    python3 scripts/check_views.py $root/views/rmu_tile/rmu_tile_slow.lib $root/views/check/rmu_tile_slow.tsv ;;
  views_top)
    python3 scripts/check_views.py $root/views/rmu/rmu_slow.lib $root/views/check/rmu_slow.tsv \
      $root/views/rmu_tile/rmu_tile_slow.lib ;;
  *)
    echo "unknown check: $1"
    exit 1 ;;
esac
