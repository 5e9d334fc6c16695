#!/usr/bin/env python3
"""Stage input hash, rewritten only when the content of the inputs changes."""
import argparse
import hashlib
import os
import re

STAGES = ("synth", "floorplan", "place", "cts", "route", "eco", "finish", "targets")


def config_part(path, section):
    common, sections, current = [], {}, None
    with open(path) as config:
        for line in config:
            heading = re.fullmatch(r"# (\w+)\s*", line)
            if heading and heading.group(1) in STAGES:
                current = heading.group(1)
                continue
            if current is None:
                common.append(line)
            else:
                sections.setdefault(current, []).append(line)
    return "".join(common) + "".join(sections.get(section, []))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--config", required=True)
    parser.add_argument("--section", required=True, choices=STAGES + ("views",))
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--text", default="")
    args = parser.parse_args()

    digest = hashlib.sha256()
    digest.update(config_part(args.config, args.section).encode())
    # Names count from the checkout, so that a build moved with its checkout
    # stays current.
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    for name in args.files:
        digest.update(os.path.relpath(os.path.abspath(name), root).encode())
        with open(name, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
    digest.update(args.text.encode())
    value = digest.hexdigest() + "\n"

    if os.path.exists(args.stamp):
        with open(args.stamp) as old:
            if old.read() == value:
                return
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as new:
        new.write(value)


if __name__ == "__main__":
    main()
