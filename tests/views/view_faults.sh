#!/bin/sh
set -eu

# usage: view_faults.sh TILE_VIEW TILE_TIMING TOP_VIEW TOP_TIMING TILE_BETWEEN_GRID...
view=$1
timing=$2
top_view=$3
top_timing=$4
shift 4
test $# -gt 0 || { echo "view faults: no grids between the tile view's points"; exit 1; }
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
for file in "$view" "$timing" "$top_view" "$top_timing"; do
  test -s "$file" || { echo "view faults: $file missing"; exit 1; }
done

# setup of key_a[0], rising data, 5 ps later at every slew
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
  { print }' "$view" > "$scratch/shifted.lib"

# at the top, hold of apb_penable, rising data, 5 ps more at every slew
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
  { print }' "$top_view" > "$scratch/top_shifted.lib"

# match_hit left out
awk 'index($0, "pin(\"match_hit\")") { skip = 1; depth = 0 }
  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
  { print }' "$view" > "$scratch/missing_port.lib"

# the hold arc of key_b[0] left out
awk 'index($0, "pin(\"key_b[0]\")") { pin = 1 }
  pin && !done && /timing\(\) \{/ { group = ""; depth = 0; held = 1 }
  held {
    group = group $0 "\n"; depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}")
    if (depth == 0) { held = 0; if (group ~ /hold_rising/) done = 1; else printf "%s", group }
    next
  }
  { print }' "$view" > "$scratch/missing_arc.lib"

# the clock port's narrowest high pulse, 5 ps more at every clock slew
awk 'index($0, "pin(\"clk\")") { pin = 1 }
  pin && /timing_type : min_pulse_width/ { width = 1 }
  width && /rise_constraint/ { table = 1 }
  table && /values\(/ { shift = 1 }
  shift {
    rest = $0; out = ""
    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
      out = out substr(rest, 1, RSTART - 1) sprintf("%.3f", substr(rest, RSTART, RLENGTH) + 5)
      rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = out rest
    if ($0 ~ /\);/) { shift = 0; table = 0; width = 0; pin = 0 }
  }
  { print }' "$view" > "$scratch/pulse_shifted.lib"

# the leakage 5% higher
awk '/^ *cell_leakage_power : / { sub(/[0-9.]+;$/, sprintf("%.1f;", $3 * 1.05)) } { print }' "$view" > "$scratch/leakage.lib"

# the timing without its pulse width line
grep -v '^pulse' "$timing" > "$scratch/no_pulse.tsv"

sed '0,/timing_type : hold_rising;/s//timing_type hold_rising/' "$view" > "$scratch/unparsed.lib"
head -n -3 "$timing" > "$scratch/cut.tsv"

if cmp -s "$top_view" "$scratch/top_shifted.lib"; then
  echo "view fault top_shifted.lib: not planted"
  exit 1
fi
if cmp -s "$timing" "$scratch/no_pulse.tsv"; then
  echo "view fault no_pulse.tsv: not planted"
  exit 1
fi
for planted in shifted.lib missing_port.lib missing_arc.lib unparsed.lib pulse_shifted.lib leakage.lib; do
  if cmp -s "$view" "$scratch/$planted"; then
    echo "view fault $planted: not planted"
    exit 1
  fi
done

status=0
expect() {
  name=$1
  message=$2
  shift 2
  if python3 scripts/check_views.py "$@" > "$scratch/$name.log" 2>&1; then
    echo "view fault $name: not caught"
    status=1
  elif grep -qF "$message" "$scratch/$name.log"; then
    echo "view fault $name: caught ($(grep -m1 -F "$message" "$scratch/$name.log"))"
  else
    echo "view fault $name: failed without \"$message\""
    sed 's/^/  /' "$scratch/$name.log" | head -5
    status=1
  fi
}

expect shifted_arc "FAIL  key_a[0] setup_rising rise: view" "$scratch/shifted.lib" "$timing"
expect missing_port "FAIL  match_hit: missing from the view" "$scratch/missing_port.lib" "$timing"
expect missing_arc "FAIL  key_b[0] hold_rising to clk: 0 arcs in the view, one expected" "$scratch/missing_arc.lib" "$timing"
expect unparsed_line "unparsed line: timing_type hold_rising" "$scratch/unparsed.lib" "$timing"
expect missing_view "is missing or empty" "$scratch/absent.lib" "$timing"
expect cut_timing "cut short, no end line" "$view" "$scratch/cut.tsv"
expect pulse_shifted "FAIL  clk min_pulse_width high: view" "$scratch/pulse_shifted.lib" "$timing"
expect leakage_off "FAIL  leakage: view" "$scratch/leakage.lib" "$timing"
expect pulse_missing "no pulse width line of clock clk" "$view" "$scratch/no_pulse.tsv"
between() {
  if python3 scripts/views/check_between.py "$scratch/shifted.lib" "$@" > "$scratch/between.log" 2>&1; then
    echo "view fault shifted_arc_between: not caught"
    status=1
  elif grep -qF "FAIL  key_a[0] setup_rising rise at" "$scratch/between.log"; then
    echo "view fault shifted_arc_between: caught ($(grep -m1 -F "FAIL  key_a[0] setup_rising rise at" "$scratch/between.log"))"
  else
    echo "view fault shifted_arc_between: failed without the shifted arc"
    sed 's/^/  /' "$scratch/between.log" | head -5
    status=1
  fi
}
between "$@"
if python3 scripts/views/check_between.py "$scratch/pulse_shifted.lib" "$@" > "$scratch/between_pulse.log" 2>&1; then
  echo "view fault pulse_shifted_between: not caught"
  status=1
elif grep -qF "FAIL  clk min_pulse_width high at" "$scratch/between_pulse.log"; then
  echo "view fault pulse_shifted_between: caught ($(grep -m1 -F "FAIL  clk min_pulse_width high at" "$scratch/between_pulse.log"))"
else
  echo "view fault pulse_shifted_between: failed without the shifted pulse width"
  sed 's/^/  /' "$scratch/between_pulse.log" | head -5
  status=1
fi
expect top_shifted_arc "FAIL  apb_penable hold_rising rise: view" "$scratch/top_shifted.lib" "$top_timing" "$view"
exit $status
