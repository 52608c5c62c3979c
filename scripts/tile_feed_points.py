"""Usage: openroad -python -exit scripts/tile_feed_points.py

The environment gives FEED_TOP_DEF (the top's grid DEF), FEED_TILE_DEF (the
tile's grid DEF) and FEED_TILE_LEF (the tile's abstract). The script prints the
sources lines of the tile's sign-off configuration, the points where the top's
M7 straps cross the tile's M6 straps, in the coordinates of u_tile0. The other
tiles get the same points because the column pitch is a whole number of M7
pitches and MX moves no strap along x.
"""
import os
import sys

import odb

KIT = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")


def load(def_file, lefs):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(KIT, "asap7_tech_1x_201209.lef"))
    for flavor in ("R", "L", "SL"):
        odb.read_lef(db, os.path.join(KIT, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
    for lef in lefs:
        odb.read_lef(db, lef)
    if odb.read_def(db.getTech(), def_file) is None:
        sys.exit(f"cannot read {def_file}")
    return db.getChip().getBlock()


def straps(block, net_name, layer_name):
    net = block.findNet(net_name)
    found = []
    for swire in net.getSWires() if net else []:
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer_name:
                found.append(box)
    return found


top = load(os.environ["FEED_TOP_DEF"], [os.environ["FEED_TILE_LEF"]])
tile = load(os.environ["FEED_TILE_DEF"], [])
origin = top.findInst("u_tile0").getBBox()
width = tile.getDieArea().dx()

lines = []
for net in ("VDD", "VSS"):
    columns = sorted({(b.xMin() + b.xMax()) // 2 - origin.xMin() for b in straps(top, net, "M7")})
    columns = [x for x in columns if 0 < x < width]
    rows = straps(tile, net, "M6")
    points = [f'["M6", {x / 1000:.3f}, {(b.yMin() + b.yMax()) // 2 / 1000:.3f}]'
              for b in sorted(rows, key=lambda b: b.yMin()) for x in columns if b.xMin() <= x <= b.xMax()]
    if not points:
        sys.exit(f"no {net} crossings found (M7 {len(columns)}, M6 {len(rows)})")
    lines.append(f"sources.{net} = [{', '.join(points)}]")
    print(f"# {net}: {len(points)} crossings of {len(columns)} M7 and {len(rows)} M6 straps", file=sys.stderr)
print("\n".join(lines))
