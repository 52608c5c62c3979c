#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import trace_chains  # noqa: E402

RESULT = re.compile(r"^scan: chain (\d+) length (\d+) inverting (\d) compared (\d+) mismatches (\d+) first (-?\d+) (PASS|FAIL)$", re.M)
DONE = re.compile(r"^scan: (\d+) chains shifted for (\d+) cycles$", re.M)


def run_trace(args, work):
    json_path = os.path.join(work, "chains.json")
    if os.path.exists(json_path):
        os.remove(json_path)
    status = trace_chains.trace_design(args.netlist, args.top, args.cells, json_path, os.path.join(work, "scan_chains.svh"))
    try:
        traced = json.load(open(json_path))
    except (OSError, ValueError):
        traced = None
    return status, traced


def run_simulation(args, work):
    files = os.path.join(work, "files.f")
    with open(files, "w") as out:
        out.write(f"+incdir+{work}\n")
        for define in args.define:
            out.write(f"+define+{define}\n")
        for path in [args.cells] + args.netlist + [args.bench]:
            out.write(os.path.abspath(path) + "\n")
    command = args.simulate.format(files=files, top="scan_shift_tb")
    log = os.path.join(work, "simulation.log")
    start = time.time()
    try:
        with open(log, "w") as out:
            status = subprocess.run(shlex.split(command), stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=work).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    except OSError as error:
        status = f"not started: {error}"
    return status, open(log).read() if os.path.exists(log) else "", time.time() - start


def write_report(path, args, traced, results, notes):
    with open(path, "w") as out:
        out.write(f"scan shift check, {args.top}: {' '.join(args.netlist)}\n\n")
        out.write(f"{'chain':>5}  {'scan_in':<12} {'length':>6}  {'latches':>7}  {'inversions':>10}  {'strobed':<13}  {'compared':>8}  {'mismatches':>10}  result\n")
        for chain in traced["chains"] if traced else []:
            result = results.get(chain["chain"])
            polarity = "inverted" if chain["inverting"] else "true"
            if result:
                out.write(f"{chain['chain']:>5}  {chain['scan_in']:<12} {chain['length']:>6}  {chain['latches']:>7}  "
                          f"{chain['inversions']:>10}  {polarity:<13}  {result['compared']:>8}  {result['mismatches']:>10}  {result['verdict']}\n")
            else:
                out.write(f"{chain['chain']:>5}  {chain['scan_in']:<12} {chain['length']:>6}  {chain['latches']:>7}  "
                          f"{chain['inversions']:>10}  {polarity:<13}  {'-':>8}  {'-':>10}  not simulated\n")
        out.write("\n" + "\n".join(notes) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--simulate", required=True, help="command template with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=170)
    parser.add_argument("--expect", help="a planted fault that must be found: chain=N fails in simulation, or trace=TEXT is reported")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    report = os.path.join(args.work, "report.txt")
    notes = []
    for path in args.netlist + [args.cells, args.bench]:
        if not os.path.isfile(path):
            notes.append(f"FAIL: {path} is missing")
    if notes:
        write_report(report, args, None, {}, notes)
        print("\n".join(notes))
        return 1

    trace_status, traced = run_trace(args, args.work)
    results = {}
    if trace_status == 0:
        status, log, seconds = run_simulation(args, args.work)
        for match in RESULT.finditer(log):
            results[int(match.group(1))] = {"length": int(match.group(2)), "compared": int(match.group(4)),
                                            "mismatches": int(match.group(5)), "verdict": match.group(7)}
        done = DONE.search(log)
        notes.append(f"simulation: exit {status}, {seconds:.1f} s, log {os.path.join(args.work, 'simulation.log')}")
        if not done:
            notes.append("FAIL: the simulation did not reach its end")
        for chain in traced["chains"]:
            result = results.get(chain["chain"])
            if result is None:
                notes.append(f"FAIL: no result for chain {chain['chain']}")
            elif result["length"] != chain["length"]:
                notes.append(f"FAIL: chain {chain['chain']} simulated at length {result['length']}, traced {chain['length']}")
        clean = (status == 0 and done and len(results) == len(traced["chains"]) and not any(note.startswith("FAIL") for note in notes)
                 and all(result["verdict"] == "PASS" for result in results.values()))
    elif traced is None:
        notes.append(f"FAIL: the netlist could not be traced (status {trace_status})")
        clean = False
    else:
        notes.extend(f"{'trace' if args.expect else 'FAIL: trace'}: {error}" for error in traced["errors"])
        clean = False

    failed = sorted(number for number, result in results.items() if result["verdict"] != "PASS")
    if not args.expect:
        notes.append("PASS: every chain shifted its pattern at its traced length" if clean else "FAIL: scan shift check failed")
        write_report(report, args, traced, results, notes)
        print(open(report).read(), end="")
        return 0 if clean else 1

    # a fault run passes only when the check fails, and for the planted reason
    kind, _, value = args.expect.partition("=")
    if kind == "chain":
        found = (trace_status == 0 and DONE.search(log) is not None and len(results) == len(traced["chains"])
                 and failed == [int(value)])
        reason = f"chain {value} alone failed in simulation" if found else f"expected chain {value} alone to fail, failed chains {failed}"
    else:
        found = trace_status == 1 and traced is not None and any(value in error for error in traced["errors"])
        reason = f"the trace reported '{value}'" if found else f"expected the trace to report '{value}'"
    notes.append(("PASS: fault found, " if found else "FAIL: fault missed, ") + reason)
    write_report(report, args, traced, results, notes)
    print(open(report).read(), end="")
    return 0 if found else 1


if __name__ == "__main__":
    sys.exit(main())
