#!/usr/bin/env python3
"""Scan description of one level, traced through its final netlist and held to the stitch's chain report."""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="reports/scan_chains.txt of the level")
parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "CHAINS"),
                    help="a hardened block and its own scan_chains.txt")
parser.add_argument("--sdc", required=True, help="the written SDC of the shift mode")
parser.add_argument("--report", required=True, help="sign-off report.json of the level")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"handoff_scan: FAIL {arguments.level}: {message}")


def read_lengths(path):
    with open(path) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if not rows or rows[0] != ["chain", "length"]:
        fail(f"{path} has no chain table")
    return {int(chain): int(length) for chain, length in rows[1:]}


lengths = read_lengths(arguments.chains)
block_lengths = {module: read_lengths(path) for module, path in arguments.block}

# Netlist of the level's own module
with open(arguments.netlist) as handle:
    text = handle.read()
module = re.search(r"\bmodule\s+" + re.escape(arguments.level) + r"\b(.*?)\bendmodule\b", text, re.S)
if not module:
    fail(f"{arguments.netlist} has no module {arguments.level}")
NAME = r"(?:\\\S+|[^\s(),{}.]+)"
STATEMENT = re.compile(r"^(\S+)\s+(" + NAME + r")\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\\?\S+?)\s*\(\s*(\{[^}]*\}|" + NAME + r")?\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


inputs = set()
instances = {}
for statement in module.group(1).split(";"):
    statement = " ".join(statement.split())
    port = re.match(r"^input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
    if port:
        msb, lsb, name = port.groups()
        inputs.update([name] if msb is None else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)])
        continue
    match = STATEMENT.match(statement)
    if not match or match.group(1) in ("wire", "output", "assign", "module"):
        continue
    cell, name, body = match.groups()
    pins = {}
    for pin, net in PIN.findall(body + " "):
        pin = clean(pin)
        if net.startswith("{"):
            bits = [clean(bit) for bit in net[1:-1].split(",")]
            for index, bit in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = bit
        elif net:
            pins[pin] = clean(net)
    instances[clean(name)] = (cell, pins)

# Drivers of nets
OUTPUTS = ("Y", "QN", "Q", "GCLK")
driver = {}
for name, (cell, pins) in instances.items():
    if cell in block_lengths:
        outputs = [pin for pin in pins if pin.startswith("scan_out[")]
    else:
        outputs = [pin for pin in OUTPUTS if pin in pins]
    for pin in outputs:
        driver[pins[pin]] = (name, pin)


# Clock port behind the tree's buffers and the clock gates
def clock_port(net):
    seen = 0
    while net not in inputs:
        if net not in driver or seen > 200:
            fail(f"clock net {net} reaches no input port")
        name, pin = driver[net]
        cell, pins = instances[name]
        if cell.startswith(("BUF", "CLKBUF", "HB")):
            net = pins["A"]
        elif cell.startswith("ICG"):
            net = pins["CLK"]
        else:
            fail(f"clock net {net} is driven by {cell} {name}")
        seen += 1
    return net


# Each chain traced back from its scan_out port. Every net has one driver, so
# the walk is unambiguous: flops by SI, the lockup latch by D, a hardened block
# from its scan_out pin to the matching scan_in pin, gates and buffers by A.
chains = {}
for index in sorted(lengths):
    net = f"scan_out[{index}]"
    walk = []
    while net not in inputs:
        if net not in driver:
            fail(f"chain {index} stops at net {net}, which nothing drives")
        name, pin = driver[net]
        cell, pins = instances[name]
        if cell.startswith("SDFH"):
            walk.append(("flop", name, clock_port(pins["CLK"])))
            net = pins["SI"]
        elif cell.startswith("DLL"):
            walk.append(("lockup", name, clock_port(pins["CLK"])))
            net = pins["D"]
        elif cell in block_lengths:
            bit = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1))
            walk.append(("block", name, bit))
            net = pins[f"scan_in[{bit}]"]
        elif cell.startswith(("BUF", "HB", "AND2")):
            net = pins["A"]
        else:
            fail(f"chain {index} passes {cell} {name}, which the trace does not know")
        if len(walk) > 100000:
            fail(f"chain {index} loops")
    if net != f"scan_in[{index}]":
        fail(f"chain {index} starts at {net}, not scan_in[{index}]")
    walk.reverse()

    length = 0
    domains = []
    lockups = []
    through = []
    for kind, name, detail in walk:
        if kind == "block":
            cell = instances[name][0]
            if detail not in block_lengths[cell]:
                fail(f"{name} has no chain {detail} in its report")
            through.append(f"{name} chain {detail} ({block_lengths[cell][detail]})")
            length += block_lengths[cell][detail]
            block_clock = clock_port(instances[name][1]["clk"])
            if domains and domains[-1][0] == block_clock:
                domains[-1][1] += block_lengths[cell][detail]
            else:
                domains.append([block_clock, block_lengths[cell][detail]])
        elif kind == "lockup":
            lockups.append((name, instances[name][0], detail))
        else:
            length += 1
            if domains and domains[-1][0] == detail:
                domains[-1][1] += 1
            else:
                domains.append([detail, 1])
    if length != lengths[index]:
        fail(f"chain {index} holds {length} flops in the netlist, {lengths[index]} in {arguments.chains}")
    if len(lockups) != len(domains) - 1:
        fail(f"chain {index} changes clock {len(domains) - 1} times with {len(lockups)} lockup latches")
    chains[index] = (length, through, domains, lockups)

