"""Usage: write_liberty.py VIEW.lib LEF KIT_LIB GRID... [--block BLOCK_VIEW.lib ...]

Writes a level's Liberty view from its port timing over a grid of clock
slews, input slews and output loads (the GRID files of one corner, from
scripts/views/characterize.tcl: one of the input phase, one for each load):
setup and hold constraints of each input against its clock, clock to output
of each output, late and early (the early arc marked by an sdf_cond, so that a
timer takes the smaller of the two for early paths), the clock tree of each
clock port from the earliest and latest clock pin inside, blocks' own trees
included from their views, the narrowest high and low pulse that each clock
port takes, and the level's leakage at the corner. The area comes from the abstract (LEF), the
operating point and thresholds from one of the kit's libraries of the corner
(KIT_LIB), each output's load limit from the kit's library of its driver.
"""
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_views import read_view  # noqa: E402


def stop(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def opened(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"{path} is missing or empty")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def number(text, where):
    if text == "---":
        return None
    try:
        return float(text)
    except ValueError:
        stop(f"{where}: unparsed number {text}")


def read_grid(path):
    grid = {"ports": {}, "clocks": {}, "capacitance": {}, "drivers": {}, "blocks": {}}
    axes = {}
    phase = point = None
    ended = False
    for count, line in enumerate(opened(path), 1):
        where = f"{path}:{count}"
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if ended:
            stop(f"{where}: text after the end line")
        if kind in ("design", "corner", "unannotated") and len(fields) == 2:
            grid[kind] = fields[1]
        elif kind == "grid" and len(fields) == 3:
            axes[fields[1]] = [float(value) for value in fields[2].split(",")]
        elif kind == "capacitance" and len(fields) == 4:
            grid["capacitance"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif kind == "driver" and len(fields) == 4:
            grid["drivers"][fields[1]] = (fields[2], fields[3])
        elif kind == "point" and len(fields) == 4 and fields[1] in ("input", "output"):
            phase = fields[1]
            point = (float(fields[2]), float(fields[3]))
        elif kind == "port" and len(fields) == 11 and point is not None:
            if fields[3] == "-":
                grid["ports"].setdefault(fields[1], {"direction": fields[2], "clocks": {}})
                continue
            if fields[4] != "^":
                stop(f"{where}: {fields[1]} is timed against a falling clock edge, which the view does not model")
            if fields[2] != phase:
                stop(f"{where}: {fields[2]} port at an {phase} point")
            entry = grid["ports"].setdefault(fields[1], {"direction": fields[2], "clocks": {}})
            times = [number(value, where) for value in fields[7:11]]
            entry["clocks"].setdefault(fields[3], {})[point] = {"times": times}
        elif kind == "slew" and len(fields) == 6 and phase == "output":
            entry = grid["ports"].get(fields[1])
            if entry is None:
                stop(f"{where}: slew of {fields[1]} before its arrival")
            for reach in entry["clocks"].values():
                if point in reach:
                    reach[point]["slews"] = [float(value) for value in fields[2:6]]
        elif kind == "period" and len(fields) == 4 and point is None:
            grid["clocks"].setdefault(fields[1], {"port": fields[2], "period": float(fields[3]), "tree": {}})
        elif kind == "clock" and len(fields) == 7 and phase == "output":
            clock = grid["clocks"].setdefault(fields[1], {"port": fields[2], "period": float(fields[3]), "tree": {}})
            clock["tree"].setdefault(point[0], {})["rise"] = (float(fields[5]), float(fields[6]))
        elif kind == "fall" and len(fields) == 4 and phase == "output":
            grid["clocks"][fields[1]]["tree"][point[0]]["fall"] = (float(fields[2]), float(fields[3]))
        elif kind in ("block", "blockfall") and phase == "output" and len(fields) in (7, 8):
            if kind == "block" and len(fields) == 8:
                clock, pin, cell, early, late, early_slew, late_slew = fields[1:]
            elif kind == "blockfall" and len(fields) == 7:
                clock, pin, early, late, early_slew, late_slew = fields[1:]
                cell = None
            else:
                stop(f"{where}: unparsed line: {line.strip()[:80]}")
            entry = grid["blocks"].setdefault((clock, pin), {"points": {}})
            if cell:
                entry["cell"] = cell
            entry["points"].setdefault(point[0], {})["fall" if kind == "blockfall" else "rise"] = (
                float(early), float(late), float(early_slew), float(late_slew))
        elif kind == "pulse" and len(fields) == 6:
            clock = grid["clocks"].get(fields[1])
            if clock is None or clock["port"] != fields[2]:
                stop(f"{where}: pulse width of clock {fields[1]} at {fields[2]} without its period line")
            slew = float(fields[3])
            if slew in clock.setdefault("pulse", {}):
                stop(f"{where}: pulse width of {fields[1]} at clock slew {fields[3]} twice")
            clock["pulse"][slew] = (float(fields[4]), float(fields[5]))
        elif kind == "leakage" and len(fields) == 2:
            if "leakage" in grid:
                stop(f"{where}: leakage twice")
            grid["leakage"] = float(fields[1])
        elif fields == ["end"]:
            ended = True
        else:
            stop(f"{where}: unparsed line: {line.strip()[:80]}")
    if not ended:
        stop(f"{path}: cut short, no end line")
    for key in ("design", "corner", "unannotated"):
        if key not in grid:
            stop(f"{path}: no {key} line")
    if int(grid["unannotated"]) != 0:
        stop(f"{path}: {grid['unannotated']} drivers without parasitics")
    if "clock_slew" not in axes or ("input_slew" in axes) == ("output_load" in axes):
        stop(f"{path}: no clock slew grid, or not one of input slews and output loads")
    grid["axes"] = axes
    if not grid["ports"] or not grid["clocks"]:
        stop(f"{path}: no ports or no clocks")
    for name, clock in grid["clocks"].items():
        if "output_load" in axes and not clock["tree"]:
            stop(f"{path}: no clock tree of {name} in an output phase")
        # an input phase gives the pulse widths at its clock slews and the leakage, an output phase neither
        if "input_slew" in axes and sorted(clock.get("pulse", {})) != sorted(axes["clock_slew"]):
            stop(f"{path}: pulse widths of {name} not once at each clock slew of the grid")
        if "output_load" in axes and clock.get("pulse"):
            stop(f"{path}: pulse widths of {name} in an output phase")
    if ("input_slew" in axes) != ("leakage" in grid):
        stop(f"{path}: leakage missing from an input phase, or given in an output phase")
    return grid


# the files of one level and corner: input phases that each add clock slews,
# and output phases that each add a load over all of them
def read_grids(paths):
    merged = None
    input_clock_slews = []
    output_clock_slews = None
    for path in paths:
        grid = read_grid(path)
        axes = grid["axes"]
        if "input_slew" in axes:
            input_clock_slews += axes["clock_slew"]
        elif output_clock_slews is None:
            output_clock_slews = axes["clock_slew"]
        elif axes["clock_slew"] != output_clock_slews:
            stop(f"{path}: another clock slew grid than the other loads'")
        if merged is None:
            merged = grid
            merged["axes"] = {}
        for key in ("design", "corner"):
            if grid[key] != merged[key]:
                stop(f"{path}: {key} {grid[key]}, not {merged[key]}")
        if "input_slew" in axes:
            if merged["axes"].setdefault("input_slew", axes["input_slew"]) != axes["input_slew"]:
                stop(f"{path}: another input slew grid")
        for load in axes.get("output_load", []):
            if load in merged["axes"].setdefault("output_load", []):
                stop(f"{path}: load {load} twice")
            merged["axes"]["output_load"].append(load)
        if grid is merged:
            continue
        merged["capacitance"].update(grid["capacitance"])
        merged["drivers"].update(grid["drivers"])
        if "leakage" in grid:
            if "leakage" not in merged:
                merged["leakage"] = grid["leakage"]
            elif abs(grid["leakage"] - merged["leakage"]) > 1e-6 * merged["leakage"]:
                stop(f"{path}: leakage {grid['leakage']:.6e} W, not {merged['leakage']:.6e} W as in the other phases")
        for name, clock in grid["clocks"].items():
            target = merged["clocks"].setdefault(name, {"port": clock["port"], "period": clock["period"], "tree": {}})
            for slew, edges in clock["tree"].items():
                target["tree"].setdefault(slew, {}).update(edges)
            for slew, widths in clock.get("pulse", {}).items():
                if slew in target.setdefault("pulse", {}):
                    stop(f"{path}: pulse width of {name} at clock slew {slew:g} in two phases")
                target["pulse"][slew] = widths
        for key, block in grid["blocks"].items():
            target = merged["blocks"].setdefault(key, {"points": {}})
            if "cell" in block:
                target["cell"] = block["cell"]
            for slew, edges in block["points"].items():
                target["points"].setdefault(slew, {}).update(edges)
        for port, entry in grid["ports"].items():
            target = merged["ports"].setdefault(port, {"direction": entry["direction"], "clocks": {}})
            if target["direction"] != entry["direction"]:
                stop(f"{path}: {port} changes direction")
            for clock, points in entry["clocks"].items():
                target["clocks"].setdefault(clock, {}).update(points)
    if merged is None or not input_clock_slews or output_clock_slews is None:
        stop(f"no input phase or no output phase among {' '.join(paths)}")
    if sorted(input_clock_slews) != sorted(output_clock_slews) or len(set(input_clock_slews)) != len(input_clock_slews):
        stop("the input phases' clock slews are not once each those of the output phases")
    merged["axes"]["clock_slew"] = sorted(output_clock_slews)
    merged["axes"]["output_load"].sort()
    if "leakage" not in merged:
        stop("no leakage in the input phases")
    for name, clock in merged["clocks"].items():
        if sorted(clock.get("pulse", {})) != merged["axes"]["clock_slew"]:
            stop(f"pulse widths of {name} not at every clock slew of the grid")
    return merged


def kit_header(path):
    text = opened(path).read(200000)
    header = {}
    for key in ("nom_process", "nom_temperature", "nom_voltage", "input_threshold_pct_rise",
                "input_threshold_pct_fall", "output_threshold_pct_rise", "output_threshold_pct_fall",
                "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
                "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall",
                "slew_derate_from_library", "default_max_transition"):
        found = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)\s*;", text, re.M)
        if not found:
            stop(f"{path}: no {key}")
        header[key] = found.group(1)
    return header


# an output pin's max_capacitance in the kit's libraries of the corner
def driver_limits(kit_dir, corner, cells):
    limits = {}
    wanted = set(cells)
    for name in sorted(os.listdir(kit_dir)):
        if f"_{corner}_" not in name or not (name.endswith(".lib") or name.endswith(".lib.gz")):
            continue
        cell = pin = None
        for line in opened(os.path.join(kit_dir, name)):
            if found := re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line):
                cell = found.group(1) if found.group(1) in wanted else None
                pin = None
            elif cell and (found := re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)):
                pin = found.group(1)
            elif cell and pin and (found := re.match(r"\s*max_capacitance\s*:\s*([\d.]+)\s*;", line)):
                limits[(cell, pin)] = float(found.group(1))
    return limits


