"""Usage: check_routed.py REPORTS_DIR LEVEL [PENDING]

REPORTS_DIR holds final_drc.rpt, final_wiring.rpt and final_timing.rpt of the
finish stage. A miss passes only where a row of PENDING (signoff/pending by
default) names the level's routing or slack check.
"""
import os
import re
import sys

reports = sys.argv[1]
level = sys.argv[2]
pending = sys.argv[3] if len(sys.argv) > 3 else "signoff/pending"
listed = set()
if os.path.exists(pending):
    for line in open(pending):
        key = line.split()[0] if line.strip() else ""
        if key.startswith(level + ":"):
            listed.add(key.split(":")[1])

failed = False


def report(ok, check, text):
    global failed
    excused = not ok and check in listed
    print(("pass  " if ok else "listed " if excused else "FAIL  ") + text)
    failed |= not ok and not excused


def read(name):
    path = os.path.join(reports, name)
    if not os.path.exists(path):
        sys.exit(f"FAIL  {path} is missing")
    return open(path).read()


drc = read("final_drc.rpt")
markers = len(re.findall(r"violation type", drc))
report(markers == 0, "routing", f"router violations: {markers}")

wiring = read("final_wiring.rpt")
found = re.search(r"check_wiring: (\d+) faults", wiring)
if not found:
    sys.exit("FAIL  no check_wiring result in final_wiring.rpt")
report(int(found.group(1)) == 0, "routing", f"open or unrouted wiring: {found.group(1)} faults")

timing = read("final_timing.rpt")
slacks = []
for block in re.findall(r"Group\s+Slack\s*\n-+\n((?:[^\n]+\n)+?)\n", timing + "\n"):
    for line in block.strip().splitlines():
        value = line.split()[-1]
        try:
            slacks.append(float(value))
        except ValueError:
            sys.exit(f"FAIL  unparsed slack line: {line}")
if not slacks:
    sys.exit("FAIL  no slack groups in final_timing.rpt")
report(min(slacks) >= 0, "slack", f"worst slack over {len(slacks)} groups and scenes: {min(slacks):+.1f} ps")
print(f"routed check {level}: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
