#!/usr/bin/env python3
"""Power intent of a hardened block on its own: one domain on the supply pins of its abstract."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--upf", required=True, help="the parent's UPF, which gives the supply states")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.lef) as handle:
    lef = handle.read()
supplies = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", lef, re.S | re.M):
    use = re.search(r"\bUSE\s+(POWER|GROUND)\b", body)
    if use:
        supplies[name] = use.group(1)
power = [name for name, use in supplies.items() if use == "POWER"]
ground = [name for name, use in supplies.items() if use == "GROUND"]
if len(power) != 1 or len(ground) != 1:
    sys.exit(f"handoff_upf: FAIL {arguments.lef} has power pins {power} and ground pins {ground}, one of each expected")

with open(arguments.upf) as handle:
    parent = handle.read()
states = {}
for port in power + ground:
    found = re.search(r"^add_port_state\s+" + re.escape(port) + r"\s+(.*)$", parent, re.M)
    if not found:
        sys.exit(f"handoff_upf: FAIL {arguments.upf} gives no state of {port}")
    states[port] = found.group(1).strip()

lines = [
    f"# {arguments.level} power intent on its own, written by flow/scripts/handoff_upf.py from the",
    f"# abstract's supply pins and the states in {arguments.upf.split('/')[-1]}. Isolation of its outputs is the parent's.",
    "upf_version 2.1",
    "set_scope /",
    "",
    f"create_power_domain PD_{arguments.level.upper()} -include_scope",
    "",
]
for port in power + ground:
    lines += [f"create_supply_port {port} -direction in", f"create_supply_net {port}",
              f"connect_supply_net {port} -ports {port}"]
lines += [
    "",
    f"set_domain_supply_net PD_{arguments.level.upper()} -primary_power_net {power[0]} -primary_ground_net {ground[0]}",
    "",
]
lines += [f"add_port_state {port} {states[port]}" for port in power + ground]
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"handoff_upf: {arguments.out}: {power[0]} and {ground[0]}")
