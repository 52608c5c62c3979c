#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import netlist  # noqa: E402
import trace_chains  # noqa: E402

REGISTER = re.compile(r"^(SDFH|DFFHQN)")
PASSING = re.compile(r"^(BUF|HB|INV|CKINVDC)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", required=True, help="output port bit whose register loses its reset")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--library", action="append", default=[], help="netlists of submodules")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    modules = {}
    for path in args.library:
        modules.update(netlist.parse(open(path).read()))
    modules.update(netlist.parse(text))
    module = modules[args.module]
    drivers = trace_chains.Design(modules, netlist.cell_outputs(open(args.cells).read())).driver_map(module)

    net = args.port
    while True:
        if net not in drivers:
            sys.exit(f"fault: {args.port} is not driven by a register")
        instance, pin, _ = drivers[net]
        if instance is None:
            net = pin
        elif PASSING.match(instance.cell):
            net = instance.pins["A"][0]
        elif REGISTER.match(instance.cell):
            break
        else:
            sys.exit(f"fault: {args.port} reaches {instance.cell} {instance.name} before a register")

    # D is taken off the reset logic and fed from the register's own output, so
    # the register keeps its unknown start value
    output = instance.pins["QN"][0]
    text = netlist.connect_pin(text, instance.name, "D", output)
    with open(args.output, "w") as out:
        out.write(text)
    print(f"fault: reset of {instance.name} (behind {args.port}) removed, D fed from its own output {output}")


if __name__ == "__main__":
    main()
