#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

SUMMARY = re.compile(r"^gating: (\d+) cycles checked, .*$", re.M)
PASS_LINE = re.compile(r"^gating: PASS$", re.M)
FAIL_LINE = re.compile(r"^.*FAIL.*$", re.M)


def file_list(args):
    root = os.path.dirname(os.path.abspath(args.design))
    design = json.load(open(args.design))
    files = [os.path.join(root, path) for path in design["files"]]
    notes = []
    for pair in args.substitute:
        original, _, copy = pair.partition("=")
        target = os.path.join(root, original)
        if target not in files:
            notes.append(f"FAIL: {original} is not in the design's file list")
            continue
        files[files.index(target)] = os.path.abspath(copy)
    files += [os.path.abspath(path) for path in args.bench]
    notes += [f"FAIL: {path} is missing" for path in files if not os.path.isfile(path)]
    return files, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design description with the RTL file list")
    parser.add_argument("--bench", action="append", required=True, help="testbench file, after the RTL")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--substitute", action="append", default=[], help="ORIGINAL=COPY, a modified copy of one RTL file")
    parser.add_argument("--simulate", required=True, help="command template with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=170)
    parser.add_argument("--expect", help="text that a FAIL line of a planted-fault run must contain")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    report = os.path.join(args.work, "report.txt")
    try:
        files, notes = file_list(args)
    except (OSError, ValueError, KeyError) as error:
        files, notes = [], [f"FAIL: design file list not read: {error}"]

    status = "not run"
    log = ""
    if not notes:
        list_path = os.path.join(args.work, "files.f")
        with open(list_path, "w") as out:
            out.write("\n".join(files) + "\n")
        command = args.simulate.format(files=list_path, top=args.bench_top)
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
        notes.append(f"simulation: exit {status}, {seconds:.1f} s, log {log_path}")

    summary = SUMMARY.search(log)
    passed_line = PASS_LINE.search(log) is not None
    failures = FAIL_LINE.findall(log)
    finished = summary is not None and isinstance(status, int)
    if status != "not run" and not finished:
        notes.append("FAIL: the simulation did not reach its summary")

    with open(report, "w") as out:
        out.write(f"container gating check, {args.bench_top}"
                  + (f", with {', '.join(args.substitute)}" if args.substitute else "") + "\n\n")
        out.write("".join(line + "\n" for line in re.findall(r"^gating: \d+ .*$", log, re.M)))
        shown = failures[:8]
        out.write("".join(line + "\n" for line in shown))
        if len(failures) > len(shown):
            out.write(f"({len(failures) - len(shown)} more FAIL lines in the log)\n")
        out.write("\n" + "\n".join(notes) + "\n")
        clean = not any(note.startswith("FAIL") for note in notes)
        if not args.expect:
            passed = clean and finished and status == 0 and passed_line and not failures
            out.write("PASS: containers held and followed, every key looked up its header\n" if passed
                      else "FAIL: container gating check failed\n")
        else:
            found = [line for line in failures if args.expect in line]
            passed = clean and finished and not passed_line and len(found) > 0
            out.write(f"PASS: fault found, {len(found)} FAIL lines name '{args.expect}'\n" if passed
                      else f"FAIL: fault missed, expected a FAIL line naming '{args.expect}'\n")
    print(open(report).read(), end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
