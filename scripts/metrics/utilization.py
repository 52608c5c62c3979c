import os
import re
import sys

import odb

KIT = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def um2(width, height):
    return width / 1000.0 * height / 1000.0


def load(def_file):
    if not os.path.isfile(def_file):
        sys.exit(f"FAIL  cannot read {def_file}")
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(KIT, "asap7_tech_1x_201209.lef"))
    for flavor in ("R", "L", "SL"):
        odb.read_lef(db, os.path.join(KIT, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
    if odb.read_def(db.getTech(), def_file) is None:
        sys.exit(f"FAIL  cannot read {def_file}")
    return db.getChip().getBlock()


# fill and decaps are left out of the utilization, taps are counted as in the floorplan
def is_fill(master):
    return master.getName().startswith(("FILLER", "DECAP")) or master.getType() in ("CORE_SPACER", "CORE_FEEDTHRU")


def synthesized_area(path):
    try:
        found = re.search(r"^\s*\d+\s+([0-9.]+)\s+cells", open(path).read(), re.M)
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    if not found:
        sys.exit(f"FAIL  no cell area in {path}")
    return float(found.group(1))


block = load(sys.argv[1])
synthesized = synthesized_area(sys.argv[2])
core = block.getCoreArea()
core_area = um2(core.dx(), core.dy())

cells = taps = fill = 0.0
count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um2(master.getWidth(), master.getHeight())
    if master.getType() == "CORE_WELLTAP":
        taps += area
    elif is_fill(master):
        fill += area
    else:
        cells += area
        count += 1
if count == 0 or core_area == 0:
    sys.exit(f"FAIL  no cells or no core in {sys.argv[1]}")

# the target applies to the synthesized netlist, before the larger scan
# flip-flops and the layout's buffers
target = float(os.environ.get("METRICS_UTILIZATION_TARGET", 0.68))
starting = (synthesized + taps) / core_area
final = (cells + taps) / core_area
print(f"core {core.dx() / 1000:.3f} x {core.dy() / 1000:.3f} um, {core_area:.1f} um2")
print(f"synthesized cells {synthesized:.1f} um2, taps {taps:.1f} um2")
print(f"final cells {count} in {cells:.1f} um2, fill and decaps {fill:.1f} um2")
check(abs(starting - target) <= 0.01, f"starting utilization {100 * starting:.1f}% with taps ({100 * target:.0f}%)")
check(final < 1.0, f"final utilization {100 * final:.1f}% with taps")
check(cells + taps + fill <= core_area * 1.0001,
      f"cells, taps and fill within the core ({100 * (cells + taps + fill) / core_area:.1f}%)")
print(f"utilization: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
