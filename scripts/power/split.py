# Sign-off's power of each instance, summed by unit of the level and by kind.
# Repeaters count with the register or port that drives their wire, and other
# logic with the registers, ports or block pins that it reaches.

import argparse
import glob
import gzip
import json
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/scan_shift")
import netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

TOP_UNITS = [
    ("S1 header registers", r"^u_input\.containers"),
    ("crossbar select registers", r"^u_crossbar\.select"),
    ("S2 key registers", r"^u_crossbar\.(keys|key_valid)"),
    ("result registers", r"^u_final_merge\.res_"),
    ("column and final merge", r"^(u_column|u_final_merge|u_beats)"),
    ("exact-match delay registers", r"^(u_em_delay|u_input\.exact_)"),
    ("header valid", r"^u_input\.valid"),
    ("APB", r"^(u_apb|u_apb_clock_mux)"),
    ("configuration", r"^u_config\."),
    ("cfg_ bus stages", r"^u_cfg_stage"),
    ("reset synchronizers", r"^u_reset"),
    ("scan lock-up latches", r"^scan_lockup"),
]

TILE_UNITS = [
    ("S3 key registers", r"^s3_(key|valid)"),
    ("bound and action registers", r"^g_group\[\d+\]\.u_group\.g_entry\[\d+\]\.u_entry\.(lo_|hi_|action|valid|u_bounds_gate|u_action_gate)"),
    ("compare", r"^g_group\[\d+\]\.u_group\.g_entry\[\d+\]\.u_entry\.match"),
    ("encode", r"^(g_group\[\d+\]\.u_group\.(hit|action|g_index)|match_|entry_index|s4_valid|s5_valid)"),
    ("staging", r"^u_staging"),
    ("cfg_ registers at the pins", r"^(write_strobe|read_strobe|address|write_data|action_entry|action_commit)"),
    ("configuration read", r"^cfg_rdata"),
    ("local reset", r"^reset_n"),
]

# a repeater chain's source names the wire
TOP_WIRES = {
    "S1 header registers": "header wires, S1 to crossbar",
    "S2 key registers": "key wires to the tiles",
    "port:hdr_data": "header wires, ports to S1",
    "port:hdr_valid": "header wires, ports to S1",
}
TILE_WIRES = {
    "S3 key registers": "S3 key fan-out to the entries",
}

# logic that reaches these first counts with the unit named here
TOP_LOGIC = {
    "S2 key registers": "crossbar and-or",
    "crossbar select registers": "crossbar select decode",
}
TILE_LOGIC = {}


