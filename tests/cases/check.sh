#!/bin/sh
# Runs one of the project's own checks on the build folder, for the sign-off
# configurations' [[fault]] entries. Run from the project's root.
set -eu

case $1 in
  floorplan_tile)
    CHECK_LEVEL=tile CHECK_DEF=build/tile/place.def CHECK_SYNTH_CELLS=build/tile/cells.txt CHECK_TOP_LAYER=M6 \
      openroad -python -exit scripts/check_floorplan.py ;;
  floorplan_top)
    CHECK_LEVEL=top CHECK_DEF=build/top/place.def CHECK_LEFS=build/tile/rmu_tile.lef CHECK_TOP_LAYER=M7 \
      openroad -python -exit scripts/check_floorplan.py
    python3 scripts/check_power_sources.py signoff/rmu.toml build/top/power_sources.toml ;;
  routed_tile)
    python3 scripts/check_routed.py build/tile/reports rmu_tile ;;
  routed_top)
    python3 scripts/check_routed.py build/top/reports rmu ;;
  scan)
    make -s check-scan-design ;;
  reset)
    make -s check-reset-design ;;
  utilization)
    openroad -python -exit scripts/metrics/utilization.py build/tile/final.def build/tile/cells.txt ;;
  slvt)
    python3 scripts/metrics/slvt_share.py build/tile/final.v build/top/final.v ;;
  channels)
    CHECK_LEVEL=top CHECK_DEF=build/top/final.def CHECK_LEFS=build/tile/rmu_tile.lef CHECK_TOP_LAYER=M7 \
      openroad -python -exit scripts/check_floorplan.py ;;
  views)
    python3 scripts/check_views.py build/views/rmu_tile/rmu_tile_slow.lib build/views/check/rmu_tile_slow.tsv ;;
  views_top)
    python3 scripts/check_views.py build/views/rmu/rmu_slow.lib build/views/check/rmu_slow.tsv \
      build/views/rmu_tile/rmu_tile_slow.lib ;;
  *)
    echo "unknown check: $1"
    exit 1 ;;
esac