def lef_area(path):
    text = opened(path).read()
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not found:
        stop(f"{path}: no SIZE")
    return float(found.group(1)) * float(found.group(2))


def values_text(rows, indent):
    lines = [",".join(f"{value:.3f}" for value in row) for row in rows]
    pad = " " * indent
    return f'{pad}values("' + f'", \\\n{pad}       "'.join(lines) + '");'


class Writer:
    def __init__(self):
        self.templates = {}
        self.body = []
        self.bus_open = False

    def template(self, variables, indices):
        key = (tuple(variables), tuple(tuple(index) for index in indices))
        if key not in self.templates:
            self.templates[key] = f"template_{len(self.templates) + 1}"
        return self.templates[key]

    def table(self, kind, variables, indices, rows, indent):
        name = self.template(variables, indices)
        self.body.append(f"{' ' * indent}{kind}({name}) {{")
        self.body.append(values_text(rows, indent + 2))
        self.body.append(f"{' ' * indent}}}")


BIT = re.compile(r"^(\w+)\[(\d+)\]$")


# scalar ports first, then each bus from its highest bit down
def port_order(name):
    found = BIT.match(name)
    if found:
        return (1, found.group(1), -int(found.group(2)))
    return (0, name, 0)


def full(rows, where):
    if any(value is None for row in rows for value in row):
        if all(value is None for row in rows for value in row):
            return None
        stop(f"{where}: timed at some points of the grid and not at others")
    return rows


