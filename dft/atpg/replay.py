#!/usr/bin/env python3
"""Replays the first patterns of a pattern file on the netlist in Icarus and compares every expected bit."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import memcheck  # noqa: E402
import scan_shift  # noqa: E402


def fail(message):
    print(f"replay: FAIL {message}")
    sys.exit(1)


def read_patterns(path, first, count):
    header = {"chains": [], "inputs": [], "outputs": []}
    patterns = []
    current = None
    with open(path) as handle:
        if handle.readline().split() != ["fre-scan-patterns", "1"]:
            fail(f"{path} is not a version 1 pattern file")
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            key = fields[0]
            if key == "level":
                header["level"] = fields[1]
            elif key == "shift_period_ns":
                header["period"] = float(fields[1])
            elif key == "load_cycles":
                header["length"] = int(fields[1])
            elif key == "chain":
                header["chains"].append((int(fields[1]), fields[2], fields[3], int(fields[4])))
            elif key == "input":
                header["inputs"].append(fields[2])
            elif key == "output":
                header["outputs"].append(fields[2])
            elif key == "pattern":
                if len(patterns) == count:
                    break
                current = {"number": int(fields[1]), "clock": fields[2], "load": {}, "unload": {}, "pi": None,
                           "po": None}
            elif key in ("load", "unload"):
                current[key][int(fields[1])] = fields[2]
            elif key in ("pi", "po"):
                current[key] = fields[1] if len(fields) > 1 else ""
            elif key == "end":
                if current["number"] >= first:
                    patterns.append(current)
                current = None
            else:
                fail(f"unparsed line {line.strip()[:60]}")
    return header, patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--first", type=int, default=0, help="number of the first pattern to replay")
    parser.add_argument("--count", type=int, default=8, help="patterns to replay")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sram-models", choices=("testbench", "kit"), default="testbench",
                        help="SRAM models: the testbench's (tb/sram) or the kit's; memory-model patterns need the kit's")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)

    header, patterns = read_patterns(args.patterns, args.first, args.count)
    length = header["length"]
    chains = sorted(header["chains"])
    for number, scan_in, scan_out, _ in chains:
        if (scan_in, scan_out) != (f"scan_in[{number}]", f"scan_out[{number}]"):
            fail(f"chain {number} runs from {scan_in} to {scan_out}")
    modules = scan_shift.read_modules(args.netlists)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    top = modules[next(name for name in modules if name not in used)]
    ports = {name: (direction, width) for direction, name, width in top.ports}

    def bit(name):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        return f"{match.group(1)}[{match.group(2)}]" if match else name

    clocks = [name for name in ("clk", "reg_clk") if name in ports]

    # Cell models, as the scan shift bench builds them
    cells = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
    srams = sorted(cell for cell in cells if cell.startswith("fakeram"))
    models, liberty_cells, unmodelled = scan_shift.cell_models(cells - set(srams), args.work)
    connected = {cell for module in modules.values() for cell, _, pins in module.instances if pins}
    if any(cell in connected for cell in unmodelled):
        fail(f"no model for {[cell for cell in unmodelled if cell in connected]}")
    models += [f"module {cell} ();\nendmodule\n" for cell in unmodelled]
    library = os.path.join(args.work, "sequential_cells.v")
    with open(library, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n" + "\n".join(models))
    if args.sram_models == "kit":
        try:
            sram_models, _ = memcheck.kit_models(srams, args.work)
        except memcheck.CheckError as error:
            fail(str(error))
    else:
        sram_models = [os.path.join(ROOT, "tb", "sram", f"{cell}.v") for cell in srams]

    # Stimulus and expected data, one memory line per shift cycle or capture
    shifts = []
    captures = []
    for index in range(len(patterns) + 1):
        pattern = patterns[index] if index < len(patterns) else None
        previous = patterns[index - 1] if index > 0 else None
        for cycle in range(length):
            load = "".join(pattern["load"][number][cycle] if pattern else "0" for number, _, _, _ in reversed(chains))
            expect = "".join(previous["unload"][number][cycle] if previous else "X"
                             for number, _, _, _ in reversed(chains))
            shifts.append(load + expect.replace("X", "x"))
        if pattern and pattern["clock"] != "none":
            clock = clocks.index(pattern["clock"])
            captures.append(pattern["pi"][::-1] + pattern["po"][::-1].replace("X", "x") + format(clock, "01b"))
    width = len(chains)
    with open(os.path.join(args.work, "shift.mem"), "w") as handle:
        handle.write("\n".join(shifts) + "\n")
    with open(os.path.join(args.work, "capture.mem"), "w") as handle:
        handle.write("\n".join(captures) + "\n")

    inputs = header["inputs"]
    outputs = header["outputs"]
    lines = ["`timescale 1ns / 1ps", "module replay_tb;"]
    connections = []
    for direction, name, size in top.ports:
        vector = f"[{size - 1}:0] " if size else ""
        lines.append(f"  {'wire' if direction == 'output' else 'reg'} {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")
    lines.append(f"  reg [{2 * width - 1}:0] shift_data [0:{len(shifts) - 1}];")
    capture_width = len(inputs) + len(outputs) + 1
    lines.append(f"  reg [{capture_width - 1}:0] capture_data [0:{max(1, len(captures)) - 1}];")
    lines.append(f"  reg [{capture_width - 1}:0] current;")
    lines.append(f"  wire [{len(outputs) - 1}:0] observed = {{{', '.join(bit(name) for name in reversed(outputs))}}};")
    lines += ["  integer cycle, pattern, capture, index, errors, checked;",
              "  reg [%d:0] expect;" % (len(outputs) - 1)]
    shift_inputs = []
    for direction, name, size in top.ports:
        if direction != "input" or name in clocks:
            continue
        value = "1" if name in ("scan_en", "test_mode") or name.endswith("rst_n") else "0"
        shift_inputs.append(f"{name} = {{{max(1, size)}{{1'b{value}}}}};")
    lines.append("  task shift_mode;")
    lines.append("    begin")
    lines += [f"      {item}" for item in shift_inputs]
    lines += ["    end", "  endtask"]
    lines += ["  initial begin",
              '    $readmemb("shift.mem", shift_data);',
              '    $readmemb("capture.mem", capture_data);' if captures else "",
              "    errors = 0;", "    checked = 0;", "    capture = 0;"]
    lines += [f"    {clock} = 0;" for clock in clocks]
    lines += ["    shift_mode;", "    #5;",
              f"    for (pattern = 0; pattern <= {len(patterns)}; pattern = pattern + 1) begin",
              f"      for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin",
              f"        index = pattern * {length} + cycle;",
              f"        scan_in = shift_data[index][{2 * width - 1}:{width}];",
              "        #4;",
              "        begin : compare_shift",
              "          integer k;",
              f"          for (k = 0; k < {width}; k = k + 1)",
              "            if (shift_data[index][k] !== 1'bx) begin",
              "              checked = checked + 1;",
              "              if (scan_out[k] !== shift_data[index][k]) begin",
              "                errors = errors + 1;",
              "                if (errors < 20) $display(\"unload mismatch: pattern %0d chain %0d bit %0d got %b expected %b\", "
              "pattern - 1, k, cycle, scan_out[k], shift_data[index][k]);",
              "              end",
              "            end",
              "        end",
              "        #1;"]
    lines += [f"        {clock} = 1;" for clock in clocks]
    lines += ["        #5;"]
    lines += [f"        {clock} = 0;" for clock in clocks]
    lines += ["      end"]
    if captures:
        lines += [f"      if (pattern < {len(patterns)} && capture < {len(captures)} && pattern_is_capture(pattern)) begin",
                  "        current = capture_data[capture];",
                  "        scan_en = 0;"]
        offset = len(outputs) + 1
        for position, name in enumerate(inputs):
            lines.append(f"        {bit(name)} = current[{offset + position}];")
        lines += ["        #4;",
                  f"        expect = current[{len(outputs)}:1];",
                  f"        for (index = 0; index < {len(outputs)}; index = index + 1)",
                  "          if (expect[index] !== 1'bx) begin",
                  "            checked = checked + 1;",
                  "            if (observed[index] !== expect[index]) begin",
                  "              errors = errors + 1;",
                  "              if (errors < 20) $display(\"po mismatch: pattern %0d output %0d got %b expected %b\", "
                  "pattern, index, observed[index], expect[index]);",
                  "            end",
                  "          end",
                  "        #1;"]
        for number, clock in enumerate(clocks):
            lines.append(f"        if (current[0] == {number}) {clock} = 1;")
        lines += ["        #5;"]
        lines += [f"        {clock} = 0;" for clock in clocks]
        lines += ["        #5;", "        shift_mode;", "        capture = capture + 1;", "      end"]
    lines += ["    end",
              '    $display("replay: %0d bits compared, %0d mismatches", checked, errors);',
              "    $finish;", "  end"]
    kinds = [pattern["clock"] != "none" for pattern in patterns]
    lines += ["  function pattern_is_capture;", "    input integer number;", "    begin",
              "      case (number)"]
    lines += [f"        {number}: pattern_is_capture = 1'b{int(kind)};" for number, kind in enumerate(kinds)]
    lines += ["        default: pattern_is_capture = 1'b0;", "      endcase", "    end", "  endfunction", "endmodule"]
    bench = os.path.join(args.work, "replay_tb.v")
    with open(bench, "w") as handle:
        handle.write("\n".join(line for line in lines if line) + "\n")

    image = os.path.join(args.work, "replay.vvp")
    result = subprocess.run(["iverilog", "-g2005", "-s", "replay_tb", "-o", image, bench, library, liberty_cells,
                             *sram_models, *[os.path.abspath(path) for path in args.netlists]],
                            capture_output=True, text=True)
    if result.returncode:
        fail(f"iverilog: {result.stderr.strip()[-800:]}")
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, cwd=args.work)
    with open(os.path.join(args.work, "replay.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    summary = re.search(r"replay: (\d+) bits compared, (\d+) mismatches", result.stdout)
    if result.returncode or not summary:
        fail(f"vvp returned {result.returncode}: {result.stdout[-400:]} {result.stderr[-400:]}")
    for line in result.stdout.splitlines():
        if "mismatch:" in line:
            print(f"replay: {line}")
    checked, errors = int(summary.group(1)), int(summary.group(2))
    elapsed = time.time() - start
    if errors or not checked:
        fail(f"{header['level']}: {errors} of {checked} expected bits differ over {len(patterns)} patterns ({elapsed:.0f} s)")
    print(f"replay: PASS {header['level']}: {checked} expected bits of {len(patterns)} patterns match ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