def liberty_outputs(directory):
    """Output pins of every cell, by the cell's name without its flavour."""
    outputs = defaultdict(set)
    files = glob.glob(f"{directory}/*RVT_TT*.lib*")
    if not files:
        sys.exit(f"FAIL  no Liberty files in {directory}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+?)_ASAP7_75t_R\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def base(cell):
    return FLAVOR.sub("", cell)


def unit_of(name, units):
    for unit, pattern in units:
        if re.search(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["top", "tile"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True, help="sign-off's output folder of the level's power run")
    parser.add_argument("--liberty", required=True, help="the kit's NLDM folder")
    parser.add_argument("--block-netlist", help="a hardened block's final netlist, for its pin directions")
    parser.add_argument("--block-power-mw", type=float, help="a hardened block's own run's power")
    parser.add_argument("--nets", default="", help="comma list of name=regex of register outputs whose toggle rate to give")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units = TOP_UNITS if args.level == "top" else TILE_UNITS
    wires = TOP_WIRES if args.level == "top" else TILE_WIRES
    logic_names = TOP_LOGIC if args.level == "top" else TILE_LOGIC

    outputs = liberty_outputs(args.liberty)
    modules = netlist.parse(open(args.netlist).read())
    top_name = "rmu" if args.level == "top" else "rmu_tile"
    if top_name not in modules:
        sys.exit(f"FAIL  module {top_name} not in {args.netlist}")
    module = modules[top_name]
    block_outputs = set()
    if args.block_netlist:
        block = netlist.parse(open(args.block_netlist).read())["rmu_tile"]
        block_outputs = {port for port, kind in block.directions.items() if kind == "output"}

    # drivers and loads of every net
    driver = {}
    loads = defaultdict(list)
    cells = {}
    for instance in module.instances:
        cells[instance.name] = instance.cell
        kit = base(instance.cell)
        for pin, bits in instance.pins.items():
            if instance.cell == "rmu_tile":
                is_output = pin in block_outputs
            elif FLAVOR.search(instance.cell):
                if kit not in outputs:
                    sys.exit(f"FAIL  no Liberty pins for {instance.cell}")
                is_output = pin in outputs[kit]
            else:
                sys.exit(f"FAIL  unknown cell {instance.cell} of {instance.name}")
            for bit in bits:
                if bit.startswith("1'b"):
                    continue
                if is_output:
                    driver[bit] = (instance.name, pin)
                else:
                    loads[bit].append((instance.name, pin))
    for port, kind in module.directions.items():
        for bit in module.bits(port):
            if kind == "input":
                driver[bit] = ("port:" + re.sub(r"\[\d+\]$", "", bit), None)
    for target, source in module.assigns:
        for out_bit, in_bit in zip(target, source):
            if in_bit in driver and out_bit not in driver:
                driver[out_bit] = driver[in_bit]
            loads[in_bit].extend(loads.get(out_bit, []))

    def output_nets(name):
        return [bit for pin, bits in instances[name].pins.items() for bit in bits if driver.get(bit, (None,))[0] == name]

    def input_nets(name):
        return [bit for pin, bits in instances[name].pins.items() for bit in bits
                if not bit.startswith("1'b") and driver.get(bit, (None,))[0] != name]

    instances = {instance.name: instance for instance in module.instances}

    # the clock network: back from every clock pin through any logic to the ports
    clock = set()
    stack = [bit for name, instance in instances.items()
             if SEQUENTIAL.match(base(instance.cell)) for pin, bits in instance.pins.items()
             if pin == "CLK" for bit in bits]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        source = driver.get(bit)
        if not source or source[0].startswith("port:") or cells.get(source[0]) == "rmu_tile":
            continue
        name = source[0]
        kit = base(cells[name])
        if SEQUENTIAL.match(kit) and not kit.startswith("ICG"):
            continue
        clock.add(name)
        for pin, bits in instances[name].pins.items():
            if kit.startswith("ICG") and pin != "CLK":
                continue
            if pin not in outputs.get(kit, ()):
                stack.extend(b for b in bits if not b.startswith("1'b"))

    # units of registers, then repeaters by their chain's source, then logic by what it reaches
    unit = {}
    for name, cell in cells.items():
        kit = base(cell)
        if name in clock:
            unit[name] = "clock tree"
        elif cell == "rmu_tile":
            unit[name] = "tiles"
        elif SEQUENTIAL.match(kit):
            found = unit_of(name, units)
            if not found:
                sys.exit(f"FAIL  register {name} ({cell}) is in no unit")
            unit[name] = found

    def source_of(bit, depth=0):
        """The register, port, block or logic cell at the start of a repeater chain."""
        while True:
            source = driver.get(bit)
            if source is None:
                return "undriven"
            name = source[0]
            if name.startswith("port:"):
                return name
            if cells[name] == "rmu_tile":
                return "tiles"
            if REPEATER.match(base(cells[name])) and name not in clock:
                inputs = input_nets(name)
                if len(inputs) != 1:
                    return name
                bit = inputs[0]
                continue
            return name

    # logic: what its output reaches, through other logic
    reach = {}

    def reaches(name):
        order = [name]
        stack = [name]
        while stack:
            current = stack[-1]
            if current in reach:
                stack.pop()
                continue
            pending = []
            found = set()
            for bit in output_nets(current):
                for load, pin in loads.get(bit, []):
                    if load in unit and unit[load] != "clock tree":
                        found.add(unit[load])
                    elif cells.get(load) and load not in clock and load not in unit:
                        if load in reach:
                            found |= reach[load]
                        else:
                            pending.append(load)
                if bit in module.directions or re.sub(r"\[\d+\]$", "", bit) in module.directions:
                    found.add("port:" + re.sub(r"\[\d+\]$", "", bit))
            pending = [load for load in pending if load not in stack]
            if pending:
                stack.extend(pending)
                continue
            reach[current] = found
            stack.pop()
        return reach[name]

    for name, cell in cells.items():
        if name in unit or not FLAVOR.search(cell):
            continue
        kit = base(cell)
        if kit.startswith(("TAPCELL", "FILLER", "DECAP", "FILLERxp")):
            unit[name] = "fill and taps"
            continue
        if REPEATER.match(kit):
            inputs = input_nets(name)
            origin = source_of(inputs[0]) if inputs else "undriven"
            key = unit.get(origin, origin)
            if key in wires:
                unit[name] = wires[key]
                continue
            if key == "tiles":
                unit[name] = "tile outputs to the merge" if args.level == "top" else "other"
                continue
            if origin in unit:
                # a register's own wire counts with the register
                unit[name] = key
                continue
            # a chain after logic or a port counts with what it reaches
            sinks = reaches(name)
        else:
            sinks = reaches(name)
        named = sorted(logic_names.get(sink, sink) for sink in sinks)
        if not named:
            unit[name] = "unloaded logic"
        elif len(set(named)) == 1:
            unit[name] = named[0]
        else:
            unit[name] = "shared: " + " + ".join(sorted(set(named)))[:60]

    # power by unit and by kind
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    kinds = defaultdict(float)
    total = 0.0
    read = 0
    with open(f"{args.run}/power/instances.tsv") as table:
        header = table.readline().split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w\n"][:5] + [header[5]]:
            sys.exit("FAIL  power/instances.tsv has an unexpected header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL  unparsed line in instances.tsv: {line.strip()}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, whole = (float(x) for x in fields[2:])
            if name not in unit and re.match(r"(TAPCELL|FILLER|DECAP)", base(cell)):
                unit[name] = "fill and taps"
                cells.setdefault(name, cell)
            if name not in unit:
                sys.exit(f"FAIL  instance {name} of the power run is not in the netlist")
            read += 1
            key = unit[name]
            if key.startswith("shared: "):
                key = "shared logic"
            row = rows[key]
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += leakage
            total += whole
            kit = base(cell)
            if name in clock:
                kinds["clock network"] += internal + switching
            elif SEQUENTIAL.match(kit):
                kinds["register internal"] += internal
                kinds["net switching"] += switching
            else:
                kinds["combinational internal"] += internal
                kinds["net switching"] += switching
            kinds["leakage"] += leakage
    if read != len([n for n, c in cells.items()]):
        missing = len(cells) - read
        sys.exit(f"FAIL  {missing} netlist instances have no power row")

    report = json.load(open(f"{args.run}/report.json"))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"FAIL  no power_mw in {args.run}/report.json")
    signoff_mw = figures["power_mw"]
    own_mw = total * 1e3
    blocks = sum(1 for c in cells.values() if c == "rmu_tile")
    block_mw = 0.0
    if blocks:
        if args.block_power_mw is None:
            sys.exit("FAIL  the level has hardened blocks: give --block-power-mw")
        block_mw = blocks * args.block_power_mw
    summed = own_mw + block_mw
    macro_mw = figures.get("macro_power_mw", 0.0)
    if blocks and not macro_mw:
        # a run without the blocks' own runs beside it counts none of their power
        print(f"note: the run counts no block power; the blocks' {block_mw:.3f} mW are added to its {signoff_mw:.3f} mW")
        signoff_mw += block_mw
    gap = (summed - signoff_mw) / signoff_mw

    with open(args.out, "w") as out:
        out.write("unit\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct\n")
        print(f"{'unit':48s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s} {'share':>6s}")
        for key, (count, internal, switching, leakage) in sorted(rows.items(), key=lambda item: -sum(item[1][1:])):
            whole = (internal + switching + leakage) * 1e3
            if key == "fill and taps" and whole == 0:
                continue
            share = 100 * whole / signoff_mw
            out.write(f"{key}\t{count}\t{internal*1e3:.4f}\t{switching*1e3:.4f}\t{leakage*1e3:.5f}\t{whole:.4f}\t{share:.2f}\n")
            print(f"{key:48s} {count:7d} {internal*1e3:9.3f} {switching*1e3:9.3f} {leakage*1e3:8.4f} {whole:9.3f} {share:5.1f}%")
        if blocks:
            out.write(f"tiles (their own run)\t{blocks}\t\t\t\t{block_mw:.4f}\t{100*block_mw/signoff_mw:.2f}\n")
            print(f"{'tiles (their own run, ' + str(blocks) + ' x ' + format(args.block_power_mw, '.3f') + ')':48s} {blocks:7d} {'':9s} {'':9s} {'':8s} {block_mw:9.3f} {100*block_mw/signoff_mw:5.1f}%")
        print()
        print("by kind (the level's own cells):")
        for key in ("clock network", "register internal", "combinational internal", "net switching", "leakage"):
            out.write(f"kind: {key}\t\t\t\t\t{kinds[key]*1e3:.4f}\t{100*kinds[key]*1e3/signoff_mw:.2f}\n")
            print(f"  {key:30s} {kinds[key]*1e3:9.3f} mW {100*kinds[key]*1e3/signoff_mw:5.1f}%")
    print()
    print(f"sum {summed:.3f} mW (own cells {own_mw:.3f} + blocks {block_mw:.3f}); sign-off's power_mw {signoff_mw:.3f}; "
          f"difference {100*gap:+.2f}%")

    # toggle rates, in transitions per clock cycle
    activity = {}
    clock_rate = None
    activity_path = f"{args.run}/activity/activity.tcl"
    for line in open(activity_path):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if not match:
            continue
        pin = match.group(1).replace("\\", "")
        activity[pin] = float(match.group(2))
        if pin == "clk":
            clock_rate = float(match.group(2)) / 2
    if not clock_rate:
        sys.exit(f"FAIL  no clk activity in {activity_path}")
    for item in filter(None, args.nets.split(",")):
        label, pattern = item.split("=", 1)
        rates = [rate for pin, rate in activity.items() if re.search(pattern, pin)]
        if not rates:
            sys.exit(f"FAIL  no activity for {label} ({pattern})")
        print(f"toggle rate {label}: {sum(rates)/len(rates)/clock_rate:.3f} per cycle over {len(rates)} pins")

    if abs(gap) > 0.02:
        print(f"FAIL  the split is {100*gap:+.2f}% from sign-off's figure")
        sys.exit(1)
    print("pass  split within 2% of sign-off's figure")


if __name__ == "__main__":
    main()
