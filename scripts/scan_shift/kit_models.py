#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

# the kit has typical RVT models only, so each cell is copied for the other flavors
FLAVORS = ("R", "L", "SL")

# storage cells get a small clock-to-output delay. Without it a flop behind a
# deeper branch of the zero-delay clock tree would take its neighbour's new
# value in the same time step, and a scan chain would lose bits.
OUTPUT_DELAY = "0.02"

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\s*$", re.M | re.S)
TIMING = re.compile(r"^\s*// Timing\b.*?(?=^endmodule)", re.M | re.S)
DELAYED = re.compile(r"\bdelayed_(\w+)\b")
STORAGE_OUTPUT = re.compile(r"^(\s*)buf\s*\((\s*\w+\s*,\s*int_fwire_IQN?\s*)\);", re.M)


# timing checks and their delayed pins are dropped, so any simulator runs the cells
def convert(text):
    body = TIMING.sub("", text)
    pins = sorted(set(DELAYED.findall(body)))
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins if not pin.endswith("__bar"))
    if ties:
        body = re.sub(r"(\n\s*// Function)", "\n" + ties + r"\1", body, count=1)
    return STORAGE_OUTPUT.sub(rf"\1buf #({OUTPUT_DELAY}) (\2);", body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    physical = re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*;", open(os.path.join(args.kit, "empty.v")).read(), re.M)
    if len(sources) < 5:
        sys.exit(f"kit_models: cell models not found in {args.kit}")

    primitives = {}
    cells = {}
    for path in sources:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\s*$", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            cells.setdefault(match.group(1), convert(match.group(0)))

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        out.write("\n\n".join(primitives.values()) + "\n\n")
        for name in sorted(cells):
            for flavor in FLAVORS:
                out.write("`celldefine\n")
                out.write(cells[name].replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{flavor}", 1))
                out.write("\n`endcelldefine\n\n")
        # taps, fillers and decaps have no pins
        for name in physical:
            for flavor in FLAVORS:
                out.write(f"module {name}_ASAP7_75t_{flavor};\nendmodule\n\n")
    print(f"kit_models: {len(cells)} cells in {len(FLAVORS)} flavors, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
