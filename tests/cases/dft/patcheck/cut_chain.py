#!/usr/bin/env python3
"""Bad input for the pattern check: a copy of a netlist with the SI of one scan flop tied low."""

import re
import sys

FLOP = re.compile(r"(\n\s*SDFH\w+\s+(\\\S+|\S+)\s*\()(.*?)\);", re.S)


def net(pins, name):
    found = re.search(r"\." + name + r"\(\s*(\\\S+\s|[^\s()]+)\s*\)", pins)
    return found.group(1).strip() if found else None


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # The middle flop, by name, of those fed directly by another flop
    flops = sorted((match.group(2), match) for match in FLOP.finditer(text))
    outputs = {net(match.group(3), "QN") for _, match in flops}
    linked = [(name, match) for name, match in flops if net(match.group(3), "SI") in outputs]
    if not linked:
        sys.exit(f"cut_chain: no flop fed by another flop in {source}")
    name, match = linked[len(linked) // 2]
    pins = re.sub(r"\.SI\(\s*(\\\S+\s|[^\s()]+)\s*\)", ".SI(1'b0)", match.group(3))
    with open(target, "w") as handle:
        handle.write(text[:match.start(3)] + pins + text[match.end(3):])
    print(f"cut_chain: {name.strip()} SI tied low (was {net(match.group(3), 'SI')}) in {target}")


if __name__ == "__main__":
    main()
