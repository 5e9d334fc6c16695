#!/usr/bin/env python3
"""Checks the read data that the memory model claims against the kit's SRAM models and the testbench's."""

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog")
CELLS = ("fakeram7_64x256", "fakeram7_256x256", "fakeram7_256x32")
# The kit's 64x256 is an empty stub, so it takes the behaviour of the family's parameterized model
FAMILY = "fakeram7_256x32"


class CheckError(Exception):
    pass


def shape(cell):
    match = re.search(r"_(\d+)x(\d+)$", cell)
    if not match:
        raise CheckError(f"no depth and width in the macro name {cell}")
    depth, bits = int(match.group(1)), int(match.group(2))
    return depth, (depth - 1).bit_length(), bits


def kit_source(cell, work):
    """The kit's model of a cell without its specify block, or None. Icarus rejects the block's
    edge-sensitive path (posedge clk *> rd_out), and the block carries timing only."""
    path = os.path.join(KIT, f"{cell}.v")
    if not os.path.exists(path):
        return None
    text = open(path).read()
    if "always" not in text:
        return None
    stripped, count = re.subn(r"\n\s*specify\b.*?\bendspecify\b", "\n", text, flags=re.S)
    if count > 1:
        raise CheckError(f"{path}: {count} specify blocks")
    copy = os.path.join(work, f"kit_{cell}.v")
    with open(copy, "w") as handle:
        handle.write(f"// {path} without its specify block\n" + stripped)
    return copy


def kit_models(cells, work):
    """Verilog files with the kit's behaviour of each cell, and the array's path in each."""
    files = []
    arrays = {}
    wrappers = []
    for cell in sorted(cells):
        path = kit_source(cell, work)
        if path:
            files.append(path)
            arrays[cell] = "mem"
            continue
        family = kit_source(FAMILY, work)
        text = open(family).read() if family else ""
        if not all(f"parameter {name}" in text for name in ("BITS", "WORD_DEPTH", "ADDR_WIDTH")):
            raise CheckError(f"no kit model for {cell} and no parameterized {FAMILY}")
        depth, address, bits = shape(cell)
        wrappers.append(f"module {cell} (rd_out, addr_in, we_in, wd_in, clk, ce_in);\n"
                        f"  output [{bits - 1}:0] rd_out;\n  input [{address - 1}:0] addr_in;\n  input we_in;\n"
                        f"  input [{bits - 1}:0] wd_in;\n  input clk;\n  input ce_in;\n"
                        f"  {FAMILY} #(.BITS({bits}), .WORD_DEPTH({depth}), .ADDR_WIDTH({address})) u_ram (\n"
                        f"    .rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk),\n"
                        f"    .ce_in(ce_in));\nendmodule\n")
        arrays[cell] = "u_ram.mem"
        if family not in files:
            files.append(family)
    if wrappers:
        path = os.path.join(work, "kit_family_wrappers.v")
        with open(path, "w") as handle:
            handle.write("// Kit family model at the sizes whose own kit model is a stub\n" + "\n".join(wrappers))
        files.append(path)
    return files, arrays


def bench_models(cells):
    files = [os.path.join(ROOT, "tb", "sram", f"{cell}.v") for cell in sorted(cells)]
    for path in files:
        if not os.path.exists(path):
            raise CheckError(f"no testbench model {path}")
    return files, {cell: "mem" for cell in cells}


# Cases: edges from an unknown array, then the read data claimed after the last edge
def read_cases(path):
    cases = []
    with open(path) as handle:
        if handle.readline().split() != ["fre-memory-check", "1"]:
            raise CheckError(f"{path} is not a memory check file")
        current = None
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "case" and len(fields) == 2 and current is None:
                current = {"cell": fields[1], "edges": [], "claim": None}
                depth, address, bits = shape(fields[1])
            elif fields[0] == "edge" and len(fields) == 5 and current is not None:
                ce, we, addr, data = fields[1:]
                if len(ce) != 1 or len(we) != 1 or len(addr) != address or len(data) != bits or \
                        not re.fullmatch(r"[01xX]+", ce + we + addr + data):
                    raise CheckError(f"{path}:{number}: bad edge")
                current["edges"].append((ce, we, addr, data))
            elif fields[0] == "claim" and len(fields) == 2 and current is not None:
                if len(fields[1]) != bits or not re.fullmatch(r"[01xX]+", fields[1]):
                    raise CheckError(f"{path}:{number}: bad claim")
                current["claim"] = fields[1].upper()
            elif fields[0] == "end" and current is not None:
                if len(current["edges"]) < 2 or current["claim"] is None:
                    raise CheckError(f"{path}:{number}: a case needs two edges and a claim")
                cases.append(current)
                current = None
            else:
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()[:60]!r}")
        if current is not None:
            raise CheckError(f"{path}: last case has no end")
    return cases


