"""Usage: check_views.py VIEW.lib PORTS.tsv [BLOCK_VIEW.lib ...]

PORTS.tsv is the level's port timing at the corner of VIEW.lib, written by
scripts/views/port_timing.tcl. The views of the blocks inside give their clock
trees. Compared: setup and hold constraints, clock to output late and early,
the clock trees, the clock ports' narrowest high and low pulses, and the
level's leakage (within 1%).
"""
import bisect
import os
import re
import sys

TOLERANCE_PS = 0.5
TOLERANCE_SHARE = 0.01


def stop(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"{path} is missing or empty")
    return path


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{$')
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;$")
COMMENT = re.compile(r"^/\*.*\*/$")


def parse_liberty(path):
    root = Group("file", "", 0)
    stack = [root]
    pending = ""
    first = 0
    for number, raw in enumerate(open(readable(path)), 1):
        text = raw.strip()
        if pending:
            text = pending + text
        elif not text or COMMENT.match(text):
            continue
        else:
            first = number
        if text.endswith("\\"):
            pending = text[:-1]
            continue
        pending = ""
        if text == "}":
            if len(stack) == 1:
                stop(f"{path}:{first}: closing brace without a group")
            stack.pop()
        elif match := GROUP.match(text):
            group = Group(match.group(1), match.group(2).strip(), first)
            stack[-1].children.append(group)
            stack.append(group)
        elif match := COMPLEX.match(text):
            stack[-1].attributes[match.group(1)] = match.group(2)
        elif match := SIMPLE.match(text):
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
        else:
            stop(f"{path}:{first}: unparsed line: {text[:80]}")
    if pending or len(stack) != 1:
        stop(f"{path}: ends inside a group or a continued line")
    libraries = root.find("library")
    if len(libraries) != 1:
        stop(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.replace('"', "").split(",")]
    except ValueError:
        stop(f"{where}: unparsed numbers: {text[:80]}")


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.name)
        if template is None and group.name != "scalar":
            stop(f"{where}: no template {group.name}")
        source = template.attributes if template else {}
        self.variables = [source[key] for key in ("variable_1", "variable_2") if key in source]
        self.indices = []
        for key in ("index_1", "index_2")[: len(self.variables)]:
            text = group.attributes.get(key, source.get(key))
            if text is None:
                stop(f"{where}: no {key}")
            self.indices.append(numbers(text, where))
        rows = re.findall(r'"([^"]*)"', group.attributes.get("values", ""))
        if not rows:
            stop(f"{where}: no values")
        self.values = [numbers(row, where) for row in rows]
        if len(self.variables) == 2:
            shape = (len(self.indices[0]), len(self.indices[1]))
        elif len(self.variables) == 1:
            shape = (1, len(self.indices[0]))
        else:
            shape = (1, 1)
        if (len(self.values), len(self.values[0])) != shape or len({len(row) for row in self.values}) != 1:
            stop(f"{where}: values do not fit the table's indices")

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        row_index, column_index = self.indices
        column = [interpolate(column_index, row, point[self.variables[1]]) for row in self.values]
        return interpolate(row_index, column, point[self.variables[0]])


# linear between the two nearest points, and beyond the ends along the last step
def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - low) / (high - low)


