#!/usr/bin/env python3
"""Accept a failed sign-off run at 1.25 times the workload only if its ir check ran."""
import json
import re
import sys


def fail(message):
    sys.exit(f"ir_ran: FAIL {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: ir_ran.py REPORT_JSON 'NET ...'")
    path, nets = sys.argv[1], sys.argv[2].split()
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")

    # Any check but ir failing, or ir not judged, is a real failure.
    checks = report.get("checks", {})
    ir = checks.get("ir")
    if ir is None:
        fail(f"no ir check in {path}")
    if ir.get("status") not in ("pass", "fail"):
        fail(f"ir check status {ir.get('status')!r} in {path}")
    others = [name for name, check in checks.items() if name != "ir" and check.get("status") not in ("pass", "n/a", "not run", None)]
    if others:
        fail(f"checks other than ir did not pass: {', '.join(sorted(others))}")

    items = {item.get("name"): item for item in ir.get("items", [])}
    for net in nets:
        item = items.get(f"drop/{net}")
        if item is None:
            fail(f"no drop/{net} item in {path}")
        match = re.match(r"\s*([0-9.]+) %.*?([0-9.]+) mV", item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not match:
            fail(f"drop/{net} not judged: {item.get('status')} {item.get('text')!r}")
        print(f"ir_ran: drop/{net} {match.group(2)} mV ({item['status']} against the scaled rail's bar)")
    print(f"ir_ran: the ir check ran on {len(nets)} rails; ir_levels judges the drop at 0.7 V")


if __name__ == "__main__":
    main()