def write_cases(path, cases):
    with open(path, "w") as handle:
        handle.write("fre-memory-check 1\n")
        for case in cases:
            handle.write(f"case {case['cell']}\n")
            for edge in case["edges"]:
                handle.write("edge " + " ".join(edge) + "\n")
            handle.write(f"claim {case['claim']}\nend\n")


def random_cases(count, seed, cells):
    """Two-edge sequences after a short random history, weighted so that reads of a written word with
    known controls are common, with X mixed into every input."""
    generator = random.Random(seed)

    def pick(weights):
        return generator.choices("01X", weights=weights)[0]

    def word(width, x_rate):
        return "".join("X" if generator.random() < x_rate else str(generator.getrandbits(1)) for _ in range(width))

    cases = []
    for number in range(count):
        cell = cells[number % len(cells)]
        depth, address, bits = shape(cell)
        pool = [format(generator.randrange(depth), f"0{address}b") for _ in range(3)]

        def location(previous=None):
            if previous is not None and generator.random() < 0.6:
                value = previous
            elif previous is not None and generator.random() < 0.5:
                flip = generator.randrange(address)
                value = previous[:flip] + ("1" if previous[flip] == "0" else "0") + previous[flip + 1:]
            else:
                value = generator.choice(pool)
            if generator.random() < 0.08:
                spot = generator.randrange(address)
                value = value[:spot] + "X" + value[spot + 1:]
            return value

        edges = []
        for _ in range(generator.randrange(4)):
            edges.append((pick((1, 6, 1)), pick((3, 4, 1)), location(), word(bits, 0.1)))
        before = location()
        edges.append((pick((1, 16, 1)), pick((2, 12, 1)), before, word(bits, generator.choice((0.0, 0.05, 0.5)))))
        edges.append((pick((1, 16, 1)), pick((6, 6, 1)), location(before), word(bits, 0.05)))
        cases.append({"cell": cell, "edges": edges, "claim": None})
    return cases


def engine_claims(engine, cases, work):
    request = os.path.join(work, "rule_cases.txt")
    answer = os.path.join(work, "rule_answers.txt")
    with open(request, "w") as handle:
        for case in cases:
            _, address, bits = shape(case["cell"])
            (ce2, we2, addr2, data), (ce1, we1, addr1, _) = case["edges"][-2:]
            handle.write(f"{address} {bits} {ce2} {we2} {addr2} {ce1} {we1} {addr1} {data}\n")
    result = subprocess.run([engine, "--memory-rule", request, answer], capture_output=True, text=True)
    if result.returncode or not result.stdout.startswith("ok"):
        raise CheckError(f"engine: {(result.stdout + result.stderr).strip()[-300:]}")
    with open(answer) as handle:
        claims = [line.strip() for line in handle]
    if len(claims) != len(cases):
        raise CheckError("engine answered a different number of cases")
    for case, claim in zip(cases, claims):
        case["claim"] = claim


