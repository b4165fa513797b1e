#!/usr/bin/env python3
# ===========================================================================
# ir_total.py : static IR drop of both levels added per rail
# ===========================================================================
import argparse
import json
import re
import sys

# Requirements: at most 3% per rail, shared out between the levels
LIMIT_PERCENT = 3.0
LEVELS = ("seg_port", "seg_cluster")


def fail(message):
    print(f"IR_TOTAL FAIL {message}")
    sys.exit(1)


# The ir check gives one item per supply net, and its figure the worst net.
def level_drops(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path}: no ir check in the report")
    if check.get("status") not in ("pass", "fail"):
        fail(f"{path}: ir check did not run ({check.get('status')})")
    drops = {}
    for item in check.get("items", []):
        # A pending row's own item is the run's bookkeeping, not a supply net.
        if item.get("name", "").startswith("pending/"):
            continue
        match = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if not match:
            fail(f"{path}: cannot read the drop of item {item.get('name')!r}: {item.get('text')!r}")
        drops[item["name"]] = float(match.group(1))
    worst = report.get("figures", {}).get("ir_drop_pct")
    # A whole run gives the figure as a number, a run of some checks as
    # an entry with its value.
    if isinstance(worst, dict):
        worst = worst.get("value")
    if not isinstance(worst, (int, float)):
        fail(f"{path}: no ir_drop_pct figure")
    if not drops:
        fail(f"{path}: the ir check lists no supply net")
    return drops, float(worst)


def main():
    parser = argparse.ArgumentParser(description="Add the static IR drop of the partition and the top.")
    parser.add_argument("--port", default="build/signoff/seg_port/report.json")
    parser.add_argument("--top", default="build/signoff/seg_cluster/report.json")
    arguments = parser.parse_args()

    port, port_worst = level_drops(arguments.port)
    top, top_worst = level_drops(arguments.top)
    failed = False
    for rail in sorted(set(port) | set(top)):
        if rail not in port or rail not in top:
            fail(f"rail {rail} is reported at one level only")
        total = port[rail] + top[rail]
        verdict = "ok" if total <= LIMIT_PERCENT else "over"
        print(f"ir_total: {rail:<8} partition {port[rail]:.2f}% + top {top[rail]:.2f}% = {total:.2f}% ({verdict})")
        failed = failed or total > LIMIT_PERCENT
    total = port_worst + top_worst
    status = "FAIL" if failed else "PASS"
    print(f"IR_TOTAL {status} worst rails {port_worst:.2f}% + {top_worst:.2f}% = {total:.2f}%, limit {LIMIT_PERCENT:.1f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
