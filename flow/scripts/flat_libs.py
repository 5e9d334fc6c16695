#!/usr/bin/env python3
"""Liberty files for a flat session, with the clock gates' pass arc made unconditional."""

# OpenSTA passes no rising edge through an ICG once ENA or SE is held at 1 by
# case analysis, because the GCLK arc that carries the clock has a when
# condition, so every register behind the gate goes untimed in shift. With
# the condition dropped the arc is always on, as sign-off times it. Only
# files that hold a clock gate are copied.

import gzip
import os
import re
import sys

PASS = '"(ENA) + (!ENA * SE)"'

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

for path in sys.argv[2:]:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        lines = handle.readlines()
    if not any("clock_gate_out_pin" in line for line in lines):
        print(path)
        continue

    kept = []
    groups = []
    out_pin = False
    dropped = 0
    for line in lines:
        opened = re.match(r"\s*(\w+)\s*\(", line)
        if opened and opened.group(1) == "pin":
            out_pin = False
        if re.match(r"\s*clock_gate_out_pin\s*:\s*true", line):
            out_pin = True
        if out_pin and groups and groups[-1] == "timing" and re.match(rf"\s*when\s*:\s*{re.escape(PASS)}\s*;", line):
            dropped += 1
            kept.append(re.match(r"[ \t]*", line).group(0) + "\n")
            continue
        kept.append(line)
        for _ in range(line.count("{")):
            groups.append(opened.group(1) if opened else "")
        for _ in range(line.count("}")):
            groups.pop()
    if not dropped:
        sys.exit(f"flat_libs: {path} has clock gates but no arc with the condition {PASS}")

    copy = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
    with open(copy, "w") as handle:
        handle.writelines(kept)
    print(copy)
