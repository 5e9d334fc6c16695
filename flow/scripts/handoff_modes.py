#!/usr/bin/env python3
"""Sign-off modes of a level and their SDC files, one mode a line."""

import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    modes = tomllib.load(handle).get("mode", [])
if not modes:
    sys.exit(f"handoff_modes: {sys.argv[1]} has no [[mode]]")
for mode in modes:
    # A mode's vars would have to reach the SDC session too, which the hand-off does not do.
    if "vars" in mode or "corners" in mode:
        sys.exit(f"handoff_modes: mode {mode['name']} sets vars or corners, which the hand-off does not pass on")
    print(mode["name"], *mode["sdc"])
