"""Usage: openroad -python -exit scripts/check_floorplan.py

The environment gives CHECK_LEVEL (tile or top), CHECK_DEF, CHECK_TOP_LAYER,
CHECK_SYNTH_CELLS (the synthesized cell report, tile only) and CHECK_LEFS (the
tile's abstract, top only).
"""
import os
import re
import sys

import odb

KIT = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def um(value):
    return value / 1000.0


def load(def_file, extra_lefs):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(KIT, "asap7_tech_1x_201209.lef"))
    for flavor in ("R", "L", "SL"):
        odb.read_lef(db, os.path.join(KIT, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
    for lef in extra_lefs:
        odb.read_lef(db, lef)
    if odb.read_def(db.getTech(), def_file) is None:
        raise SystemExit(f"cannot read {def_file}")
    return db.getChip().getBlock()


def pin_boxes(block):
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                yield term.getName(), box


def edge_of(box, die):
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def check_layers(block, top_layer):
    highest = LAYERS.index(top_layer)
    high = [name for name, box in pin_boxes(block) if LAYERS.index(box.getTechLayer().getName()) > highest]
    check(not high, f"signal pins on {top_layer} or below ({len(high)} above)")
    wires_above = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        step = decoder.next()
        while step != odb.dbWireDecoder.END_DECODE:
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                if layer in LAYERS and LAYERS.index(layer) > highest:
                    wires_above += 1
            step = decoder.next()
    check(wires_above == 0, f"signal wiring on {top_layer} or below ({wires_above} shapes above)")


def check_placed(block):
    core = block.getCoreArea()
    unplaced = 0
    outside = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            continue
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            outside += 1
    check(unplaced == 0, f"every instance placed ({unplaced} not)")
    check(outside == 0, f"every cell inside the core ({outside} outside)")


def supply_straps(block, layer_name):
    straps = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is None or layer.getName() != layer_name or box.isVia():
                    continue
                straps.setdefault(net.getName(), []).append(box)
    return straps


def tile_checks(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = core.dy() / core.dx()
    check(abs(aspect - 2.0) <= 0.05, f"core aspect 1:{aspect:.3f} (1:2)")

    text = open(os.environ["CHECK_SYNTH_CELLS"]).read()
    found = re.search(r"^\s*\d+\s+([0-9.]+)\s+cells", text, re.M)
    if not found:
        raise SystemExit("no cell area in the synthesis report")
    synth_area = float(found.group(1))
    tap_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight())
                   for i in block.getInsts() if i.getMaster().getType() == "CORE_WELLTAP")
    start = (synth_area + tap_area) / (um(core.dx()) * um(core.dy()))
    check(abs(start - 0.68) <= 0.01, f"starting utilization {100 * start:.1f}% (68%)")

    edges = {edge_of(box, die) for _, box in pin_boxes(block)}
    check(edges == {"south"}, f"signal pins on the south edge only ({', '.join(sorted(edges))})")

    straps = supply_straps(block, "M6")
    mirrored = True
    for net, boxes in straps.items():
        centres = sorted(round((b.yMin() + b.yMax()) / 2) for b in boxes)
        flipped = sorted(round(die.yMin() + die.yMax() - c) for c in centres)
        mirrored &= centres == flipped
    check(bool(straps) and mirrored, f"M6 supply straps symmetric about the horizontal centre line ({len(straps)} nets)")


def top_checks(block):
    die = block.getDieArea()
    check(abs(die.dx() - die.dy()) <= 54, f"die square ({um(die.dx()):.2f} x {um(die.dy()):.2f} um)")

    tiles = sorted((i for i in block.getInsts() if i.getMaster().getName() == "rmu_tile"),
                   key=lambda i: i.getName())
    check(len(tiles) == 8, f"eight tiles placed ({len(tiles)})")
    if not tiles:
        return
    middle = (die.yMin() + die.yMax()) / 2
    wrong = [t.getName() for t in tiles
             if (t.getBBox().yMin() > middle and t.getOrient() != "R0")
             or (t.getBBox().yMax() < middle and t.getOrient() != "MX")]
    check(not wrong, f"north row R0, south row MX ({', '.join(wrong) or 'all'})")

    columns = sorted({t.getBBox().xMin() for t in tiles})
    width = tiles[0].getBBox().xMax() - tiles[0].getBBox().xMin()
    channels = [um(b - a - width) for a, b in zip(columns, columns[1:])]
    check(len(columns) == 4 and all(0 <= c <= 12.0 for c in channels),
          f"four columns, channels {', '.join(f'{c:.2f}' for c in channels)} um (12 um at most)")

    straps = supply_straps(block, "M7")
    vdd = sorted({round((b.xMin() + b.xMax()) / 2) for b in straps.get("VDD", [])})
    if len(vdd) > 1 and len(columns) > 1:
        pitch = vdd[1] - vdd[0]
        column_pitch = columns[1] - columns[0]
        check(column_pitch % pitch == 0, f"column pitch {um(column_pitch):.3f} um a multiple of the M7 pitch {um(pitch):.3f} um")
    else:
        check(False, "M7 supply straps present")

    sides = {"west": ("hdr_", "em_", "clk", "rst_n"), "east": ("res_", "scan_"), "south": ("apb_", "pclk", "presetn")}
    wrong = []
    for name, box in pin_boxes(block):
        for side, prefixes in sides.items():
            if name.startswith(prefixes) and edge_of(box, die) != side:
                wrong.append(name)
    check(not wrong, f"ports on their edges ({len(wrong)} elsewhere{': ' + ', '.join(wrong[:5]) if wrong else ''})")

    inside = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for tile in tiles:
            t = tile.getBBox()
            if box.xMin() < t.xMax() and box.xMax() > t.xMin() and box.yMin() < t.yMax() and box.yMax() > t.yMin():
                inside += 1
                break
    check(inside == 0, f"no cell over a tile ({inside})")


level = os.environ["CHECK_LEVEL"]
lefs = os.environ.get("CHECK_LEFS", "").split()
block = load(os.environ["CHECK_DEF"], lefs)
check_placed(block)
check_layers(block, os.environ["CHECK_TOP_LAYER"])
if level == "tile":
    tile_checks(block)
else:
    top_checks(block)
print(f"floorplan check {level}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
