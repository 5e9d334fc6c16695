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
parser.add_argument("--coverage", required=True, help="summary.json of the level's stuck-at run")
parser.add_argument("--patterns", required=True, help="name of the pattern file in the hand-off")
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
two_clocks = any(name == "reg_clk" for name, _ in clocks.values())
if two_clocks:
    lines += [
        "  The rail VDD_SW must be on, since every chain passes through a slice.",
        "  rst_n and reg_rst_n are held high and every other input low. test_mode",
        "  passes the resets straight through their synchronizers and releases the",
        "  slice clamps, so the slice chains reach the top's flops. Each scan_out",
        "  reads 0 while scan_en is low.",
    ]
else:
    lines += [
        "  rst_n is held high and every other input low. test_mode passes rst_n",
        "  straight through the reset synchronizer.",
    ]

with open(arguments.coverage) as handle:
    coverage = json.load(handle)
if coverage.get("level") != arguments.level:
    fail(f"{arguments.coverage} is the stuck-at run of {coverage.get('level')}")
listed = coverage["faults"]["listed"]
collapsed = coverage["faults"]["collapsed"]
capture_clocks = "either clk (core_clk) or reg_clk (reg_clk), never both," if two_clocks else "clk (core_clk)"
lines += [
    "",
    "Capture",
    "",
    ("  Both clocks rest" if two_clocks else "  The clock rests")
    + " low between pulses, and scan_en changes only in a cycle",
    "  without a clock pulse. After a complete load:",
    "  1. scan_en falls with test_mode held high, and the pattern's capture inputs",
    "     are applied (every input except the clocks, scan_en and test_mode).",
    f"  2. The outputs are strobed, then {capture_clocks} pulses once.",
]
if two_clocks:
    lines += ["     The registers of the clock that is not pulsed keep their loaded values."]
lines += [
    "  3. scan_en rises and the inputs return to their shift values; no pulse.",
    "  The unload then overlaps the next load. "
    + ("rst_n and reg_rst_n are capture inputs" if two_clocks else "rst_n is a capture input"),
    "  like any other: through the bypass a low reset acts synchronously in the",
    "  capture pulse.",
    f"  Sign-off times capture as a mode of its own at the shift period ({arguments.level}_capture.sdc).",
]
if two_clocks:
    lines += [
        "  core_clk and reg_clk are never pulsed together in capture: the reg_clk tree",
        f"  reaches its registers earlier than the core_clk tree ({arrivals.get('reg_clk', 0) * 1000:.0f} ps against "
        f"{arrivals.get('core_clk', 0) * 1000:.0f} ps at SS",
        "  in sign-off), and hold from reg_clk into core_clk is not met under one pulse.",
    ]
lines += [
    "",
    "Test model",
    "",
    "  Full scan with one capture pulse a pattern. The loaded scan flops and the",
    "  capture inputs are controlled; the outputs and the captured flops are",
    "  observed. A flop behind a clock gate captures only if the gate's enable is",
    "  high before the pulse. The reset synchronizers' flops are unknown."
    + (" The" if two_clocks else ""),
]
if two_clocks:
    lines += ["  lockup latch passes its input, since its clock is low whenever that matters."]
lines += [
    "  The SRAM macros are clocked on every shift edge, and the model follows the",
    "  last two edges of each load: where the last edge reads (ce high, we and",
    "  address known) the address that the edge before wrote, the macro returns",
    "  the written 1 bits at capture. Every other SRAM output bit is unknown,",
    "  since the kit's SRAM model writes by OR into an unknown array and reads X",
    "  when idle. The SRAM inputs are not observed otherwise. Unknown values",
    "  propagate three-valued, and an expected bit is X wherever the model",
    "  cannot prove it.",
    "",
    "Patterns and coverage",
    "",
    f"  {arguments.patterns}: {coverage['patterns']['capture']} capture patterns and "
    f"{coverage['patterns']['chain_test']} chain tests,",
    f"  {coverage['test_cycles']} cycles at 10 ns ({coverage['test_time_ms_at_100MHz']:.2f} ms). "
    "Each pattern stands alone.",
    "  Stuck-at faults on every pin of every logic cell:",
    "",
    "    class                                                listed  collapsed",
]
for key, name in (("DT", "detected"), ("UT", "untestable, proved"),
                  ("AU", "untestable for a black box or constraint"), ("ND", "not detected")):
    lines.append(f"    {(key + ' ' + name).ljust(51)} {listed[key]:>7}  {collapsed[key]:>9}")
lines += [
    f"    {'total'.ljust(51)} {listed['total']:>7}  {collapsed['total']:>9}",
    "",
    f"  fault coverage {coverage['fault_coverage']['listed']:.2f}% listed, "
    f"{coverage['fault_coverage']['collapsed']:.2f}% collapsed",
    f"  test coverage {coverage['test_coverage']['listed']:.2f}% listed, "
    f"{coverage['test_coverage']['collapsed']:.2f}% collapsed (target {coverage['target']:g}%)",
    f"  The coverage report ({arguments.level}_coverage.txt) lists the faults left by unit and reason.",
    "",
    "Pattern file format",
    "",
    "  A text file of lines. Lines that start with # are comments, and tokens are",
    "  separated by single spaces. Bits are 0, 1 or X (don't care).",
    "  fre-scan-patterns 1                  format and version",
    "  level NAME                           the design",
    "  shift_period_ns 10                   the shift and capture period",
    "  load_cycles L                        shift cycles of a load (the longest chain)",
    "  chain I SCAN_IN SCAN_OUT LENGTH      one line a chain",
    "  input K PORT                         capture input K, bus bits as name[index]",
    "  output K PORT                        output K, the order of the po strings",
    "  pattern N CLOCK                      CLOCK is the capture clock port, or none for",
    "                                       a chain test (no capture, scan_en stays high)",
    "  pi BITS                              capture inputs in input order",
    "  load I BITS                          L bits for chain I, bit k applied at shift cycle k",
    "  po BITS                              outputs strobed before the capture pulse",
    "  unload I BITS                        L bits expected at SCAN_OUT before shift pulse k",
    "                                       of the unload that follows",
    "  end                                  closes the pattern",
    "  In each shift cycle the scan_in bits are applied, the scan_out bits",
    "  strobed, and then every clock pulses. A chain of length l < L keeps the",
    "  last l load bits, and its unload bits from l on are X. The bits are the port",
    "  values, so no parity is needed. Load bits are never X.",
]
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"handoff_scan: {arguments.out}: {len(chains)} chains of up to {longest} flops,"
      f" {sum(len(chain[3]) for chain in chains.values())} lockup latches")
