"""Windows that sign-off's drc drew in its runs, and the markers it judged.

Sign-off's drc runs the deck on a sample of the die's windows (a 28 x 28 grid
at the top) and names none of them in its report. Each window is streamed as
drc/windowN.gds, the cells and wires of the window and a halo around it,
flattened. Most layers are cut at or near the window's edges, so the window
is taken as the grid cell under the median centre of the layers whose extent
is under two windows; rails, straps and the die's outline run beyond it and
are left out. A window at the core's edge, where the halo holds no cells,
lies off centre, so this can misplace such a window by one column or row;
the cells' outline extent is printed beside each window for that reason.

    drc_windows.py --grid 28 OUT [OUT ...]

OUT is a run's --out folder (report.json and drc/). Prints, for each run, the
seed (from its folder name's 'seed' part, if any), the windows drawn, the
judged markers (drc_violations) and the stock markers, then the union of all
runs' windows. Fails on a run without drc results, a window without cell
layer, or a window that lies off the grid.
"""
import argparse
import glob
import json
import os
import re
import statistics
import sys

import klayout.db as db

OUTLINE_LAYER = (100, 0)


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def window_index(path, die, grid):
    """The window's column and row: the median centre of the layers that the
    window cuts (extent under two windows), and the cells' outline extent."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    pitch = die / grid
    xs, ys = [], []
    for index in layout.layer_indexes():
        layer = top.dbbox_per_layer(index)
        if not layer.empty() and layer.width() < 2 * pitch and layer.height() < 2 * pitch:
            xs.append(layer.center().x)
            ys.append(layer.center().y)
    if len(xs) < 5:
        fail(f"{path}: {len(xs)} layers within two windows, too few to place the window")
    x = statistics.median(xs)
    y = statistics.median(ys)
    column, row = int(x // pitch), int(y // pitch)
    if not (0 <= column < grid and 0 <= row < grid):
        fail(f"{path}: centre ({x:.3f}, {y:.3f}) lies off the {grid} x {grid} grid")
    outline = layout.find_layer(*OUTLINE_LAYER)
    if outline is None or top.dbbox_per_layer(outline).empty():
        fail(f"{path}: no cell outline layer {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
    return column, row, top.dbbox_per_layer(outline)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", type=int, required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    union = set()
    for run in args.runs:
        report_path = os.path.join(run, "report.json")
        if not os.path.exists(report_path):
            fail(f"{run}: no report.json")
        report = json.load(open(report_path))
        drc = report.get("checks", {}).get("drc")
        if not drc or "figures" not in drc:
            fail(f"{run}: no drc check in report.json")
        judged = drc["figures"]["drc_violations"]["value"]
        stock = drc["figures"]["drc_stock_markers"]["value"]
        notes = " ".join(drc.get("notes", []))
        match = re.search(r"on (\d+) of the die's (\d+) windows", notes)
        if not match or int(match.group(2)) != args.grid * args.grid:
            fail(f"{run}: no window count for a {args.grid} x {args.grid} grid in the drc notes")
        windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if len(windows) != int(match.group(1)):
            fail(f"{run}: {len(windows)} window files, the notes give {match.group(1)}")
        # the die's outline is the GDS's extent in x
        layout = db.Layout()
        layout.read(windows[0])
        die = layout.top_cell().dbbox().width()
        placed = [(path,) + window_index(path, die, args.grid) for path in windows]
        drawn = set((column, row) for _, column, row, _ in placed)
        if len(drawn) != len(windows):
            fail(f"{run}: {len(windows)} files but {len(drawn)} distinct windows")
        seed = re.search(r"seed(\d+)", os.path.basename(os.path.normpath(run)))
        new = drawn - union
        union |= drawn
        print(f"{run}: seed {seed.group(1) if seed else 'default'}, {len(drawn)} windows "
              f"({len(new)} not drawn by the runs above), judged markers {judged}, stock markers {stock}, "
              f"drc {drc['status']}")
        for path, column, row, box in sorted(placed, key=lambda item: (item[2], item[1])):
            print(f"  window {column},{row}  {os.path.basename(path)}  cells {box.left:.2f},{box.bottom:.2f} "
                  f"to {box.right:.2f},{box.top:.2f}")
    print(f"union: {len(union)} of {args.grid * args.grid} windows")


if __name__ == "__main__":
    main()
