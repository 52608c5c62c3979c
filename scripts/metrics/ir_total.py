"""Usage: ir_total.py TILE_REPORT TOP_REPORT [LIMIT_PCT]

Static drop scales with current. The drop of a rail at 1.25 times the workload's
power is therefore 1.25 times the sum of the two levels' drops at that power.
"""
import json
import re
import sys

SCALE = 1.25


def drops(path):
    report = json.load(open(path))
    check = report["checks"].get("ir")
    if check is None:
        sys.exit(f"FAIL  {path}: no ir check in the report")
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
    if set(found) != {"VDD", "VSS"}:
        sys.exit(f"FAIL  {path}: drops of VDD and VSS not both found ({sorted(found)})")
    return found


tile = drops(sys.argv[1])
top = drops(sys.argv[2])
limit = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0
failed = False
for rail in ("VDD", "VSS"):
    total = SCALE * (tile[rail] + top[rail])
    ok = total <= limit
    failed |= not ok
    print(f"{'pass' if ok else 'FAIL'}  {rail}: 1.25 x ({tile[rail]:.3f}% tile + {top[rail]:.3f}% top) = {total:.3f}% (at most {limit}%)")
sys.exit(1 if failed else 0)
