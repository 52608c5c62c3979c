"""Usage: check_between.py VIEW.lib GRID... [--block BLOCK_VIEW.lib ...]

Reads a Liberty view's tables at points between those of its grid, where the
GRID files (from scripts/views/characterize.tcl, with other clock slews, input
slews and loads) give the level's own port timing, and compares: setup and hold
constraints, clock to output late and early, output transitions, the clock
trees and the clock ports' pulse widths. The tolerance is that of the view check (1% or 0.5 ps), and 5% or 2 ps on
output transitions: the timer's own transition at a port bends with the load
(at the tile's cfg_rdata[17], 2.7 ps under the straight line between 5 and
10 fF, and 2.6 ps between 5 and 7.5 fF), which no finer grid of loads takes away.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_views import read_view  # noqa: E402
from write_liberty import read_grid, stop  # noqa: E402

TOLERANCE_PS = 0.5
TOLERANCE_SHARE = 0.01
TRANSITION_PS = 2.0
TRANSITION_SHARE = 0.05


def main():
    arguments = sys.argv[1:]
    block_paths = []
    while "--block" in arguments:
        at = arguments.index("--block")
        if at + 1 >= len(arguments):
            stop("--block without a view")
        block_paths.append(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) < 2:
        stop("usage: check_between.py VIEW.lib GRID... [--block BLOCK_VIEW.lib ...]")
    view_path = arguments[0]
    name, _, pins, _ = read_view(view_path)
    blocks = {}
    for path in block_paths:
        _, cell, block_pins, _ = read_view(path)
        blocks[cell] = block_pins

    failures = []
    compared = 0
    worst = (0.0, "")

    def compare(what, view, timing, transition=False):
        nonlocal compared, worst
        compared += 1
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(timing))
        if transition:
            allowed = max(TRANSITION_PS, TRANSITION_SHARE * abs(timing))
        difference = view - timing
        if abs(difference) > abs(worst[0]):
            worst = (difference, what)
        if abs(difference) > allowed:
            failures.append(f"{what}: view {view:.2f} ps, timing {timing:.2f} ps, off by {difference:+.2f} "
                            f"(allowed {allowed:.2f})")

    def arc(port, kind, related=None, early=None):
        found = [entry for entry in pins.get(port, {"arcs": []})["arcs"] if entry["type"] == kind
                 and (related is None or entry["related"] == related) and (early is None or entry["early"] == early)]
        if len(found) != 1:
            failures.append(f"{port}: {len(found)} {kind} arcs in the view, one expected")
            return None
        return found[0]["tables"]

    for path in arguments[1:]:
        grid = read_grid(path)
        for clock_name, clock in grid["clocks"].items():
            for slew, edges in clock["tree"].items():
                for side, kind in ((0, "min_clock_tree_path"), (1, "max_clock_tree_path")):
                    tables = arc(clock["port"], kind)
                    if tables is None:
                        continue
                    for edge, offset in (("rise", 0.0), ("fall", clock["period"] / 2)):
                        figures = [edges[edge][side] - offset]
                        for (block_clock, pin), block in grid["blocks"].items():
                            if block_clock != clock_name:
                                continue
                            view = blocks.get(block.get("cell"))
                            if view is None:
                                stop(f"{pin}: no view of {block.get('cell')} given")
                            inner = [entry["tables"] for entry in view[pin.rsplit("/", 1)[1]]["arcs"]
                                     if entry["type"] == kind]
                            early, late, early_slew, late_slew = block["points"][slew][edge]
                            figures.append((early if side == 0 else late) - offset + inner[0][f"cell_{edge}"].at(
                                {"input_net_transition": early_slew if side == 0 else late_slew}))
                        figure = min(figures) if side == 0 else max(figures)
                        compare(f"{clock['port']} {kind} {edge} at {slew:g} ps",
                                tables[f"cell_{edge}"].at({"input_net_transition": slew}), figure)
            for slew, widths in sorted(clock.get("pulse", {}).items()):
                tables = arc(clock["port"], "min_pulse_width")
                if tables is None:
                    continue
                for level, transition, width in (("high", "rise", widths[0]), ("low", "fall", widths[1])):
                    compare(f"{clock['port']} min_pulse_width {level} at {slew:g} ps",
                            tables[f"{transition}_constraint"].at({"constrained_pin_transition": slew}), width)
        for port, entry in sorted(grid["ports"].items()):
            for clock_name, points in sorted(entry["clocks"].items()):
                clock = grid["clocks"].get(clock_name)
                if clock is None:
                    stop(f"{path}: {port} names clock {clock_name} without a period line")
                for (slew, other), found in sorted(points.items()):
                    if entry["direction"] == "input":
                        period = clock["period"]
                        for kind, side in (("setup_rising", 1), ("hold_rising", 0)):
                            for transition, column in (("rise", 0), ("fall", 2)):
                                required = found["times"][column + side]
                                if required is None:
                                    continue
                                tables = arc(port, kind)
                                if tables is None:
                                    continue
                                figure = period - required if side == 1 else required
                                point = {"related_pin_transition": slew, "constrained_pin_transition": other}
                                compare(f"{port} {kind} {transition} at ({slew:g}, {other:g})",
                                        tables[f"{transition}_constraint"].at(point), figure)
                    else:
                        point = {"input_net_transition": slew,
                                 "total_output_net_capacitance": pins[port]["capacitance"] + other}
                        for early, side in ((False, 1), (True, 0)):
                            tables = arc(port, "rising_edge", early=early)
                            if tables is None:
                                continue
                            for transition, column in (("rise", 0), ("fall", 2)):
                                if found["times"][column + side] is None:
                                    continue
                                where = f"{port} {'early' if early else 'late'} {transition} at ({slew:g}, {other:g})"
                                compare(f"{where} delay", tables[f"cell_{transition}"].at(point),
                                        found["times"][column + side])
                                compare(f"{where} transition", tables[f"{transition}_transition"].at(point),
                                        found["slews"][column + side], transition=True)

    for text in failures:
        print(f"FAIL  {text}")
    print(f"view {name} between its grid points: {compared} figures, largest difference {worst[0]:+.2f} ps "
          f"({worst[1]}), {len(failures)} failures: {'FAIL' if failures or compared == 0 else 'PASS'}")
    sys.exit(1 if failures or compared == 0 else 0)


if __name__ == "__main__":
    main()
