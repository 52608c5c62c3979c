"""Windows that sign-off's drc drew in its runs, and the markers it judged.

Sign-off's drc runs the deck on a sample of the die's windows (a 28 x 28 grid
at the top) and names none of them in its report. Each window is streamed as
drc/windowN.gds, the cells and wires of the window and a halo of about
0.6 um around it, flattened. Cells and the wires of M1 and M2 are kept whole
and reach further, but the shapes of the vias V2 to V8 are cut at the
halo's edge, so the window is the one grid cell whose window, widened by
0.8 um, holds all of them; a file where no cell or more than one does fails.
The cells' outline extent (layer 100/0) is printed beside each window.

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
import sys

import klayout.db as db

OUTLINE_LAYER = (100, 0)
# the kit's GDS layers of V2 to V8, which the window's stream cuts at its edges
VIA_LAYERS = (25, 35, 45, 55, 65, 75, 85)
# the halo beyond the window's edge that the stream keeps, with some room (um)
HALO = 0.8


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def window_index(path, die, grid):
    """The window's column and row: the one grid cell whose window, widened by
    the halo, holds every via shape of V2 to V8 in the file."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    pitch = die / grid
    extent = db.DBox()
    for number in VIA_LAYERS:
        index = layout.find_layer(number, 0)
        if index is not None:
            extent += top.dbbox_per_layer(index)
    if extent.empty():
        fail(f"{path}: no via shapes on GDS layers {VIA_LAYERS}")
    place = []
    for low, high in ((extent.left, extent.right), (extent.bottom, extent.top)):
        cells = [cell for cell in range(grid) if cell * pitch - HALO <= low and high <= (cell + 1) * pitch + HALO]
        if len(cells) != 1:
            fail(f"{path}: via shapes {extent} fit {len(cells)} windows of the {grid} x {grid} grid, not one")
        place.append(cells[0])
    outline = layout.find_layer(*OUTLINE_LAYER)
    box = top.dbbox_per_layer(outline) if outline is not None else db.DBox()
    return place[0], place[1], box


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
