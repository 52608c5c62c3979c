#!/bin/sh
set -eu

def=$1
lef=$2
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

printf 'net,x,y,pad\nVDD,36.080,36.080,16.0\n' > "$scratch/bad_header.csv"

status=0
for fault in tests/cases/bumps_broken_line.csv "$scratch/bad_header.csv" "$scratch/missing.csv"; do
  name=$(basename "$fault" .csv)
  if python3 scripts/bump_map.py "$fault" --def "$def" --lef "$lef" --output "$scratch/$name.png" \
      > "$scratch/$name.log" 2>&1; then
    echo "bump map fault $name: not caught"
    status=1
  else
    echo "bump map fault $name: caught ($(grep -m1 '^FAIL' "$scratch/$name.log"))"
  fi
done
exit $status
