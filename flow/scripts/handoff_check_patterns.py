#!/usr/bin/env python3
"""Pattern file of a hand-off folder read back by the pattern check's parser and held to the scan description."""

import argparse
import gzip
import os
import re
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                                "dft", "patcheck"))
import patcheck  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--patterns", required=True, help="the hand-off's gzip pattern file")
parser.add_argument("--scan", required=True, help="the hand-off's scan description")
arguments = parser.parse_args()


def fail(message):
    print(f"handoff_check: FAIL {arguments.level}: {message}")
    sys.exit(1)


# The parser reads plain text
with tempfile.TemporaryDirectory() as folder:
    plain = os.path.join(folder, "patterns.txt")
    try:
        with gzip.open(arguments.patterns, "rb") as source, open(plain, "wb") as target:
            shutil.copyfileobj(source, target)
        patterns = patcheck.read_patterns(plain)
    except (OSError, EOFError, patcheck.CheckError) as error:
        fail(f"{os.path.basename(arguments.patterns)} does not read: {error}")

with open(arguments.scan) as handle:
    scan = handle.read()
stated = re.search(r"(\d+) capture patterns and (\d+) chain tests", scan)
if not stated:
    fail(f"{os.path.basename(arguments.scan)} gives no pattern count")
capture = sum(1 for pattern in patterns.patterns if pattern.clock != "none")
chain_tests = len(patterns.patterns) - capture
if patterns.level != arguments.level:
    fail(f"the pattern file is for {patterns.level}")
if (capture, chain_tests) != (int(stated.group(1)), int(stated.group(2))):
    fail(f"the pattern file holds {capture} capture patterns and {chain_tests} chain tests, "
         f"the scan description {stated.group(1)} and {stated.group(2)}")
print(f"handoff_check: patterns read {arguments.level}: {capture} capture patterns, {chain_tests} chain tests, "
      f"{len(patterns.chains)} chains")
