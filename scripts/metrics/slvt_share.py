import os
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)
TILE = re.compile(r"^\s*rmu_tile\s+\S+\s*\(", re.M)

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def flavors(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    counts = Counter(flavor for _, flavor in CELL.findall(text))
    if not counts:
        sys.exit(f"FAIL  no kit cells in {path}")
    return counts, len(TILE.findall(text))


def share(counts):
    return counts["SL"] / sum(counts.values())


def line(name, counts):
    total = sum(counts.values())
    mix = " / ".join(f"{flavor} {100 * counts[flavor] / total:.1f}%" for flavor in ("R", "L", "SL"))
    return f"{name}: {total} cells, {mix}"


most = float(os.environ.get("METRICS_SLVT_MAX", 0.32))
tile, _ = flavors(sys.argv[1])
print(line("tile", tile))
check(share(tile) <= most, f"tile SLVT share {100 * share(tile):.1f}% ({100 * most:.0f}% at most)")

if len(sys.argv) > 2:
    top, tiles = flavors(sys.argv[2])
    print(line("top", top))
    check(tiles == 8, f"top instantiates {tiles} tiles (8)")
    check(share(top) <= most, f"top SLVT share {100 * share(top):.1f}% ({100 * most:.0f}% at most)")
    unit = top + Counter({flavor: tiles * count for flavor, count in tile.items()})
    print(line("unit", unit))
    check(share(unit) <= most, f"unit SLVT share {100 * share(unit):.1f}% ({100 * most:.0f}% at most)")

print(f"SLVT share: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