def simulate(cases, cell, files, array, work, name):
    """Read data after the last edge of each case of one cell, from a fresh unknown array."""
    depth, address, bits = shape(cell)
    rows = []
    selected = [case for case in cases if case["cell"] == cell]
    for case in selected:
        for index, (ce, we, addr, data) in enumerate(case["edges"]):
            first = "1" if index == 0 else "0"
            last = "1" if index == len(case["edges"]) - 1 else "0"
            rows.append((first + last + ce + we + addr + data).lower())
    folder = os.path.join(work, f"{name}_{cell}")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "rows.mem"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    width = 4 + address + bits
    bench = f"""`timescale 1ns / 1ps
module memcheck_tb;
  reg clk;
  reg ce_in;
  reg we_in;
  reg [{address - 1}:0] addr_in;
  reg [{bits - 1}:0] wd_in;
  wire [{bits - 1}:0] rd_out;
  reg [{width - 1}:0] rows [0:{len(rows) - 1}];
  integer row, word, out;
  {cell} dut (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in), .rd_out(rd_out));
  initial begin
    $readmemb("rows.mem", rows);
    out = $fopen("read.txt");
    clk = 0;
    for (row = 0; row < {len(rows)}; row = row + 1) begin
      if (rows[row][{width - 1}])
        for (word = 0; word < {depth}; word = word + 1)
          dut.{array}[word] = {{{bits}{{1'bx}}}};
      {{ce_in, we_in, addr_in, wd_in}} = rows[row][{width - 3}:0];
      #5 clk = 1;
      #5 clk = 0;
      if (rows[row][{width - 2}])
        $fdisplay(out, "%b", rd_out);
    end
    $fclose(out);
    $finish;
  end
endmodule
"""
    with open(os.path.join(folder, "memcheck_tb.v"), "w") as handle:
        handle.write(bench)
    image = os.path.join(folder, "memcheck.vvp")
    result = subprocess.run(["iverilog", "-g2005", "-s", "memcheck_tb", "-o", image,
                             os.path.join(folder, "memcheck_tb.v"), *files], capture_output=True, text=True)
    if result.returncode:
        raise CheckError(f"iverilog ({name} {cell}): {result.stderr.strip()[-600:]}")
    with open(os.path.join(folder, "vvp.log"), "w") as log:
        result = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT, cwd=folder)
    if result.returncode:
        raise CheckError(f"vvp ({name} {cell}) returned {result.returncode}")
    with open(os.path.join(folder, "read.txt")) as handle:
        read = [line.strip().upper() for line in handle if line.strip()]
    if len(read) != len(selected):
        raise CheckError(f"{name} {cell}: {len(read)} read words for {len(selected)} cases")
    return selected, read


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", help="fault simulator binary, whose memory rule makes the claims")
    parser.add_argument("--claims", help="cases with their claims instead of random cases and the engine")
    parser.add_argument("--cases", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    try:
        if args.claims:
            cases = read_cases(args.claims)
            source = args.claims
        elif args.engine:
            cases = random_cases(args.cases, args.seed, CELLS)
            engine_claims(args.engine, cases, args.work)
            source = "the engine's memory rule"
            write_cases(os.path.join(args.work, "claims.txt"), cases)
        else:
            raise CheckError("give --engine or --claims")
        cells = sorted({case["cell"] for case in cases})
        models = {"kit": kit_models(cells, args.work), "testbench": bench_models(cells)}
        errors = []
        report = []
        for name, (files, arrays) in models.items():
            compared = 0
            for cell in cells:
                selected, read = simulate(cases, cell, files, arrays[cell], args.work, name)
                for index, (case, word) in enumerate(zip(selected, read)):
                    for bit, (claim, value) in enumerate(zip(case["claim"], word)):
                        if claim == "X":
                            continue
                        compared += 1
                        if claim != value:
                            errors.append(f"{name} {cell} case {index}: bit {len(word) - 1 - bit} claimed "
                                          f"{claim}, model gives {value}")
            report.append(f"{name} {compared} bits")
            if not compared:
                errors.append(f"{name}: no claimed bit to compare")
    except (CheckError, OSError) as error:
        print(f"memcheck: FAIL {error}")
        sys.exit(1)
    for line in errors[:10]:
        print(f"memcheck: {line}")
    summary = f"{len(cases)} cases from {source}, claimed bits compared: {', '.join(report)}"
    if errors:
        print(f"memcheck: FAIL {len(errors)} claimed bits differ from the models; {summary}")
        sys.exit(1)
    print(f"memcheck: PASS {summary}")


if __name__ == "__main__":
    main()
