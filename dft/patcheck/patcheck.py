#!/usr/bin/env python3
"""Stuck-at pattern check: load, capture and unload of a pattern file simulated on a final netlist."""

import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_shift  # noqa: E402

SHIFT_HIGH = ("scan_en", "test_mode", "rst_n", "reg_rst_n")
NOT_CAPTURE_INPUTS = ("scan_en", "test_mode")
CLOCK_NAMES = ("clk", "reg_clk")
BITS = re.compile(r"^[01X]+$")

# Sequential cells for four-state simulation. Outputs change 10 ps after the
# clock, as in the scan shift bench, so that every register behind the
# zero-delay clock tree samples the old value of its neighbour. Unlike that
# bench, a clock or control that may have toggled (0 to X, X to 1) leaves the
# state X unless the new value equals the old one, so an unknown clock enable
# never hides behind the optimistic posedge of Verilog.
SEQUENTIAL_MODELS = {
    r"SDFHx\d": """module {name} (input CLK, input D, input SE, input SI, output QN);
  reg state;
  reg last;
  wire next = !(SE ? SI : D);
  initial last = 1'b0;
  always @(CLK) begin
    if (last === 1'b0 && CLK === 1'b1)
      state <= #0.01 next;
    else if ((last === 1'b0 && CLK === 1'bx) || (last === 1'bx && CLK === 1'b1))
      state <= #0.01 (state === next) ? state : 1'bx;
    last = CLK;
  end
  assign QN = state;
endmodule
""",
    r"DFFHQNx\d": """module {name} (input CLK, input D, output QN);
  reg state;
  reg last;
  initial last = 1'b0;
  always @(CLK) begin
    if (last === 1'b0 && CLK === 1'b1)
      state <= #0.01 !D;
    else if ((last === 1'b0 && CLK === 1'bx) || (last === 1'bx && CLK === 1'b1))
      state <= #0.01 (state === !D) ? state : 1'bx;
    last = CLK;
  end
  assign QN = state;
endmodule
""",
    r"DFFASRHQNx\d": """module {name} (input CLK, input D, input RESETN, input SETN, output QN);
  reg state;
  reg last;
  initial last = 1'b0;
  always @(CLK or RESETN or SETN) begin
    if (SETN === 1'b0)
      state <= #0.01 1'b0;
    else if (RESETN === 1'b0)
      state <= #0.01 1'b1;
    else if (SETN !== 1'b1 || RESETN !== 1'b1)
      state <= #0.01 1'bx;
    else if (last === 1'b0 && CLK === 1'b1)
      state <= #0.01 !D;
    else if ((last === 1'b0 && CLK === 1'bx) || (last === 1'bx && CLK === 1'b1))
      state <= #0.01 (state === !D) ? state : 1'bx;
    last = CLK;
  end
  assign QN = state;
endmodule
""",
    r"DLLx\d": """module {name} (input CLK, input D, output Q);
  reg state;
  always @(CLK or D)
    if (CLK === 1'b0)
      state <= #0.01 D;
    else if (CLK !== 1'b1)
      state <= #0.01 (state === D) ? state : 1'bx;
  assign Q = state;
endmodule
""",
    r"ICGx\d\w*": """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable <= ENA | SE;
    else if (CLK !== 1'b1)
      enable <= (enable === (ENA | SE)) ? enable : 1'bx;
  assign GCLK = CLK & enable;
endmodule
""",
}

# Storage cells without a model above are refused rather than left to the
# Liberty reader, which would turn them into combinational logic or worse.
STORAGE_CELL = re.compile(r"^(DFF|DHL|DLL|SDF|ICG|ASYNC|LAT)")


class CheckError(Exception):
    pass


def port_bits(module, direction):
    bits = []
    for port_direction, name, width in module.ports:
        if port_direction != direction:
            continue
        if width:
            bits += [f"{name}[{index}]" for index in range(width)]
        else:
            bits.append(name)
    return bits