def main():
    arguments = sys.argv[1:]
    block_paths = []
    while "--block" in arguments:
        at = arguments.index("--block")
        if at + 1 >= len(arguments):
            stop("--block without a view")
        block_paths.append(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) < 4:
        stop("usage: write_liberty.py VIEW.lib LEF KIT_LIB GRID... [--block BLOCK_VIEW.lib ...]")
    view_path, lef_path, kit_path = arguments[:3]
    grid_path = arguments[3]
    grid = read_grids(arguments[3:])
    header = kit_header(kit_path)
    blocks = {}
    for path in block_paths:
        _, cell, pins, _ = read_view(path)
        blocks[cell] = pins
    design, corner = grid["design"], grid["corner"]
    role = {"SS": "slow", "TT": "typical", "FF": "fast"}.get(corner)
    if role is None:
        stop(f"{grid_path}: corner {corner}")
    clock_slews = grid["axes"]["clock_slew"]
    input_slews = grid["axes"]["input_slew"]
    loads = grid["axes"]["output_load"]
    limits = driver_limits(os.path.dirname(kit_path), corner, {cell for cell, _ in grid["drivers"].values()})

    writer = Writer()
    body = writer.body
    clock_of_port = {clock["port"]: name for name, clock in grid["clocks"].items()}
    pulse_places = []

    def capacitance(port, indent):
        low, high = grid["capacitance"].get(port, (0.0, 0.0))
        pad = " " * indent
        body.append(f"{pad}capacitance : {high:.5f};")
        body.append(f"{pad}rise_capacitance_range ({low:.5f}, {high:.5f});")
        body.append(f"{pad}fall_capacitance_range ({low:.5f}, {high:.5f});")

    def block_tree(name, edge, side, slew_point):
        # the earliest or latest clock pin inside the blocks, through their views
        figures = []
        for (clock, pin), block in grid["blocks"].items():
            if clock != name:
                continue
            view = blocks.get(block.get("cell"))
            if view is None:
                stop(f"{pin}: no view of {block.get('cell')} given for its clock tree")
            pin_name = pin.rsplit("/", 1)[1]
            kind = "min_clock_tree_path" if side == 0 else "max_clock_tree_path"
            tables = [arc["tables"] for arc in view[pin_name]["arcs"] if arc["type"] == kind]
            table = tables[0].get("cell_rise" if edge == "rise" else "cell_fall") if len(tables) == 1 else None
            if table is None:
                stop(f"{block.get('cell')}: no {kind} {edge} table in its view")
            early, late, early_slew, late_slew = block["points"][slew_point][edge]
            arrival = early if side == 0 else late
            slew = early_slew if side == 0 else late_slew
            figures.append(arrival + table.at({"input_net_transition": slew}))
        return figures

    for port in sorted(clock_of_port):
        name = clock_of_port[port]
        clock = grid["clocks"][name]
        body.append(f'    pin("{port}") {{')
        body.append("      direction : input;")
        body.append("      clock : true;")
        capacitance(port, 6)
        body.append(f"      max_transition : {float(header['default_max_transition']):.4f};")
        for side, kind in ((0, "min_clock_tree_path"), (1, "max_clock_tree_path")):
            body.append("      timing() {")
            body.append("        timing_sense : positive_unate;")
            body.append(f"        timing_type : {kind};")
            for edge, offset in (("rise", 0.0), ("fall", clock["period"] / 2)):
                row = []
                for slew in clock_slews:
                    own = clock["tree"][slew][edge][side] - offset
                    inside = [figure - offset for figure in block_tree(name, edge, side, slew)]
                    pick = min if side == 0 else max
                    row.append(pick([own] + inside))
                writer.table(f"cell_{edge}", ["input_net_transition"], [clock_slews], [row], 8)
            body.append("      }")
        # the narrowest pulse that the level takes at the port: high in the rise
        # table, low in the fall table; written last, so that its template comes
        # after the others
        pulse_places.append((len(body), port, clock))
        body.append("    }")

    buses = {}
    for port in grid["ports"]:
        if found := BIT.match(port):
            buses.setdefault(found.group(1), []).append(int(found.group(2)))
    types = []
    done = set()
    for port in sorted(grid["ports"], key=port_order):
        entry = grid["ports"][port]
        found = BIT.match(port)
        if found and found.group(1) not in done:
            base = found.group(1)
            done.add(base)
            bits = buses[base]
            directions = {grid["ports"][f"{base}[{bit}]"]["direction"] for bit in bits}
            if len(directions) != 1:
                stop(f"{base}: bits of both directions")
            types.append((base, max(bits), min(bits)))
            if writer.bus_open:
                body.append("    }")
            body.append(f'    bus("{base}") {{')
            body.append(f"      bus_type : {base};")
            body.append(f"      direction : {entry['direction']};")
            writer.bus_open = True
        elif not found and writer.bus_open:
            body.append("    }")
            writer.bus_open = False
        body.append(f'    pin("{port}") {{')
        body.append(f"      direction : {entry['direction']};")
        if entry["direction"] == "input":
            capacitance(port, 6)
            body.append(f"      max_transition : {float(header['default_max_transition']):.4f};")
        else:
            body.append("      capacitance : 0.00000;")
            if port not in grid["drivers"]:
                stop(f"{port}: no driver line")
            cell, pin = grid["drivers"][port]
            limit = limits.get((cell, pin))
            if limit is None:
                stop(f"{port}: no max_capacitance of {cell}/{pin} in the kit's {corner} libraries")
            # the tables end at the grid's largest load
            body.append(f"      max_capacitance : {min(loads[-1], limit):.4f};")
        for clock_name, reach in sorted(entry["clocks"].items()):
            clock = grid["clocks"].get(clock_name)
            if clock is None:
                stop(f"{port}: clock {clock_name} without clock lines")
            related = clock["port"]
            if entry["direction"] == "input":
                for kind, side in (("setup_rising", 1), ("hold_rising", 0)):
                    tables = {}
                    for transition, column in (("rise", 0), ("fall", 2)):
                        rows = []
                        for slew in clock_slews:
                            row = []
                            for data_slew in input_slews:
                                found = reach.get((slew, data_slew))
                                if found is None:
                                    stop(f"{port}: no grid point ({slew}, {data_slew})")
                                required = found["times"][column + side]
                                row.append(None if required is None else
                                           clock["period"] - required if side == 1 else required)
                            rows.append(row)
                        tables[transition] = full(rows, f"{port} {kind} {transition}")
                    if all(table is None for table in tables.values()):
                        continue
                    body.append("      timing() {")
                    body.append(f'        related_pin : "{related}";')
                    body.append(f"        timing_type : {kind};")
                    for transition, rows in tables.items():
                        if rows is not None:
                            writer.table(f"{transition}_constraint",
                                         ["related_pin_transition", "constrained_pin_transition"],
                                         [clock_slews, input_slews], rows, 8)
                    body.append("      }")
            else:
                for early, side in ((False, 1), (True, 0)):
                    tables = {}
                    for transition, column in (("rise", 0), ("fall", 2)):
                        delays, slews = [], []
                        for slew in clock_slews:
                            delay_row, slew_row = [], []
                            for load in loads:
                                found = reach.get((slew, load))
                                if found is None or "slews" not in found:
                                    stop(f"{port}: no grid point ({slew}, {load})")
                                delay_row.append(found["times"][column + side])
                                slew_row.append(found["slews"][column + side])
                            delays.append(delay_row)
                            slews.append(slew_row)
                        rows = full(delays, f"{port} clock to output {transition}")
                        if rows is not None:
                            tables[f"cell_{transition}"] = rows
                            tables[f"{transition}_transition"] = slews
                    if not tables:
                        continue
                    body.append("      timing() {")
                    body.append(f'        related_pin : "{related}";')
                    body.append("        timing_type : rising_edge;")
                    body.append("        timing_sense : non_unate;")
                    if early:
                        body.append("        sdf_cond : \"1'b1\";")
                    for kind, rows in tables.items():
                        writer.table(kind, ["input_net_transition", "total_output_net_capacitance"],
                                     [clock_slews, loads], rows, 8)
                    body.append("      }")
        body.append("    }")

    if writer.bus_open:
        body.append("    }")

    for place, port, clock in reversed(pulse_places):
        lines = [f"      timing() {{", f'        related_pin : "{port}";', "        timing_type : min_pulse_width;"]
        writer.body = lines
        for side, transition in ((0, "rise"), (1, "fall")):
            row = [clock["pulse"][slew][side] for slew in clock_slews]
            writer.table(f"{transition}_constraint", ["constrained_pin_transition"], [clock_slews], [row], 8)
        lines.append("      }")
        body[place:place] = lines
    writer.body = body

    text = [
        "/* Generated by make views from the routed layout, do not edit. */",
        "/* Port timing by OpenSTA over a grid (scripts/views/characterize.tcl), tables by scripts/views/write_liberty.py. */",
        "/* Early clock-to-output times stand in the groups with an sdf_cond. */",
        f"library ({design}_{role}) {{",
        '  comment : "";',
        "  delay_model : table_lookup;",
        "  simulation : false;",
        "  capacitive_load_unit (1,fF);",
        "  leakage_power_unit : 1pW;",
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
    ]
    for key in ("input_threshold_pct_rise", "input_threshold_pct_fall", "output_threshold_pct_rise",
                "output_threshold_pct_fall", "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
                "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall", "slew_derate_from_library",
                "nom_process", "nom_temperature", "nom_voltage"):
        text.append(f"  {key} : {header[key]};")
    text.append(f'  voltage_map("VDD", {header["nom_voltage"]});')
    text.append('  voltage_map("VSS", 0);')
    for base, high, low in types:
        text += [f'  type ("{base}") {{', "    base_type : array;", "    data_type : bit;",
                 f"    bit_width : {high - low + 1};", f"    bit_from : {high};", f"    bit_to : {low};", "  }"]
    for (variables, indices), name in writer.templates.items():
        text.append(f"  lu_table_template({name}) {{")
        for number_, variable in enumerate(variables, 1):
            text.append(f"    variable_{number_} : {variable};")
        for number_, index in enumerate(indices, 1):
            text.append(f'    index_{number_}("' + ",".join(f"{value:g}" for value in index) + '");')
        text.append("  }")
    text += [
        f'  cell ("{design}") {{',
        f"    area : {lef_area(lef_path):.4f};",
        f"    cell_leakage_power : {grid['leakage'] * 1e12:.1f};",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        "    dont_use : true;",
        '    pg_pin("VDD") {',
        "      pg_type : primary_power;",
        '      voltage_name : "VDD";',
        "    }",
        '    pg_pin("VSS") {',
        "      pg_type : primary_ground;",
        '      voltage_name : "VSS";',
        "    }",
    ]
    text += body
    text += ["  }", "}"]
    with open(view_path, "w") as out:
        out.write("\n".join(text) + "\n")
    print(f"view {design}_{role}: {len(grid['ports']) + len(clock_of_port)} pins written to {view_path}")


if __name__ == "__main__":
    main()
