"""Usage: mean_arrival.py REPORT DESIGN

Neighbouring units of the stage are clocked to the mean clock arrival at the
top's port registers, so a rebuilt top must keep sign-off's figure of each
corner close to release 1.1's.
"""
import json
import math
import os
import sys

CORNERS = ("SS", "TT", "FF")
RELEASE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "release_arrival.tsv")


def release_figures(design):
    try:
        with open(RELEASE) as table:
            rows = [line.rstrip("\n").split("\t") for line in table if line.strip() and not line.startswith("#")]
        columns = rows[0]
        found = {row[0]: dict(zip(columns[1:], map(float, row[1:]))) for row in rows[1:]}
        return {corner: found[design][corner] for corner in CORNERS}
    except (OSError, IndexError, KeyError, ValueError) as error:
        sys.exit(f"FAIL  no release figures of {design} in {RELEASE} ({error})")


def report_figures(path, design):
    try:
        with open(path) as file:
            report = json.load(file)
        name = report["name"]
        figures = report["figures"]
    except OSError as error:
        sys.exit(f"FAIL  no sign-off report at {path} ({error.strerror})")
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL  cannot read sign-off's report {path} ({error})")
    if name != design:
        sys.exit(f"FAIL  {path} is the report of {name}, not of {design}")
    found = {}
    for corner in CORNERS:
        key = f"clock_arrival_clk_func_{corner}_ns"
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            sys.exit(f"FAIL  {path}: {key} missing or not a number ({value!r})")
        found[corner] = value * 1000
    return found


if len(sys.argv) != 3:
    sys.exit("FAIL  " + __doc__.splitlines()[0])
report, design = sys.argv[1:]
tolerance = float(os.environ.get("METRICS_ARRIVAL_TOLERANCE", 2.5))
release = release_figures(design)
figures = report_figures(report, design)

failed = False
for corner in CORNERS:
    difference = figures[corner] - release[corner]
    ok = abs(difference) <= tolerance
    failed |= not ok
    print(f"{'pass' if ok else 'FAIL'}  {design} {corner}: mean clock arrival {figures[corner]:.2f} ps, "
          f"release 1.1 {release[corner]:.1f} ps, difference {difference:+.2f} ps (at most {tolerance} ps)")
sys.exit(1 if failed else 0)