def capture_inputs(module, clocks):
    return [bit for bit in port_bits(module, "input")
            if bit not in clocks and bit not in NOT_CAPTURE_INPUTS]


def read_chain_table(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0].isdigit() and fields[1].isdigit():
                lengths[int(fields[0])] = int(fields[1])
    if not lengths:
        raise CheckError(f"no chains in {path}")
    return lengths


class Pattern:
    def __init__(self, number, clock):
        self.number = number
        self.clock = clock
        self.pi = None
        self.po = None
        self.load = {}
        self.unload = {}


class PatternSet:
    def __init__(self):
        self.level = None
        self.period = None
        self.load_cycles = None
        self.chains = []
        self.inputs = []
        self.outputs = []
        self.patterns = []


def read_patterns(path):
    patterns = PatternSet()
    header = None
    current = None

    def error(number, message):
        raise CheckError(f"{path}:{number}: {message}")

    def listed(items, number, fields, count):
        if len(fields) != count or fields[1] != str(len(items)):
            error(number, f"expected {fields[0]} {len(items)}")
        return fields[2:]

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line[:-1] if line.endswith("\n") else line
            if line.startswith("#"):
                continue
            fields = line.split(" ")
            if any(field == "" for field in fields):
                error(number, "empty token or stray space")
            keyword = fields[0]
            if header is None:
                if fields != ["fre-scan-patterns", "1"]:
                    error(number, "first line must be 'fre-scan-patterns 1'")
                header = number
                continue

            # Header block
            if current is None and keyword != "pattern":
                if patterns.patterns:
                    error(number, f"'{keyword}' between patterns")
                if keyword == "level" and len(fields) == 2 and patterns.level is None:
                    patterns.level = fields[1]
                elif keyword == "shift_period_ns" and len(fields) == 2 and patterns.period is None:
                    try:
                        patterns.period = float(fields[1])
                    except ValueError:
                        error(number, "shift period is not a number")
                    if not patterns.period > 0:
                        error(number, "shift period must be positive")
                elif keyword == "load_cycles" and len(fields) == 2 and fields[1].isdigit() and patterns.load_cycles is None:
                    patterns.load_cycles = int(fields[1])
                elif keyword == "chain":
                    scan_in, scan_out, length = listed(patterns.chains, number, fields, 5)
                    if not length.isdigit() or int(length) == 0:
                        error(number, "chain length is not a positive number")
                    patterns.chains.append((scan_in, scan_out, int(length)))
                elif keyword == "input":
                    patterns.inputs += listed(patterns.inputs, number, fields, 3)
                elif keyword == "output":
                    patterns.outputs += listed(patterns.outputs, number, fields, 3)
                else:
                    error(number, f"unexpected '{line[:40]}'")
                continue

            # Pattern blocks
            if keyword == "pattern":
                if current is not None:
                    error(number, f"pattern {current.number} has no 'end'")
                if None in (patterns.level, patterns.period, patterns.load_cycles) or not patterns.chains:
                    error(number, "level, shift_period_ns, load_cycles and chains must come before the patterns")
                if len(fields) != 3 or fields[1] != str(len(patterns.patterns)):
                    error(number, f"expected pattern {len(patterns.patterns)}")
                if fields[2] not in ("none",) + CLOCK_NAMES:
                    error(number, f"unknown capture clock '{fields[2]}'")
                current = Pattern(len(patterns.patterns), fields[2])
                continue
            width = patterns.load_cycles
            if keyword in ("pi", "po"):
                size = len(patterns.inputs if keyword == "pi" else patterns.outputs)
                if current.clock == "none":
                    error(number, f"chain test pattern {current.number} has a {keyword} vector")
                if getattr(current, keyword) is not None:
                    error(number, f"second {keyword} in pattern {current.number}")
                if len(fields) != 2 or len(fields[1]) != size or not BITS.match(fields[1]):
                    error(number, f"{keyword} must be {size} bits of 0, 1 and X")
                setattr(current, keyword, fields[1])
            elif keyword in ("load", "unload"):
                table = current.load if keyword == "load" else current.unload
                if len(fields) != 3 or not fields[1].isdigit() or int(fields[1]) >= len(patterns.chains):
                    error(number, f"{keyword} needs a chain number below {len(patterns.chains)} and bits")
                chain = int(fields[1])
                if chain in table:
                    error(number, f"second {keyword} {chain} in pattern {current.number}")
                bits = fields[2]
                if len(bits) != width or not BITS.match(bits):
                    error(number, f"{keyword} {chain} must be {width} bits of 0, 1 and X")
                if keyword == "load" and "X" in bits:
                    error(number, f"load {chain} contains X")
                length = patterns.chains[chain][2]
                if keyword == "unload" and bits[length:].strip("X"):
                    error(number, f"unload {chain} gives bits beyond the chain length {length}")
                table[chain] = bits
            elif keyword == "end" and len(fields) == 1:
                missing = [f"{kind} {chain}" for kind, table in (("load", current.load), ("unload", current.unload))
                           for chain in range(len(patterns.chains)) if chain not in table]
                if current.clock != "none":
                    missing += [kind for kind in ("pi", "po") if getattr(current, kind) is None]
                if missing:
                    error(number, f"pattern {current.number} lacks {', '.join(missing)}")
                patterns.patterns.append(current)
                current = None
            else:
                error(number, f"unexpected '{line[:40]}'")

    if header is None:
        raise CheckError(f"{path}: empty pattern file")
    if current is not None:
        raise CheckError(f"{path}: pattern {current.number} has no 'end'")
    if not patterns.patterns:
        raise CheckError(f"{path}: no patterns")
    return patterns


