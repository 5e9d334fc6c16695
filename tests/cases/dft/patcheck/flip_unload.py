#!/usr/bin/env python3
"""Bad input for the pattern check: a copy of a pattern file with one expected unload bit inverted."""

import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().split("\n")

    # First 0 or 1 in the unloads of the first capture pattern, or of the
    # first pattern when there is none
    captures = [index for index, line in enumerate(lines) if line.startswith("pattern ") and not line.endswith(" none")]
    start = captures[0] if captures else next(index for index, line in enumerate(lines) if line.startswith("pattern "))
    for index in range(start, len(lines)):
        fields = lines[index].split(" ")
        if fields[0] == "end":
            break
        if fields[0] != "unload":
            continue
        position = next((at for at, bit in enumerate(fields[2]) if bit in "01"), None)
        if position is None:
            continue
        bits = fields[2]
        fields[2] = bits[:position] + "10"[int(bits[position])] + bits[position + 1:]
        lines[index] = " ".join(fields)
        with open(target, "w") as handle:
            handle.write("\n".join(lines))
        print(f"flip_unload: {lines[start]}, unload {fields[1]} bit {position} now {fields[2][position]} in {target}")
        return
    sys.exit(f"flip_unload: no known unload bit in {lines[start]} of {source}")


if __name__ == "__main__":
    main()
