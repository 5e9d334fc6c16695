#!/usr/bin/env python3
"""SRAM power that sign-off adds to each macro: the requirements' figure less
what Liberty already charges at the workload, never below zero.

Liberty's share moves with each layout (the data macros' 1.63 mW became
1.50 mW after the buffer macros were turned), so the derived figure carries a
margin, and the check accepts any adder from the exact one up to that margin
above it: a macro is never charged less than its stated power."""
import argparse
import csv
import re
import sys

# Power for each macro as the requirements state it (estimates), in mW
STATED_MW = {
    "fakeram7_64x256": 3.0,
    "fakeram7_256x256": 6.0,
    "fakeram7_256x32": 1.5,
}


def liberty_mw(report):
    """Mean power of each macro's instances in a sign-off power report, which
    lists Liberty's power alone, without what the configuration adds"""
    total, count = {}, {}
    with open(report) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell = row["cell"]
            if cell in STATED_MW:
                total[cell] = total.get(cell, 0.0) + 1e3 * float(row["total_w"])
                count[cell] = count.get(cell, 0) + 1
    return {cell: total[cell] / count[cell] for cell in total}, count


def configured(path):
    """macro_mw entries of a configuration, as 'macro_mw.NAME = VALUE' lines"""
    entries = {}
    if path:
        for line in open(path):
            match = re.match(r"\s*macro_mw\.(\w+)\s*=\s*([-0-9.eE+]+)", line)
            if match:
                entries[match.group(1)] = float(match.group(2))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["derive", "check"])
    parser.add_argument("--report", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--config", help="the configuration whose macro_mw the run used")
    parser.add_argument("--tolerance", type=float, default=0.02, help="mW")
    parser.add_argument("--margin", type=float, default=0.3, help="mW above the exact adder")
    args = parser.parse_args()

    added = configured(args.config)
    try:
        liberty, count = liberty_mw(args.report)
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"sram_power: FAIL cannot read {args.report}: {error}")
    if not liberty:
        sys.exit(f"sram_power: FAIL no SRAM macro in {args.report}")
    adjustment = {cell: max(0.0, STATED_MW[cell] - mw) for cell, mw in liberty.items()}

    if args.mode == "derive":
        for cell in sorted(adjustment):
            print(f"macro_mw.{cell} = {adjustment[cell] + args.margin / 2:.3f}")
        return

    failed = False
    for cell in sorted(adjustment):
        have = added.get(cell)
        verdict = (have is not None and have >= adjustment[cell] - args.tolerance
                   and have <= adjustment[cell] + args.margin + args.tolerance)
        failed |= not verdict
        print(f"sram_power: {'pass' if verdict else 'FAIL'} {cell}: {count[cell]} instances, "
              f"Liberty {liberty[cell]:.3f} mW, stated {STATED_MW[cell]:.3f} mW, "
              f"adds {adjustment[cell]:.3f} mW, configured {have}")
    print("sram_power: FAIL" if failed else "sram_power: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
