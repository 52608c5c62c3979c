#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import trace_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("enable", "clock", "swap"),
                        help="scan enable of a chain's middle flop tied low, APB clock multiplexer's test select "
                             "tied low, or a tile instance's two scan inputs exchanged")
    parser.add_argument("--netlist", required=True, help="the netlist to copy")
    parser.add_argument("--module", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--instance", default="u_tile3")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    module = netlist.parse(text)[args.module]

    if args.kind == "enable":
        design = trace_chains.Design({args.module: module}, netlist.cell_outputs(open(args.cells).read()))
        flops = design.trace(module, f"scan_out[{args.chain}]")["flops"]
        victim = flops[len(flops) // 2]
        text = netlist.connect_pin(text, victim, "SE", "1'b0")
        print(f"fault: scan enable of {victim} (chain {args.chain}, position {len(flops) - len(flops) // 2} of {len(flops)}) tied low")
    elif args.kind == "clock":
        muxes = [instance.name for instance in module.instances if re.search(r"apb_clock_mux\.u_mux$", instance.name)]
        if len(muxes) != 1:
            sys.exit(f"fault: expected one APB clock multiplexer, found {muxes}")
        text = netlist.connect_pin(text, muxes[0], "A2", "1'b0")
        print(f"fault: test select of {muxes[0]} tied low")
    else:
        instance = next(instance for instance in module.instances if instance.name == args.instance)
        high, low = instance.pins["scan_in"]
        text = netlist.connect_pin(text, args.instance, "scan_in", "{" + f"{low}, {high}" + "}")
        print(f"fault: scan inputs of {args.instance} exchanged ({high} and {low})")

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
