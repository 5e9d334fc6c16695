#!/usr/bin/env python3
"""Every view of a hand-off folder present and unchanged since the collect, and its GDS as KLayout reads it."""

import argparse
import hashlib
import os
import sys

import klayout.db

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--cells", default="", help="hardened blocks whose layout the GDS must hold")
parser.add_argument("views", nargs="+")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"handoff_check: FAIL {arguments.level}: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


sums = {}
sums_path = os.path.join(arguments.folder, "SHA256SUMS")
if not os.path.isfile(sums_path):
    fail(f"{sums_path} is missing")
else:
    with open(sums_path) as handle:
        for line in handle:
            digest, name = line.split(maxsplit=1)
            sums[name.strip().lstrip("*")] = digest

for view in arguments.views:
    path = os.path.join(arguments.folder, view)
    if not os.path.isfile(path):
        fail(f"{view} is missing")
    elif os.path.getsize(path) == 0:
        fail(f"{view} is empty")
    elif view not in sums:
        fail(f"{view} is not in SHA256SUMS")
    elif sha256(path) != sums[view]:
        fail(f"{view} changed since the collect (sha256 differs from SHA256SUMS)")

# GDS
gds = os.path.join(arguments.folder, f"{arguments.level}.gds")
if os.path.isfile(gds):
    layout = klayout.db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"KLayout can't read {gds}: {str(error).splitlines()[0]}")
    else:
        tops = [cell.name for cell in layout.top_cells()]
        names = {cell.name for cell in layout.each_cell()}
        if tops != [arguments.level]:
            fail(f"{gds} has top cells {tops}, not {arguments.level}")
        else:
            box = layout.top_cell().dbbox()
            missing = [cell for cell in arguments.cells.split() if cell not in names]
            if missing:
                fail(f"{gds} lacks the layout of {', '.join(missing)}")
            elif box.width() <= 0 or box.height() <= 0:
                fail(f"{gds} is empty")
            else:
                print(f"handoff_check: {gds}: top cell {arguments.level}, {box.width():.3f} x {box.height():.3f} um,"
                      f" {len(names)} cells")

if failures:
    sys.exit(1)
print(f"handoff_check: files pass {arguments.level}: {len(arguments.views)} views in {arguments.folder}")
