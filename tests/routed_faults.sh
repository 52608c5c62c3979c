#!/bin/sh
set -eu

reports=$1
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

plant() {
  mkdir -p "$scratch/$1"
  cp "$reports"/final_drc.rpt "$reports"/final_wiring.rpt "$reports"/final_timing.rpt "$scratch/$1/"
}

plant slack
awk 'done == 0 && /^clk +[0-9.]+$/ {sub(/[0-9.]+$/, "-3.2"); done = 1} {print}' "$reports/final_timing.rpt" > "$scratch/slack/final_timing.rpt"
plant violation
printf 'violation type: Short\n\tsrcs: net:a net:b\n' > "$scratch/violation/final_drc.rpt"
plant open
sed 's/check_wiring: [0-9]* faults/check_wiring: 2 faults/' "$reports/final_wiring.rpt" > "$scratch/open/final_wiring.rpt"

status=0
for fault in slack violation open; do
  if python3 scripts/check_routed.py "$scratch/$fault" rmu_tile /dev/null > "$scratch/$fault.log" 2>&1; then
    echo "routed fault $fault: not caught"
    status=1
  else
    echo "routed fault $fault: caught ($(grep -m1 '^FAIL' "$scratch/$fault.log"))"
  fi
done
exit $status
