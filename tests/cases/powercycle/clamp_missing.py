#!/usr/bin/env python3
"""Bad input: cpl_valid of slice 2 reaches the top without its clamp."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts" / "powercycle"))
import clamps

clamps.main(clamps.bypass, 2, "cpl_valid")
