#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")


class ChainError(Exception):
    pass


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance in module.instances:
            if instance.cell in self.modules:
                sub = self.modules[instance.cell]
                pins = {pin for pin in sub.ports if sub.directions[pin] == "output"}
            elif instance.cell in self.outputs:
                pins = self.outputs[instance.cell]
            else:
                raise ChainError(f"no model of cell {instance.cell} ({instance.name})")
            for pin in pins:
                bits = instance.pins.get(pin, [])
                port_bits = self.modules[instance.cell].bits(pin) if instance.cell in self.modules else [pin]
                for bit, port_bit in zip(bits, port_bits):
                    drivers[bit] = (instance, pin, port_bit)
        for target, source in module.assigns:
            for bit, origin in zip(target, source):
                drivers[bit] = (None, origin, None)
        self.drivers[module.name] = drivers
        return drivers

    def scan_flops(self, module, prefix=""):
        flops = []
        for instance in module.instances:
            if SCAN_FLOP.match(instance.cell):
                flops.append(prefix + instance.name)
            elif instance.cell in self.modules:
                flops.extend(self.scan_flops(self.modules[instance.cell], prefix + instance.name + "/"))
        return flops

    def trace(self, module, port_bit, prefix=""):
        """Walks back from an output port bit to the input port bit that feeds it."""
        drivers = self.driver_map(module)
        inputs = {bit for port in module.ports if module.directions[port] == "input" for bit in module.bits(port)}
        flops, inversions, latches, seen = [], 0, 0, set()
        net = port_bit
        while net not in inputs:
            if net.startswith("1'b"):
                raise ChainError(f"{prefix}{port_bit}: chain tied to {net} after {len(flops)} flops")
            if net in seen:
                raise ChainError(f"{prefix}{port_bit}: loop at net {net}")
            seen.add(net)
            if net not in drivers:
                raise ChainError(f"{prefix}{port_bit}: net {net} has no driver after {len(flops)} flops")
            instance, pin, port = drivers[net]
            if instance is None:
                net = pin
                continue
            cell = instance.cell
            if cell in self.modules:
                inner = self.trace(self.modules[cell], port, prefix + instance.name + "/")
                flops.extend(inner["flops"])
                inversions += inner["inversions"]
                latches += inner["latches"]
                bits = self.modules[cell].bits(inner["start"].split("[")[0])
                net = instance.pins[inner["start"].split("[")[0]][bits.index(inner["start"])]
            elif SCAN_FLOP.match(cell):
                flops.append(prefix + instance.name)
                inversions += 1
                net = single(instance, "SI")
            elif LATCH.match(cell):
                latches += 1
                net = single(instance, "D")
            elif BUFFER.match(cell):
                net = single(instance, "A")
            elif INVERTER.match(cell):
                inversions += 1
                net = single(instance, "A")
            else:
                raise ChainError(f"{prefix}{port_bit}: chain passes {cell} {prefix}{instance.name} after {len(flops)} flops")
        return {"start": net, "flops": flops, "inversions": inversions, "latches": latches}


def single(instance, pin):
    bits = instance.pins.get(pin, [])
    if len(bits) != 1:
        raise ChainError(f"{instance.name}: pin {pin} is not connected")
    return bits[0]


def trace_design(netlists, top_name, cells, json_path, include_path, scan_in="scan_in", scan_out="scan_out"):
    """Traces every chain back from its scan output. Returns 1 for a broken or
    incomplete chain and 2 for a netlist that cannot be read."""
    try:
        modules = {}
        for path in netlists:
            modules.update(netlist.parse(open(path).read()))
        outputs = netlist.cell_outputs(open(cells).read())
        top = modules[top_name]
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"trace: netlist not read: {error!r}")
        return 2

    # a chain may pass buffers, inverters, lock-up latches and the chains of submodules
    design = Design(modules, outputs)
    chains, errors = [], []
    for index, port_bit in enumerate(reversed(top.bits(scan_out))):
        try:
            chain = design.trace(top, port_bit)
        except ChainError as error:
            errors.append(str(error))
            continue
        expected = f"{scan_in}[{index}]"
        if chain["start"] != expected:
            errors.append(f"{port_bit} starts at {chain['start']}, not at {expected}")
        chains.append({
            "chain": index,
            "scan_in": chain["start"],
            "scan_out": port_bit,
            "length": len(chain["flops"]),
            "inversions": chain["inversions"],
            "inverting": chain["inversions"] % 2 == 1,
            "latches": chain["latches"],
            "flops": chain["flops"],
        })

    # every scan flop on exactly one chain
    every = design.scan_flops(top)
    placed = [flop for chain in chains for flop in chain["flops"]]
    missing = sorted(set(every) - set(placed))
    repeated = len(placed) - len(set(placed))
    if not errors and missing:
        errors.append(f"{len(missing)} scan flops lie on no chain, for example {missing[0]}")
    if repeated:
        errors.append(f"{repeated} scan flops lie on more than one chain")

    with open(json_path, "w") as out:
        json.dump({"top": top_name, "netlists": netlists, "scan_flops": len(every), "chains": chains, "errors": errors}, out, indent=1)
    with open(include_path, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};\n")
        out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(int(c["inverting"])) for c in chains) + "};\n")

    for chain in chains:
        print(f"trace: chain {chain['chain']:2d} {chain['scan_in']} -> {chain['scan_out']}: {chain['length']} flops, "
              f"{chain['latches']} latches, {chain['inversions']} inversions ({'inverting' if chain['inverting'] else 'non-inverting'})")
    print(f"trace: {len(placed)} of {len(every)} scan flops on {len(chains)} chains")
    for error in errors:
        print(f"trace: FAIL {error}")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="cell models, for pin directions")
    parser.add_argument("--json", required=True)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()
    return trace_design(args.netlist, args.top, args.cells, args.json, args.include)


if __name__ == "__main__":
    sys.exit(main())