def read_view(path):
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != "1,fF":
        stop(f"{path}: units other than ps and fF")
    templates = {group.name: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        stop(f"{path}: {len(cells)} cells")
    pins = {}
    for group in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        arcs = []
        for timing in group.find("timing"):
            where = f"{path}:{timing.line}"
            tables = {table.kind: Table(table, templates, where) for table in timing.children}
            arcs.append({
                "type": timing.attributes.get("timing_type", "combinational"),
                "related": timing.attributes.get("related_pin", ""),
                "early": "sdf_cond" in timing.attributes,
                "tables": tables,
                "line": timing.line,
            })
        pins[group.name] = {
            "direction": group.attributes.get("direction"),
            "capacitance": float(group.attributes.get("capacitance", "0")),
            "arcs": arcs,
        }
    leakage = cells[0].attributes.get("cell_leakage_power")
    if leakage is not None:
        leakage = numbers(leakage, f"{path}: cell_leakage_power")[0]
    return library.name, cells[0].name, pins, leakage


def read_timing(path):
    header = {}
    clocks = {}
    blocks = []
    ports = {}
    pulses = {}
    ended = False
    for number, line in enumerate(open(readable(path)), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if ended:
                raise ValueError
            if fields == ["end"]:
                ended = True
            elif fields[0] in ("design", "corner", "unannotated") and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif fields[0] == "clock" and len(fields) == 7:
                clocks[fields[1]] = {
                    "port": fields[2], "period": float(fields[3]), "slew": float(fields[4]),
                    "early": float(fields[5]), "late": float(fields[6]),
                }
            elif fields[0] == "block" and len(fields) == 8:
                blocks.append({
                    "clock": fields[1], "pin": fields[2], "cell": fields[3], "early": float(fields[4]),
                    "late": float(fields[5]), "early_slew": float(fields[6]), "late_slew": float(fields[7]),
                })
            elif fields[0] == "pulse" and len(fields) == 6:
                if fields[1] in pulses:
                    raise ValueError
                pulses[fields[1]] = {"port": fields[2], "slew": float(fields[3]),
                                     "high": float(fields[4]), "low": float(fields[5])}
            elif fields[0] == "leakage" and len(fields) == 2 and "leakage" not in header:
                header["leakage"] = float(fields[1])
            elif fields[0] == "port" and len(fields) == 11:
                entry = ports.setdefault(fields[1], {"direction": fields[2], "clocks": []})
                if fields[3] != "-":
                    times = [None if value == "---" else float(value) for value in fields[7:11]]
                    entry["clocks"].append({
                        "clock": fields[3], "edge": fields[4], "slew": float(fields[5]), "load": float(fields[6]),
                        "rise": (times[0], times[1]), "fall": (times[2], times[3]),
                    })
            else:
                raise ValueError
        except ValueError:
            stop(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not ended:
        stop(f"{path}: cut short, no end line")
    for key in ("design", "corner", "unannotated", "leakage"):
        if key not in header:
            stop(f"{path}: no {key} line")
    if not clocks or not ports:
        stop(f"{path}: no clocks or no ports")
    for name, clock in clocks.items():
        pulse = pulses.pop(name, None)
        if pulse is None or pulse["port"] != clock["port"] or pulse["slew"] != clock["slew"]:
            stop(f"{path}: no pulse width line of clock {name} at its port and slew")
        clock["pulse"] = pulse
    if pulses:
        stop(f"{path}: pulse widths of {', '.join(sorted(pulses))}, which have no clock line")
    return header, clocks, blocks, ports


if __name__ == "__main__":
    if len(sys.argv) < 3:
        stop("usage: check_views.py VIEW.lib PORTS.tsv [BLOCK_VIEW.lib ...]")
    view_path, timing_path = sys.argv[1:3]
    library_name, _, pins, leakage = read_view(view_path)
    header, clocks, blocks, ports = read_timing(timing_path)
    block_views = {}
    for path in sys.argv[3:]:
        _, cell, block_pins, _ = read_view(path)
        block_views[cell] = block_pins
    if int(header["unannotated"]) != 0:
        stop(f"{timing_path}: {header['unannotated']} drivers without parasitics")

    failures = []
    compared = 0
    worst = (0.0, "")


    def compare(port, what, view, timing):
        global compared, worst
        compared += 1
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(timing))
        difference = view - timing
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{port} {what}")
        if abs(difference) > allowed:
            failures.append(f"{port} {what}: view {view:.2f} ps, timing {timing:.2f} ps, "
                            f"off by {difference:+.2f} (allowed {allowed:.2f})")


    def arcs_of(port, kind, related, early=None):
        found = [arc for arc in pins[port]["arcs"] if arc["type"] == kind and arc["related"] == related
                 and (early is None or arc["early"] == early)]
        if len(found) != 1:
            failures.append(f"{port} {kind}{' early' if early else ''} to {related}: "
                            f"{len(found)} arcs in the view, one expected")
            return None
        return found[0]["tables"]


    def table(port, tables, name):
        if name not in tables:
            failures.append(f"{port}: no {name} table")
            return None
        return tables[name]


    clock_ports = {clock["port"] for clock in clocks.values()}
    for port in sorted(set(pins) - set(ports) - clock_ports):
        failures.append(f"{port}: in the view but not a port of {header['design']}")

    # clock pins: clock tree paths against the registers' earliest and latest arrivals
    for name, clock in sorted(clocks.items()):
        port = clock["port"]
        if port not in pins:
            failures.append(f"{port}: clock port missing from the view")
            continue
        point = {"input_net_transition": clock["slew"], "related_pin_transition": clock["slew"]}
        early, late = clock["early"], clock["late"]
        for block in blocks:
            if block["clock"] != name:
                continue
            view = block_views.get(block["cell"])
            if view is None:
                stop(f"{block['pin']}: no view of {block['cell']} given for its clock tree")
            pin = block["pin"].rsplit("/", 1)[1]
            if pin not in view:
                stop(f"{block['pin']}: no pin {pin} in the view of {block['cell']}")
            paths = {arc["type"]: arc["tables"].get("cell_rise") for arc in view[pin]["arcs"]}
            if not paths.get("min_clock_tree_path") or not paths.get("max_clock_tree_path"):
                stop(f"{block['cell']}: no clock tree paths in its view")
            early = min(early, block["early"] + paths["min_clock_tree_path"].at({"input_net_transition": block["early_slew"]}))
            late = max(late, block["late"] + paths["max_clock_tree_path"].at({"input_net_transition": block["late_slew"]}))
        for kind, figure in (("min_clock_tree_path", early), ("max_clock_tree_path", late)):
            found = [arc for arc in pins[port]["arcs"] if arc["type"] == kind]
            if len(found) != 1 or "cell_rise" not in found[0]["tables"]:
                failures.append(f"{port}: no single {kind} with a rise table")
                continue
            compare(port, kind, found[0]["tables"]["cell_rise"].at(point), figure)

        # the narrowest pulses at the port: high in the rise table, low in the fall table
        found = [arc for arc in pins[port]["arcs"] if arc["type"] == "min_pulse_width" and arc["related"] == port]
        if len(found) != 1:
            failures.append(f"{port}: {len(found)} min_pulse_width arcs in the view, one expected")
        else:
            for level, transition in (("high", "rise"), ("low", "fall")):
                tables = found[0]["tables"]
                if f"{transition}_constraint" not in tables:
                    failures.append(f"{port}: no min_pulse_width {transition}_constraint table")
                    continue
                compare(port, f"min_pulse_width {level}", tables[f"{transition}_constraint"].at(
                    {"constrained_pin_transition": clock["slew"]}), clock["pulse"][level])

    # the level's leakage at the corner, within the share that the times allow
    if leakage is None:
        failures.append("the view gives no cell_leakage_power")
    else:
        compared += 1
        timing_leakage = header["leakage"] * 1e12
        if abs(leakage - timing_leakage) > TOLERANCE_SHARE * timing_leakage:
            failures.append(f"leakage: view {leakage:.1f} pW, timing {timing_leakage:.1f} pW, "
                            f"off by more than {100 * TOLERANCE_SHARE:g}%")

    for port, entry in sorted(ports.items()):
        if port not in pins:
            failures.append(f"{port}: missing from the view")
            continue
        if pins[port]["direction"] != entry["direction"]:
            failures.append(f"{port}: {pins[port]['direction']} in the view, {entry['direction']} in the design")
            continue
        timed = set()
        for reach in entry["clocks"]:
            clock = clocks.get(reach["clock"])
            if clock is None:
                stop(f"{timing_path}: {port} names clock {reach['clock']} without a clock line")
            if reach["edge"] != "^":
                failures.append(f"{port}: timed against the falling edge of {reach['clock']}, which this check does not read")
                continue
            related = clock["port"]
            point = {"related_pin_transition": clock["slew"], "constrained_pin_transition": reach["slew"],
                     "input_net_transition": clock["slew"],
                     "total_output_net_capacitance": pins[port]["capacitance"] + reach["load"]}
            if entry["direction"] == "input":
                # required times count from the clock edge at the clock port, the
                # setup constraint back from the next one
                checks = (("setup_rising", 1, lambda required: clock["period"] - required),
                          ("hold_rising", 0, lambda required: required))
                for kind, side, constraint in checks:
                    if reach["rise"][side] is None and reach["fall"][side] is None:
                        continue
                    tables = arcs_of(port, kind, related)
                    timed.add((kind, related, None))
                    if tables is None:
                        continue
                    for transition in ("rise", "fall"):
                        required = reach[transition][side]
                        found = table(port, tables, f"{transition}_constraint")
                        if required is not None and found is not None:
                            compare(port, f"{kind} {transition}", found.at(point), constraint(required))
            else:
                for early, side in ((False, 1), (True, 0)):
                    tables = arcs_of(port, "rising_edge", related, early)
                    timed.add(("rising_edge", related, early))
                    if tables is None:
                        continue
                    for transition in ("rise", "fall"):
                        arrival = reach[transition][side]
                        found = table(port, tables, f"cell_{transition}")
                        if arrival is not None and found is not None:
                            compare(port, f"clock to output {'early' if early else 'late'} {transition}",
                                    found.at(point), arrival)
        for arc in pins[port]["arcs"]:
            key = (arc["type"], arc["related"], arc["early"] if arc["type"] == "rising_edge" else None)
            if key not in timed:
                failures.append(f"{port}: {arc['type']} arc to {arc['related']} (line {arc['line']}) has no timed path")

    for text in failures:
        print(f"FAIL  {text}")
    print(f"view check {library_name} against {os.path.basename(timing_path)}: {compared} figures, "
          f"largest difference {worst[0]:+.2f} ps ({worst[1]}), {len(failures)} failures: "
          f"{'FAIL' if failures or compared == 0 else 'PASS'}")
    sys.exit(1 if failures or compared == 0 else 0)