def check_interface(patterns, top, clocks, chain_table):
    if patterns.level != top.name:
        raise CheckError(f"patterns are for {patterns.level}, the netlist is {top.name}")
    inputs = port_bits(top, "input")
    outputs = port_bits(top, "output")
    for kind, listed, wanted in (("input", patterns.inputs, capture_inputs(top, clocks)),
                                 ("output", patterns.outputs, outputs)):
        duplicates = sorted({bit for bit in listed if listed.count(bit) > 1})
        missing = [bit for bit in wanted if bit not in listed]
        unknown = [bit for bit in listed if bit not in wanted]
        if duplicates or missing or unknown:
            raise CheckError(f"{kind} list: missing {missing[:5]}, not {kind}s of {top.name} {unknown[:5]}, "
                             f"repeated {duplicates[:5]}")

    # Chains against the ports, the chain table and the load length
    scan_width = dict((name, width) for _, name, width in top.ports).get("scan_out", 0)
    if len(patterns.chains) != scan_width:
        raise CheckError(f"{len(patterns.chains)} chains in the patterns, {scan_width} scan_out bits in {top.name}")
    for index, (scan_in, scan_out, length) in enumerate(patterns.chains):
        if scan_in not in inputs or scan_out not in outputs:
            raise CheckError(f"chain {index}: no port {scan_in if scan_in not in inputs else scan_out} in {top.name}")
        if chain_table is not None and chain_table.get(index) != length:
            raise CheckError(f"chain {index}: {length} flops in the patterns, {chain_table.get(index)} in the chain table")
    if chain_table is not None and len(chain_table) != len(patterns.chains):
        raise CheckError(f"{len(chain_table)} chains in the chain table, {len(patterns.chains)} in the patterns")
    scan_ports = [chain[0] for chain in patterns.chains] + [chain[1] for chain in patterns.chains]
    if len(set(scan_ports)) != len(scan_ports):
        raise CheckError("two chains share a scan port")
    if patterns.load_cycles != max(chain[2] for chain in patterns.chains):
        raise CheckError(f"load_cycles {patterns.load_cycles} differs from the longest chain")
    for pattern in patterns.patterns:
        if pattern.clock != "none" and pattern.clock not in clocks:
            raise CheckError(f"pattern {pattern.number} captures on {pattern.clock}, not a clock of {top.name}")


