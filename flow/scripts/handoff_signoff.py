#!/usr/bin/env python3
"""Sign-off verdict and main figures of one level, for the hand-off folder."""

import argparse
import hashlib
import json
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--gds", required=True, help="the GDS handed off, which the report must name")
parser.add_argument("--config", required=True, help="the level's sign-off configuration, which names its GDS")
parser.add_argument("--run", default="", help="name of the layout run in the run table")
parser.add_argument("--pending", help="the project's list of open items")
parser.add_argument("--own-checks", action="store_true", help="also list the open items of the project's own checks")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"handoff_signoff: FAIL {arguments.level}: {message}")


with open(arguments.report) as handle:
    report = json.load(handle)
for key in ("verdict", "checks", "figures", "inputs"):
    if key not in report:
        fail(f"{arguments.report} has no {key}")

# The results must belong to the layout that is handed off.
digest = hashlib.sha256()
with open(arguments.gds, "rb") as handle:
    for block in iter(lambda: handle.read(1 << 20), b""):
        digest.update(block)
with open(arguments.config, "rb") as handle:
    gds_input = tomllib.load(handle).get("files", {}).get("gds")
signed = report["inputs"].get(gds_input)
if signed is None:
    fail(f"the report names no input {gds_input}")
if signed != digest.hexdigest():
    fail(f"the report was made on another {gds_input} (sha256 {signed[:16]}, handed off {digest.hexdigest()[:16]})")

figures = report["figures"]
lines = [
    f"{arguments.level} sign-off results",
    "",
    f"verdict           SIGNOFF {report['verdict']}",
    f"layout run        {arguments.run or 'not named'}",
    f"signoff version   {report.get('version', 'unknown')}",
    f"GDS sha256        {signed} (the handed-off {arguments.level}.gds)",
    "",
    "check             status  items not passed",
]
for name, check in report["checks"].items():
    failed = [f"{item['name']}: {item['text']}" for item in check.get("items", []) if item["status"] != "pass"]
    reason = ""
    if check["status"] == "n/a":
        reason = "; ".join(check.get("notes", []))
    lines.append(f"{name:<17} {check['status']:<7} {' | '.join(failed) or reason}".rstrip())

# Slack by mode and corner
modes = sorted({match.group(1) for key in figures
                if (match := re.fullmatch(r"setup_slack_(\w+)_(SS|TT|FF)_ns", key))})
lines += ["", "slack (ps)        " + "".join(f"{corner:>10}" for corner in ("SS", "TT", "FF"))]
for kind in ("setup", "hold"):
    for mode in modes:
        values = [figures.get(f"{kind}_slack_{mode}_{corner}_ns") for corner in ("SS", "TT", "FF")]
        lines.append(f"{kind + ' ' + mode:<18}" + "".join(
            f"{value * 1000:>10.1f}" if value is not None else f"{'-':>10}" for value in values))

# Static drop of each rail, from the items of the drop check
lines += ["", "static drop at the sign-off workload"]
for item in report["checks"].get("ir", {}).get("items", []):
    if item["name"].startswith("drop/"):
        lines.append(f"  {item['name'][5:]:<8} {item['text']}")


def figure(key, scale=1.0, digits=1, unit=""):
    value = figures.get(key)
    return "-" if value is None else f"{value * scale:,.{digits}f}{unit}"


# Open items of this level and the project's own checks
if arguments.pending:
    with open(arguments.pending) as handle:
        rows = [line.rstrip() for line in handle if line.strip() and not line.startswith("#")]
    rows = [row for row in rows if row.split()[0].startswith(f"{arguments.level}:") or
            (arguments.own_checks and ":" not in row.split()[0])]
    lines += ["", "open items (signoff/pending)"] + [f"  {row}" for row in rows or ["none"]]

lines += [
    "",
    "figure                                   value",
    f"die (um)                                 {figure('die_width_um', digits=3)} x {figure('die_height_um', digits=3)}",
    f"utilisation (%)                          {figure('utilisation_pct')}",
    f"placed cells                             {figure('placed_cells', digits=0)}",
    f"clock latency, skew (ps)                 {figure('clock_latency_ns', 1000)}, {figure('clock_skew_ns', 1000)}",
    f"port register skew (ps)                  {figure('port_skew_ns', 1000)}",
    f"clock pin slew at TT (ps)                {figure('clock_slew_ps')}",
    f"total power at TT on the workload (mW)   {figure('power_mw')} (estimate)",
    f"  of it SRAM macros (mW)                 {figure('macro_power_mw')} (estimate)",
    f"DRC violations, router violations        {figure('drc_violations', digits=0)}, {figure('router_violations', digits=0)}",
    f"bench ingress (Gb/s), latency (cycles)   {figure('bench_ingress_gbps', digits=2)}, {figure('bench_latency_cycles', digits=0)}",
    f"line, branch coverage (%)                {figure('lines_percent')}, {figure('branches_percent')}",
    "",
    "Power and every figure on a path through an SRAM rest on the fakeram",
    "abstract, typical-only views and the SRAM power that the requirements state,",
    "so they are estimates.",
]
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"handoff_signoff: {arguments.out}: SIGNOFF {report['verdict']}")
