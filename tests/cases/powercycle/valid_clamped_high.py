#!/usr/bin/env python3
"""Bad input: cpl_valid of slice 3 clamped to 1, where its idle value is 0."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts" / "powercycle"))
import clamps

clamps.main(clamps.clamp_high, 3, "cpl_valid")
