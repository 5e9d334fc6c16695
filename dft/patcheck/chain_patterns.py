#!/usr/bin/env python3
"""Chain test patterns (capture clock none) for a netlist, in the pattern file format, version 1."""

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
import patcheck  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="design netlist, then the netlists of the blocks it instantiates")
    parser.add_argument("--chains", required=True, help="chain table of the scan insertion")
    parser.add_argument("--out", required=True, help="pattern file written")
    parser.add_argument("--count", type=int, default=1, help="patterns: 0011 repeated, then random loads")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    modules = patcheck.scan_shift.read_modules(args.netlists)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    top = next(module for name, module in modules.items() if name not in used)
    clocks = patcheck.scan_shift.clock_ports(top)
    lengths = patcheck.read_chain_table(args.chains)
    load_cycles = max(lengths.values())

    lines = [f"# Chain test patterns for {top.name}, written by dft/patcheck/chain_patterns.py",
             "fre-scan-patterns 1", f"level {top.name}", "shift_period_ns 10", f"load_cycles {load_cycles}"]
    lines += [f"chain {chain} scan_in[{chain}] scan_out[{chain}] {lengths[chain]}" for chain in sorted(lengths)]
    lines += [f"input {index} {bit}" for index, bit in enumerate(patcheck.capture_inputs(top, clocks))]
    lines += [f"output {index} {bit}" for index, bit in enumerate(patcheck.port_bits(top, "output"))]

    # A chain of length l keeps the last l load bits, and each of its flops
    # inverts once on the way to scan_out.
    generator = random.Random(args.seed)
    for number in range(args.count):
        lines.append(f"pattern {number} none")
        loads = {}
        for chain in sorted(lengths):
            if number == 0:
                loads[chain] = "".join("0011"[cycle % 4] for cycle in range(load_cycles))
            else:
                loads[chain] = "".join(str(generator.randint(0, 1)) for _ in range(load_cycles))
            lines.append(f"load {chain} {loads[chain]}")
        for chain in sorted(lengths):
            length = lengths[chain]
            kept = loads[chain][load_cycles - length:]
            if length % 2:
                kept = kept.translate(str.maketrans("01", "10"))
            lines.append(f"unload {chain} {kept}{'X' * (load_cycles - length)}")
        lines.append("end")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"chain_patterns: {args.count} patterns for {top.name} in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
