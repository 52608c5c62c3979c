#!/bin/sh
# The global-route gate on a level's congestion report at the grade's setting, then on
# a report one track over that setting, where it must stop the run. LEVEL, if given,
# names the level, whose gate may then be listed in signoff/pending; the planted
# report is judged with no level, so that a listed gate cannot hide the fault.
set -eu

report=$1
most=$2
level=${3:-}
openroad=${OPENROAD:-openroad}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

gate() {
  GATE_REPORT=$1 ROUTE_OVERFLOW_MOST=$most ROUTE_GATE_LEVEL=${2:-} $openroad -no_splash -exit tests/overflow_gate/gate.tcl > "$scratch/gate.log" 2>&1
}

if ! gate "$report" "$level"; then
  grep -m1 -o 'global route: .*' "$scratch/gate.log" || tail -3 "$scratch/gate.log"
  echo "FAIL  overflow gate at $most tracks"
  exit 1
fi
grep '^overflow gate' "$scratch/gate.log"

printf 'violation type: Horizontal congestion\n\tsrcs: net:a net:b\n\tcomment: capacity:8 usage:%d congestion:%d\n' \
  $((most + 9)) $((most + 1)) > "$scratch/over.rpt"
if gate "$scratch/over.rpt"; then
  echo "overflow gate fault: not caught"
  exit 1
fi
echo "overflow gate fault: caught ($(grep -m1 -o 'global route: .*' "$scratch/gate.log"))"
