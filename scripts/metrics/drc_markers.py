"""Usage: openroad -python -exit drc_markers.py VIOLATIONS DEF [LEF ...]

VIOLATIONS is sign-off's drc/violations.txt (rule x0 y0 x1 y1 in um). Markers
are counted by rule and by place. A marker is put in a tile when it lies inside
a hardened block on a layer of the block (M6 and below), in cells when its rule
is on a layer below M2 that only the cells draw, in the grid when it touches a
supply wire or via of the top, and otherwise in the top's signal wiring.
"""
import collections
import os
import sys

import odb

KIT = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
CELL_LAYERS = ("LIG", "V0", "M1", "GCUT", "LISD", "GATE", "FIN", "ACTIVE")
TOP_LAYERS = ("V6", "M7", "V7", "M8", "V8", "M9")
BIN = 2.0

if len(sys.argv) < 3:
    sys.exit("usage: drc_markers.py VIOLATIONS DEF [LEF ...]")
violations, def_file, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

db = odb.dbDatabase.create()
odb.read_lef(db, os.path.join(KIT, "asap7_tech_1x_201209.lef"))
for flavor in ("R", "L", "SL"):
    odb.read_lef(db, os.path.join(KIT, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
for lef in lefs:
    odb.read_lef(db, lef)
if odb.read_def(db.getTech(), def_file) is None:
    sys.exit(f"FAIL  cannot read {def_file}")
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

blocks = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        blocks.append((box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale))
if not blocks:
    sys.exit("FAIL  no hardened block in the layout")

# supply shapes, binned for a quick overlap test
supply = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            rect = (shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale)
            for column in range(int(rect[0] // BIN), int(rect[2] // BIN) + 1):
                for row in range(int(rect[1] // BIN), int(rect[3] // BIN) + 1):
                    supply[(column, row)].append(rect)


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def on_supply(rect):
    for column in range(int(rect[0] // BIN), int(rect[2] // BIN) + 1):
        for row in range(int(rect[1] // BIN), int(rect[3] // BIN) + 1):
            if any(overlaps(rect, shape) for shape in supply.get((column, row), ())):
                return True
    return False


counts = collections.defaultdict(collections.Counter)
total = 0
with open(violations) as markers:
    for number, line in enumerate(markers, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            sys.exit(f"FAIL  {violations}:{number}: unparsed line: {line.strip()}")
        rule = words[0]
        rect = tuple(float(word) for word in words[1:])
        if not rule.startswith(TOP_LAYERS) and any(rect[0] >= b[0] and rect[2] <= b[2] and rect[1] >= b[1] and rect[3] <= b[3] for b in blocks):
            place = "tile"
        elif rule.startswith(CELL_LAYERS):
            place = "cells"
        elif on_supply(rect):
            place = "grid"
        else:
            place = "wiring"
        counts[rule][place] += 1
        total += 1

places = ("tile", "cells", "grid", "wiring")
print(f"{'rule':<14}" + "".join(f"{p:>9}" for p in places) + f"{'total':>9}")
for rule in sorted(counts, key=lambda r: -sum(counts[r].values())):
    print(f"{rule:<14}" + "".join(f"{counts[rule][p]:>9}" for p in places) + f"{sum(counts[rule].values()):>9}")
print(f"{'all':<14}" + "".join(f"{sum(c[p] for c in counts.values()):>9}" for p in places) + f"{total:>9}")
