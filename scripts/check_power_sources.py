"""Usage: check_power_sources.py CONFIG POINTS

CONFIG is a sign-off configuration and POINTS the feed points that the grid
stage wrote.
"""
import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("usage: check_power_sources.py CONFIG POINTS")
config_file, points_file = sys.argv[1:]
try:
    with open(config_file, "rb") as config:
        committed = tomllib.load(config).get("power", {}).get("sources")
    with open(points_file, "rb") as points:
        written = tomllib.load(points).get("sources")
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"FAIL  {error}")
if not committed or not written:
    sys.exit(f"FAIL  no sources in {config_file if not committed else points_file}")

failed = False
for net in sorted(set(committed) | set(written)):
    ours = sorted(tuple(point) for point in committed.get(net, []))
    theirs = sorted(tuple(point) for point in written.get(net, []))
    if ours != theirs:
        failed = True
        print(f"FAIL  {net}: {config_file} has {len(ours)} points, the grid stage wrote {len(theirs)}, "
              f"{len(set(ours) ^ set(theirs))} differ")
    else:
        print(f"pass  {net}: {len(ours)} feed points as written by the grid stage")
sys.exit(1 if failed else 0)
