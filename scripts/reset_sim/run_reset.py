#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

RESULT = re.compile(r"^reset: (\w+) (known in all (\d+) cycles PASS|unknown in (\d+) of (\d+) cycles, first at (.+) FAIL)$", re.M)
SUMMARY = re.compile(r"^reset: (\d+) of (\d+) outputs unknown after reset$", re.M)
START = "the start is not unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--simulate", required=True, help="command template with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=170)
    parser.add_argument("--expect", help="output group that a planted fault must leave unknown after reset")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    report = os.path.join(args.work, "report.txt")
    notes = []
    for path in args.netlist + [args.cells, args.bench]:
        if not os.path.isfile(path):
            notes.append(f"FAIL: {path} is missing")

    results = {}
    summary = None
    status = "not run"
    seconds = 0.0
    log = ""
    if not notes:
        files = os.path.join(args.work, "files.f")
        with open(files, "w") as out:
            for path in [args.cells] + args.netlist + [args.bench]:
                out.write(os.path.abspath(path) + "\n")
        command = args.simulate.format(files=files, top=args.bench_top)
        log_path = os.path.join(args.work, "simulation.log")
        start = time.time()
        try:
            with open(log_path, "w") as out:
                status = subprocess.run(shlex.split(command), stdout=out, stderr=subprocess.STDOUT,
                                        timeout=args.timeout, cwd=args.work).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except OSError as error:
            status = f"not started: {error}"
        seconds = time.time() - start
        log = open(log_path).read() if os.path.exists(log_path) else ""
        for match in RESULT.finditer(log):
            results[match.group(1)] = match.group(2)
        summary = SUMMARY.search(log)
        notes.append(f"simulation: exit {status}, {seconds:.1f} s, log {log_path}")
        if not summary:
            notes.append("FAIL: the simulation did not reach its end")
        elif int(summary.group(2)) != len(results):
            notes.append(f"FAIL: {len(results)} results for {summary.group(2)} outputs")
        if START in log:
            notes.append("FAIL: the outputs were known before reset, so the start was not unknown")

    unknown = sorted(name for name, text in results.items() if not text.endswith("PASS"))
    ran = summary is not None and not any(note.startswith("FAIL") for note in notes)

    with open(report, "w") as out:
        out.write(f"reset check, {args.bench_top}: {' '.join(args.netlist)}\n\n")
        out.write(f"{'output':<14} result\n")
        for name, text in results.items():
            out.write(f"{name:<14} {text}\n")
        out.write("\n" + "\n".join(notes) + "\n")
        if not args.expect:
            passed = ran and status == 0 and not unknown
            out.write("PASS: no control output unknown after reset\n" if passed else "FAIL: reset check failed\n")
        else:
            passed = ran and args.expect in unknown
            out.write(f"PASS: fault found, {args.expect} unknown after reset\n" if passed
                      else f"FAIL: fault missed, expected {args.expect} unknown after reset, unknown: {unknown}\n")
    print(open(report).read(), end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