def select(patterns, count, every):
    captures = [pattern for pattern in patterns.patterns if pattern.clock != "none"]
    chain_tests = [pattern for pattern in patterns.patterns if pattern.clock == "none"]
    if len(captures) < count:
        raise CheckError(f"{len(captures)} capture patterns, {count} required")
    if not chain_tests:
        raise CheckError("no chain test pattern")
    chosen = {pattern.number for pattern in chain_tests + (captures if every else captures[:count])}
    return [pattern for pattern in patterns.patterns if pattern.number in chosen]


def load_netlists(paths, work, simulator):
    modules = scan_shift.read_modules(paths)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"expected one top module, found {tops}")
    top = modules[tops[0]]

    # Cell models: own storage cells, Liberty functions for the rest, SRAM
    # models of the testbench
    cells = used - set(modules)
    srams = sorted(cell for cell in cells if cell.startswith("fakeram"))
    sram_models = [os.path.join(ROOT, "tb", "sram", f"{cell}.v") for cell in srams]
    missing = [path for path in sram_models if not os.path.exists(path)]
    if missing:
        raise CheckError(f"no SRAM model {missing}")
    storage = []
    others = set()
    for cell in cells - set(srams):
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        template = next((body for pattern, body in SEQUENTIAL_MODELS.items() if re.fullmatch(pattern, base)), None)
        if template:
            # Verilator orders the zero-delay clock tree itself, so its models
            # are the shift bench's, without the output delay.
            if simulator == "verilator":
                two_state = next((body for pattern, body in scan_shift.SEQUENTIAL_MODELS.items()
                                  if re.fullmatch(pattern, base)), None)
                if two_state is None:
                    raise CheckError(f"no two-state model for the storage cell {cell}")
                storage.append(two_state.replace("<= #0.01 ", "<= ").format(name=cell))
            else:
                storage.append(template.format(name=cell))
        elif STORAGE_CELL.match(base):
            raise CheckError(f"no model for the storage cell {cell}")
        else:
            others.add(cell)
    try:
        empty, liberty_cells, unmodelled = scan_shift.cell_models(others, work)
    except SystemExit:
        raise CheckError("cell models from the Liberty could not be written")
    if empty:
        raise CheckError(f"storage cells left to the Liberty reader: {len(empty)}")

    # Cells with no pins at all (taps, fillers) carry no logic
    connected = {cell for module in modules.values() for cell, _, pins in module.instances if pins}
    missing = [cell for cell in unmodelled if cell in connected]
    if missing:
        raise CheckError(f"no model for {sorted(missing)}")
    storage += [f"module {cell} ();\nendmodule\n" for cell in sorted(unmodelled)]
    library = os.path.join(work, "storage_cells.v")
    with open(library, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n" + "\n".join(sorted(storage)))
    return top, modules, [library, liberty_cells] + sram_models


# Storage that the test model takes as unknown in capture: the non-scan
# flops, and the SRAM outputs unless the model follows the macros through
# the last shift edges
def unknown_storage(module, modules, widths, sram_unknown, prefix="dut."):
    found = []
    for cell, name, _ in module.instances:
        path = prefix + (name + " " if name.startswith("\\") else name) + "."
        if cell in modules:
            found += unknown_storage(modules[cell], modules, widths, sram_unknown, path)
        elif cell.startswith("fakeram") and sram_unknown:
            found.append((path + "rd_out", widths[cell]))
        elif cell.startswith("DFF"):
            found.append((path + "state", 1))
    return found


def sram_widths(models):
    widths = {}
    for path in models:
        with open(path) as handle:
            width = re.search(r"output\s+reg\s+\[(\d+):0\]\s+rd_out\b", handle.read())
        if not width:
            raise CheckError(f"no rd_out register in {path}")
        widths[os.path.basename(path)[:-2]] = int(width.group(1)) + 1
    return widths


def concat(bits):
    return "{" + ", ".join(bits) + "}"


def write_bench(path, top, patterns, clocks, phases, storage, simulator):
    inputs = port_bits(top, "input")
    scan_in = [chain[0] for chain in patterns.chains]
    scan_out = [chain[1] for chain in patterns.chains]
    period = patterns.period
    sample = 0.4 * period
    rise = 0.5 * period
    lines = ["`timescale 1ns / 1ps", "module patcheck_tb;",
             f"  reg [{len(scan_in) - 1}:0] shift_data [0:{phases * patterns.load_cycles - 1}];",
             f"  reg [{len(patterns.inputs) - 1}:0] pi_data [0:{phases - 1}];",
             f"  reg [{len(clocks) - 1}:0] capture_clock [0:{phases - 1}];",
             "  integer phase;", "  integer phases;", "  integer cycle;", "  integer samples;"]
    connections = []
    for direction, name, width in top.ports:
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {'wire' if direction == 'output' else 'reg'} {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")

    # Shift values: scan enable, test mode and resets high, the rest low
    lines += ["", "  task shift_values;", "    begin"]
    for bit in inputs:
        if bit in clocks:
            continue
        lines.append(f"      {bit} = 1'b{1 if bit in SHIFT_HIGH else 0};")
    lines += ["    end", "  endtask", ""]

    # Unknown storage: X in Icarus, the run's random values in Verilator
    lines += ["  task unknown_state;", "    begin"]
    for target, width in storage:
        if simulator == "icarus":
            value = f"{{{width}{{1'bx}}}}"
        else:
            value = concat(["$urandom"] * ((width + 31) // 32))
        lines.append(f"      {target} = {value};")
    lines += ["    end", "  endtask", ""]

    pulse = [f"{clock} = 1'b1;" for clock in clocks]
    lines += ["  initial begin",
              *[f"    {clock} = 1'b0;" for clock in clocks],
              "    shift_values;",
              '    $readmemb("shift.mem", shift_data);',
              '    $readmemb("pi.mem", pi_data);',
              '    $readmemb("clock.mem", capture_clock);',
              '    if (!$value$plusargs("phases=%d", phases))',
              f"      phases = {phases};",
              '    samples = $fopen("samples.txt", "w");',
              "    for (phase = 0; phase < phases; phase = phase + 1) begin",
              f"      for (cycle = 0; cycle < {patterns.load_cycles}; cycle = cycle + 1) begin",
              f"        {concat(scan_in)} = shift_data[phase * {patterns.load_cycles} + cycle];",
              f"        #{sample};",
              f'        $fwrite(samples, "%b\\n", {concat(scan_out)});',
              f"        #{rise - sample};",
              *[f"        {line}" for line in pulse],
              f"        #{period - rise};",
              *[f"        {clock} = 1'b0;" for clock in clocks],
              "      end",
              "      if (capture_clock[phase] != 0) begin",
              "        unknown_state;",
              "        scan_en = 1'b0;",
              f"        {concat(patterns.inputs)} = pi_data[phase];",
              f"        #{period + sample};",
              f'        $fwrite(samples, "%b\\n", {concat(patterns.outputs)});',
              f"        #{rise - sample};",
              *[f"        if (capture_clock[phase][{index}]) {clock} = 1'b1;" for index, clock in enumerate(clocks)],
              f"        #{period - rise};",
              *[f"        {clock} = 1'b0;" for clock in clocks],
              "        shift_values;",
              f"        #{period};",
              "      end",
              "    end",
              "    $fclose(samples);",
              "    $finish;",
              "  end",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def segments(chosen, threads):
    count = min(threads, len(chosen))
    size, extra = divmod(len(chosen), count)
    parts = []
    start = 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        parts.append((start, end))
        start = end
    return parts


# One segment simulates the loads of its patterns and of the pattern after it
# (zeros after the last one), so that its last unload overlaps a real load.
# Rows past its own phases pad the files to the size of the testbench arrays.
def write_segment(folder, patterns, chosen, start, end, clocks, both_clocks, phases, seed):
    os.makedirs(folder, exist_ok=True)
    if os.path.exists(os.path.join(folder, "samples.txt")):
        os.remove(os.path.join(folder, "samples.txt"))
    chain_count = len(patterns.chains)
    length = patterns.load_cycles
    generator = random.Random(seed)
    with open(os.path.join(folder, "shift.mem"), "w") as shift, \
            open(os.path.join(folder, "pi.mem"), "w") as pi, \
            open(os.path.join(folder, "clock.mem"), "w") as clock:
        for position in range(start, start + phases):
            pattern = chosen[position] if position < len(chosen) and position <= end else None
            for cycle in range(length):
                shift.write("".join(pattern.load[chain][cycle] if pattern else "0" for chain in range(chain_count)) + "\n")
            capture = pattern is not None and position < end and pattern.clock != "none"
            values = pattern.pi if capture else "0" * len(patterns.inputs)
            if seed is None:
                values = values.replace("X", "x")
            else:
                values = "".join(str(generator.randint(0, 1)) if bit == "X" else bit for bit in values)
            pi.write(values + "\n")
            mask = 0
            if capture:
                mask = (1 << len(clocks)) - 1 if both_clocks else 1 << clocks.index(pattern.clock)
            clock.write(format(mask, f"0{len(clocks)}b") + "\n")


def run_segment(command, folder, timeout):
    started = time.time()
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"time-out after {timeout} s", time.time() - started
    with open(os.path.join(folder, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    problems = [line for line in (result.stdout + result.stderr).splitlines()
                if re.search(r"error|warning|not enough|too many", line, re.I)]
    if result.returncode or problems:
        return f"{os.path.basename(command[0])} returned {result.returncode}: {' | '.join(problems[:3])}", \
            time.time() - started
    return None, time.time() - started


def build(simulator, work, bench, libraries, sources, threads, timeout):
    if simulator == "icarus":
        image = os.path.join(work, "patcheck.vvp")
        command = ["iverilog", "-g2005", "-s", "patcheck_tb", "-o", image, bench, *libraries, *sources]
    else:
        # Two-state, so every variable that the bench never sets starts from
        # the run's seed (memories, latches, non-scan flops).
        image = os.path.join(work, "obj_dir", "patcheck_sim")
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "--x-initial", "unique",
                   "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "patcheck_tb",
                   "--Mdir", os.path.join(work, "obj_dir"), "-o", "patcheck_sim", bench, *libraries, *sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{simulator} build: time-out after {timeout} s")
    with open(os.path.join(work, "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode or not os.path.exists(image):
        raise CheckError(f"{command[0]}: {result.stderr.strip()[-600:]}")
    return image


def simulation_command(simulator, image, phases, seed):
    if simulator == "icarus":
        return ["vvp", "-n", image, f"+phases={phases}"]
    return [image, f"+phases={phases}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]


class Tally:
    def __init__(self):
        self.unload = 0
        self.po = 0
        self.mismatches = {}

    # Bits are counted once, in the first run; a bit that differs in any run
    # is one mismatch.
    def compare(self, expected, seen, where, run):
        for index, (want, got) in enumerate(zip(expected, seen)):
            if want == "X":
                continue
            if run == 0 and where[0] == "po":
                self.po += 1
            elif run == 0:
                self.unload += 1
            if got != want:
                self.mismatches.setdefault((*where, index, want), []).append((run, got))


def compare_segment(folder, patterns, chosen, start, end, tally, run):
    with open(os.path.join(folder, "samples.txt")) as handle:
        samples = handle.read().split()
    chain_count = len(patterns.chains)
    length = patterns.load_cycles
    expected_count = (end + 1 - start) * length + sum(1 for pattern in chosen[start:end] if pattern.clock != "none")
    if len(samples) != expected_count:
        raise CheckError(f"{folder}: {len(samples)} samples, {expected_count} expected")
    position = 0
    previous = None
    for index in range(start, end + 1):
        shifted = samples[position:position + length]
        position += length
        if any(len(sample) != chain_count for sample in shifted):
            raise CheckError(f"{folder}: unload sample of the wrong width")
        if previous is not None:
            for chain in range(chain_count):
                seen = "".join(sample[chain] for sample in shifted).upper()
                tally.compare(previous.unload[chain], seen, ("unload", previous.number, chain), run)
        if index == end:
            break
        pattern = chosen[index]
        if pattern.clock != "none":
            seen = samples[position].upper()
            position += 1
            if len(seen) != len(patterns.outputs):
                raise CheckError(f"{folder}: po sample of the wrong width")
            tally.compare(pattern.po, seen, ("po", pattern.number, None), run)
        previous = pattern


def describe(mismatch, runs, patterns):
    kind, number, chain, index, want = mismatch
    seen = ", ".join(f"{got} in run {run}" for run, got in runs)
    if kind == "po":
        return f"pattern {number} po {patterns.outputs[index]}: expected {want}, simulated {seen}"
    return f"pattern {number} unload {chain} ({patterns.chains[chain][1]}) bit {index}: expected {want}, simulated {seen}"


def check(args, start):
    patterns = read_patterns(args.patterns)
    work = os.path.abspath(args.out)
    os.makedirs(work, exist_ok=True)
    top, modules, libraries = load_netlists(args.netlists, work, args.simulator)
    clocks = [clock for clock in CLOCK_NAMES if clock in scan_shift.clock_ports(top)]
    missing = [name for name in scan_shift.clock_ports(top) if name not in clocks]
    if missing or not clocks:
        raise CheckError(f"clock ports {scan_shift.clock_ports(top)} of {top.name} are not {' and '.join(CLOCK_NAMES)}")
    if args.both_clocks and len(clocks) < 2:
        raise CheckError(f"{top.name} has the one clock {clocks[0]}")

    check_interface(patterns, top, clocks, read_chain_table(args.chains) if args.chains else None)
    chosen = select(patterns, args.count, args.all)
    captures = sum(1 for pattern in chosen if pattern.clock != "none")
    print(f"patcheck: {top.name}, clocks {' '.join(clocks)}, {len(patterns.chains)} chains, "
          f"{patterns.load_cycles} shifts per load, {len(chosen)} of {len(patterns.patterns)} patterns "
          f"({captures} capture, {len(chosen) - captures} chain test)"
          + (", capture pulse on every clock" if args.both_clocks else ""))

    # Icarus runs the patterns in segments side by side. Verilator is fast
    # enough to run them in one piece, once for each seed.
    if args.simulator == "icarus":
        parts = segments(chosen, args.threads)
        seeds = [None]
    else:
        parts = segments(chosen, 1)
        seeds = list(range(1, args.seeds + 1))
    phases = max(end + 1 - begin for begin, end in parts)
    bench = os.path.join(work, "patcheck_tb.v")
    storage = unknown_storage(top, modules, sram_widths([path for path in libraries if "fakeram" in path]),
                              args.sram_data == "unknown")
    write_bench(bench, top, patterns, clocks, phases, storage, args.simulator)
    print(f"patcheck: {sum(1 for _, width in storage if width > 1)} SRAM outputs and "
          f"{sum(1 for _, width in storage if width == 1)} non-scan flops unknown at each capture")
    sources = [os.path.abspath(path) for path in args.netlists]
    image = build(args.simulator, work, bench, libraries, sources, args.threads, args.timeout)
    print(f"patcheck: {args.simulator} model built in {time.time() - start:.0f} s")

    jobs = []
    for run, seed in enumerate(seeds):
        for index, (begin, end) in enumerate(parts):
            folder = os.path.join(work, f"segment{index}" + (f"_seed{seed}" if seed else ""))
            write_segment(folder, patterns, chosen, begin, end, clocks, args.both_clocks, phases, seed)
            jobs.append((folder, begin, end, run, simulation_command(args.simulator, image, end + 1 - begin, seed)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.threads, len(jobs))) as pool:
        outcomes = list(pool.map(lambda job: run_segment(job[4], job[0], args.timeout), jobs))
    for job, (problem, seconds) in zip(jobs, outcomes):
        print(f"patcheck: {os.path.basename(job[0])} simulated in {seconds:.0f} s")
        if problem:
            raise CheckError(f"{os.path.basename(job[0])}: {problem}")

    tally = Tally()
    for folder, begin, end, run, _ in jobs:
        compare_segment(folder, patterns, chosen, begin, end, tally, run)
    mismatches = sorted(tally.mismatches.items(), key=lambda item: (item[0][1], item[0][0], item[0][2] or 0, item[0][3]))
    for mismatch, runs in mismatches[:args.show]:
        print(f"patcheck: mismatch {describe(mismatch, runs, patterns)}")
    if len(mismatches) > args.show:
        print(f"patcheck: {len(mismatches) - args.show} more mismatches")
    failing = sorted({mismatch[1] for mismatch, _ in mismatches})
    if failing:
        print(f"patcheck: mismatches in {len(failing)} patterns, first {failing[:10]}")
        chains = {}
        for mismatch, _ in mismatches:
            label = "po" if mismatch[0] == "po" else f"unload {mismatch[2]}"
            chains[label] = chains.get(label, 0) + 1
        print("patcheck: mismatches by vector: " + ", ".join(f"{label} {count}" for label, count in sorted(chains.items())))
    compared = tally.unload + tally.po
    runs = f", {len(seeds)} runs" if len(seeds) > 1 else ""
    summary = (f"{len(mismatches)} of {compared} compared bits differ ({tally.unload} unload, {tally.po} po), "
               f"{len(chosen)} patterns ({captures} capture), {args.simulator}{runs}, {time.time() - start:.0f} s")
    if compared == 0:
        return f"FAIL {top.name}: no bit compared, " + summary, 2
    if mismatches:
        return f"FAIL {top.name}: " + summary, 1
    return f"PASS {top.name}: " + summary, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="design netlist, then the netlists of the blocks it instantiates")
    parser.add_argument("--patterns", required=True, help="pattern file, version 1")
    parser.add_argument("--chains", help="chain table of the scan insertion")
    parser.add_argument("--count", type=int, default=64, help="capture patterns simulated (the first ones)")
    parser.add_argument("--all", action="store_true", help="simulate every capture pattern of the file")
    parser.add_argument("--out", required=True, help="folder for models, testbench and samples")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--seeds", type=int, default=4, help="Verilator runs, seeds 1 to N")
    parser.add_argument("--threads", type=int, default=4, help="simulations and compile jobs side by side")
    parser.add_argument("--timeout", type=int, default=1500, help="seconds allowed for the build and each simulation")
    parser.add_argument("--both-clocks", action="store_true", help="pulse every clock at capture (a bad input)")
    parser.add_argument("--sram-data", choices=("model", "unknown"), default="model",
                        help="SRAM outputs at capture: as simulated (the memory model) or set unknown (black boxes)")
    parser.add_argument("--show", type=int, default=20, help="mismatches listed")
    args = parser.parse_args()
    if args.threads < 1 or args.seeds < 1 or args.count < 0:
        parser.error("threads and seeds must be at least 1, count at least 0")
    start = time.time()
    try:
        line, code = check(args, start)
    except CheckError as problem:
        line, code = f"FAIL, no bit compared: {problem}", 2
    except (OSError, ValueError, IndexError, KeyError) as problem:
        line, code = f"FAIL, no bit compared: {type(problem).__name__} {problem}", 2
    print(f"patcheck: {line}")
    sys.exit(code)


if __name__ == "__main__":
    main()
