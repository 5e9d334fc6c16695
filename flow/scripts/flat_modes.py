#!/usr/bin/env python3
"""Sign-off modes of a level, or the SDC files of one mode, as sign-off reads them."""

import glob
import os
import re
import sys
import tomllib


def load(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


root, config = sys.argv[1], sys.argv[2]
settings = load(os.path.join(root, config))

# Modes from the file and its includes, in order
included = settings.get("include", [])
if isinstance(included, str):
    included = [included]
modes = list(settings.get("mode", []))
for name in included:
    modes += load(os.path.join(root, name)).get("mode", [])
if not modes:
    sys.exit(f"flat_modes: {config} has no [[mode]]")

if len(sys.argv) == 3:
    print(*(mode["name"] for mode in modes))
    sys.exit(0)

wanted = [mode for mode in modes if mode["name"] == sys.argv[3]]
if len(wanted) != 1:
    sys.exit(f"flat_modes: {config} has {len(wanted)} modes named {sys.argv[3]}")
mode = wanted[0]

# A mode's vars would have to reach the session too, which flat timing does not do.
if "vars" in mode:
    sys.exit(f"flat_modes: mode {mode['name']} sets vars, which flat timing does not pass on")

# Paths count from the project's root and may hold $FLOW_HOME, $PDK_ROOT, [vars] and *
names = dict(os.environ)
names.update({key: str(value) for key, value in settings.get("vars", {}).items()})


def expand(match):
    if match.group(1) not in names:
        sys.exit(f"flat_modes: mode {mode['name']}: ${match.group(1)} is not set")
    return names[match.group(1)]


for entry in mode["sdc"]:
    entry = re.sub(r"\$(\w+)", expand, entry)
    found = sorted(glob.glob(os.path.join(root, entry)))
    if not found:
        sys.exit(f"flat_modes: mode {mode['name']}: {entry} matches no file")
    print(*found, sep="\n")
