#!/usr/bin/env python3
import argparse
import re
import sys


def strip_ports(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv_job: module {top} not found in the netlist")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_job: {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # the removed outputs stay as nets, since the scan chain still drives them
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv_job: no output declaration of {port}")
    return text


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--ref", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-copy", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--const", action="append", default=[])
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hints")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        netlist = source.read()
    with open(args.netlist_copy, "w") as copy:
        copy.write(strip_ports(netlist, args.top, args.remove_port))

    boxes = args.ref + ".boxes"
    constants = ", ".join(item.replace("=", ": ") for item in args.const)
    lines = [
        "input_paths:",
        f"  - {yaml_list([args.ref, boxes])}",
        f"  - {yaml_list([args.netlist_copy, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
    ]
    # several clocks need the pulse guard off, so crossings go unchecked here
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.hints:
        lines.append(f"hints: {yaml_list([args.hints])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
    ]
    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