# Clocks and shift settings from the written shift constraints
with open(arguments.sdc) as handle:
    sdc = handle.read()
clocks = {port: (name, float(period)) for name, period, port in
          re.findall(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", sdc)}
cases = dict((port, value) for value, port in re.findall(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", sdc))
for port in {port for _, _, domains, _ in chains.values() for port, _ in domains}:
    if port not in clocks:
        fail(f"clock port {port} has no clock in {arguments.sdc}")
with open(arguments.report) as handle:
    figures = json.load(handle)["figures"]


def clock_name(port):
    return clocks[port][0]


longest = max(length for length, _, _, _ in chains.values())
rows = []
for index, (length, through, domains, lockups) in chains.items():
    rows.append((
        str(index), f"scan_in[{index}]", f"scan_out[{index}]", str(length),
        ", ".join(through) or "-",
        ", ".join(f"{clock_name(port)} {count}" for port, count in domains),
        ", ".join(f"{name} ({cell}, {clock_name(port)})" for name, cell, port in lockups) or "-",
    ))
header = ("chain", "input", "output", "length", "through", "clock domains, in shift order", "lockup latches")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
lines = [
    f"{arguments.level} scan chains",
    "",
    "Generated by flow/scripts/handoff_scan.py from the stitch's chain report",
    "(reports/scan_chains.txt) and a trace of the final netlist.",
    "",
]
lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]

periods = sorted({period for _, period in clocks.values()})
arrivals = {clock_name(port): figures.get(f"clock_arrival_{clock_name(port)}_shift_SS_ns") for port in clocks}
lines += [
    "",
    "Every scan flop is an SDFH, whose only output is inverted, so a bit comes out",
    "of a chain of odd length inverted. Nothing else on the chains inverts.",
    "",
    "Shift",
    "",
    "  ports held: " + ", ".join(f"{port} = {value}" for port, value in sorted(cases.items())),
    "  clocks: " + ", ".join(f"{clocks[port][0]} on {port}" for port in sorted(clocks))
    + (", pulsed together from one source" if len(clocks) > 1 else "")
    + f" at a period of {', '.join(f'{period:g}' for period in periods)} ps",
    f"  cycles to load or unload every chain: {longest}; shorter chains take leading padding bits",
]
if any(name == "reg_clk" for name, _ in clocks.values()):
    lines += [
        "  The rail VDD_SW must be on, since every chain passes through a slice.",
        "  rst_n and reg_rst_n are held high. test_mode passes them straight through",
        "  their synchronizers and releases the slice clamps, so the slice chains reach",
        "  the top's flops. Each scan_out reads 0 while scan_en is low.",
        "",
        "Capture",
        "",
        "  scan_en low with test_mode held high. core_clk and reg_clk must be pulsed",
        "  apart, never in one common pulse: the reg_clk tree reaches its registers",
        f"  earlier than the core_clk tree ({arrivals.get('reg_clk', 0) * 1000:.0f} ps against "
        f"{arrivals.get('core_clk', 0) * 1000:.0f} ps at SS in",
        "  sign-off), and hold from reg_clk into core_clk is not met under one pulse.",
        f"  Sign-off times capture at the shift period ({arguments.level}_capture.sdc).",
    ]
else:
    lines += [
        "  rst_n is held high, and test_mode passes it straight through the reset",
        "  synchronizer.",
        "",
        "Capture",
        "",
        "  scan_en low with test_mode held high, one pulse of core_clk. Sign-off times",
        f"  capture at the shift period ({arguments.level}_capture.sdc).",
    ]
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"handoff_scan: {arguments.out}: {len(chains)} chains of up to {longest} flops,"
      f" {sum(len(chain[3]) for chain in chains.values())} lockup latches")
