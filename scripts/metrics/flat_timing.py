import argparse
import os
import sys

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def read_report(path):
    try:
        with open(path) as report:
            figures = dict(line.split(None, 1) for line in report if line.strip())
        figures = {key: value.strip() for key, value in figures.items()}
        for key in ("cells", "unannotated", "failing_endpoints"):
            figures[key] = int(figures[key])
        for key in ("worst_slack_ps", "total_negative_slack_ps"):
            figures[key] = float(figures[key])
        name = f"{figures['check']} at {figures['corner']} ({figures['mode']})"
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    return name, figures


def read_arrivals(path):
    try:
        with open(path) as table:
            rows = [line.rstrip("\n").split("\t") for line in table][1:]
        return [(kind, (float(early) + float(late)) / 2) for kind, _, early, late in rows]
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+")
parser.add_argument("--arrivals")
args = parser.parse_args()

least = float(os.environ.get("METRICS_SLACK_MIN", 0.0))
checks = set()
for path in args.reports:
    name, figures = read_report(path)
    checks.add((figures["check"], figures["corner"], figures["mode"]))
    print(f"{name}: {figures['cells']} instances, worst slack {figures['worst_slack_ps']:.1f} ps, "
          f"TNS {figures['total_negative_slack_ps']:.1f} ps, {figures['failing_endpoints']} failing endpoints")
    check(figures["unannotated"] == 0, f"{name}: every driver has parasitics ({figures['unannotated']} without)")
    check(figures["worst_slack_ps"] >= least and figures["failing_endpoints"] == 0,
          f"{name}: worst slack {figures['worst_slack_ps']:.1f} ps ({least:.1f} ps at least)")
wanted = [(check, corner, mode) for mode in ("func", "shift") for check, corner in (("setup", "SS"), ("hold", "FF"))]
missing = [f"{check} at {corner} ({mode})" for check, corner, mode in wanted if (check, corner, mode) not in checks]
check(not missing, "setup at SS and hold at FF reported in both modes"
      + (f" ({', '.join(missing)} missing)" if missing else ""))

# the unit's clock arrivals in the flat design, beside those that the clock tree check stacks up
if args.arrivals:
    sinks = read_arrivals(args.arrivals)
    root = min((time for kind, time in sinks if kind == "root"), default=None)
    flops = [time - root for kind, time in sinks if kind == "flop"] if root is not None else []
    check(bool(flops), f"clock arrivals of {len(flops)} flip-flops in {args.arrivals}")
    if flops:
        print(f"flat clock: flip-flops at {min(flops):.1f} to {max(flops):.1f} ps from the clk pin, "
              f"skew {max(flops) - min(flops):.1f} ps")

print(f"flat timing: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
