import csv
import os
import sys

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def limit(name, default):
    return float(os.environ.get(name, default))


# each sink is taken midway between its early and late arrival, so that the
# derates do not count as skew
def read_arrivals(path):
    try:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
        sinks = [(row["kind"], row["pin"], (float(row["early_ps"]) + float(row["late_ps"])) / 2) for row in rows]
    except (OSError, KeyError, TypeError, ValueError) as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    if not sinks:
        sys.exit(f"FAIL  no sinks in {path}")
    return sinks


tile_insertion_max = limit("METRICS_TILE_INSERTION_MAX", 380)
tile_skew_max = limit("METRICS_TILE_SKEW_MAX", 60)
unit_insertion_max = limit("METRICS_UNIT_INSERTION_MAX", 650)
unit_skew_max = limit("METRICS_UNIT_SKEW_MAX", 120)

tile_sinks = read_arrivals(sys.argv[1])
roots = [time for kind, _, time in tile_sinks if kind == "root"]
tile = [time - min(roots, default=0.0) for kind, _, time in tile_sinks if kind == "flop"]
if not roots or not tile:
    sys.exit(f"FAIL  no clock root or no flip-flops in {sys.argv[1]}")
tile_early, tile_late = min(tile), max(tile)
print(f"tile: {len(tile)} flip-flops at {tile_early:.1f} to {tile_late:.1f} ps from the tile clk pin "
      f"(port driver {min(roots):.1f} ps left out)")
check(tile_late <= tile_insertion_max, f"tile insertion {tile_late:.1f} ps ({tile_insertion_max:.0f} ps at most)")
check(tile_late - tile_early <= tile_skew_max,
      f"tile skew {tile_late - tile_early:.1f} ps ({tile_skew_max:.0f} ps at most)")

if len(sys.argv) > 2:
    top = read_arrivals(sys.argv[2])
    roots = [time for kind, _, time in top if kind == "root"]
    if not roots:
        sys.exit(f"FAIL  no clock root in {sys.argv[2]}")
    flops = [time - min(roots) for kind, _, time in top if kind == "flop"]
    pins = {pin: time - min(roots) for kind, pin, time in top if kind == "tile"}
    check(len(pins) == 8 and flops, f"top: {len(flops)} flip-flops and {len(pins)} tile clk pins")
    if flops and pins:
        print(f"top: flip-flops at {min(flops):.1f} to {max(flops):.1f} ps, skew {max(flops) - min(flops):.1f} ps")
        for pin, time in sorted(pins.items()):
            print(f"  {pin:16s} {time:6.1f} ps, its flip-flops {time + tile_early:6.1f} to {time + tile_late:6.1f} ps")

        # the tile's own insertion stacked on the top's arrival at each tile clk pin
        earliest = min(min(flops), min(pins.values()) + tile_early)
        latest = max(max(flops), max(pins.values()) + tile_late)
        print(f"unit: {len(flops) + len(pins) * len(tile)} flip-flops at {earliest:.1f} to {latest:.1f} ps from the clk pin")
        check(latest <= unit_insertion_max, f"clk pin to any flip-flop {latest:.1f} ps ({unit_insertion_max:.0f} ps at most)")
        check(latest - earliest <= unit_skew_max, f"unit skew {latest - earliest:.1f} ps ({unit_skew_max:.0f} ps at most)")

print(f"clock tree: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
