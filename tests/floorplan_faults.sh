#!/bin/sh
set -eu

def=$1
cells=$2
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# key_a[0] moved to the north edge
awk '/^    - key_a\[0\] /{moved=1} moved && /FIXED \(/ {sub(/FIXED \( [0-9]+ [0-9]+ \) N/, "FIXED ( 4092 97698 ) S"); moved=0} {print}' \
  "$def" > "$scratch/pin_north.def"
cmp -s "$def" "$scratch/pin_north.def" && { echo "fault not planted: pin"; exit 1; }

# die outline cut short at the north edge
awk '/^DIEAREA/ {sub(/\) ;$/, ") ;"); split($0, f, " "); $0 = "DIEAREA ( 0 0 ) ( " f[7] " " f[8] - 4320 " ) ;"} {print}' \
  "$def" > "$scratch/short_core.def"
cmp -s "$def" "$scratch/short_core.def" && { echo "fault not planted: outline"; exit 1; }

status=0
for fault in pin_north short_core; do
  if CHECK_LEVEL=tile CHECK_DEF="$scratch/$fault.def" CHECK_SYNTH_CELLS="$cells" CHECK_TOP_LAYER=M6 \
      openroad -python -exit scripts/check_floorplan.py > "$scratch/$fault.log" 2>&1; then
    echo "floorplan fault $fault: not caught"
    status=1
  else
    echo "floorplan fault $fault: caught ($(grep -m1 '^FAIL' "$scratch/$fault.log"))"
  fi
done
exit $status
