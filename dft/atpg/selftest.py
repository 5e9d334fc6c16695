#!/usr/bin/env python3
"""Self-test of the stuck-at ATPG on the small netlists in tests/cases/dft/atpg."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "dft", "atpg")
ATPG = os.path.join(ROOT, "dft", "atpg", "atpg.py")
REPLAY = os.path.join(ROOT, "dft", "atpg", "replay.py")
MEMCHECK = os.path.join(ROOT, "dft", "atpg", "memcheck.py")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    python = sys.executable

    def atpg(name, netlist, chains, *extra):
        out = os.path.join(args.work, name)
        command = [python, ATPG, os.path.join(CASES, netlist), "--chains", os.path.join(CASES, chains),
                   "--engine", args.engine, "--out", out, "--threads", "2", *extra]
        result = subprocess.run(command, capture_output=True, text=True)
        lines = (result.stdout + result.stderr).strip().splitlines()
        return result.returncode, lines[-1] if lines else "", out

    # Expected outcome: exit status, and a text that the last line must hold
    checks = [
        ("small", "small.v", "small_chains.txt",
         ["--target", "0", "--expect", os.path.join(CASES, "small_expected.json")], 0, "PASS atpg_small"),
        ("small_target", "small.v", "small_chains.txt", ["--target", "95"], 1, "FAIL atpg_small: test coverage"),
        ("bad_unknown_cell", "bad_unknown_cell.v", "small_chains.txt", [], 1, "unknown cell NORX2x1_ASAP7_75t_L"),
        ("bad_broken_chain", "bad_broken_chain.v", "small_chains.txt", [], 1,
         "chain 0 reaches input port c, not a scan_in"),
        ("bad_loop", "bad_loop.v", "small_chains.txt", [], 1, "combinational loop"),
        ("bad_chain_length", "small.v", "bad_chain_length.txt", [], 1, "chain lengths differ from the chain table"),
        ("memory_model", "memory.v", "memory_chains.txt",
         ["--target", "0", "--sram", "model", "--expect", os.path.join(CASES, "memory_model_expected.json")], 0,
         "PASS atpg_memory"),
        ("memory_bound", "memory.v", "memory_chains.txt",
         ["--target", "0", "--sram", "bound", "--expect", os.path.join(CASES, "memory_bound_expected.json")], 0,
         "PASS atpg_memory"),
    ]
    passed = failed = 0
    for name, netlist, chains, extra, status, text in checks:
        code, last, out = atpg(name, netlist, chains, *extra)
        if (code != 0) == (status != 0) and text in last:
            passed += 1
            print(f"selftest: pass {name}: {last}")
        else:
            failed += 1
            print(f"selftest: FAIL {name}: exit {code}, last line {last!r}, expected exit {status} with {text!r}")

    # Patterns replayed on the netlist, memory-model patterns with the kit's SRAM model; the memory rule
    # against the SRAM models on random cases, and on claims of a wrong model
    tools = [
        ("replay", [REPLAY, os.path.join(CASES, "small.v"), "--patterns",
                    os.path.join(args.work, "small", "patterns.txt"), "--count", "1000", "--work",
                    os.path.join(args.work, "replay")], 0, "replay: PASS"),
        ("replay_memory", [REPLAY, os.path.join(CASES, "memory.v"), "--patterns",
                           os.path.join(args.work, "memory_model", "patterns.txt"), "--count", "1000", "--work",
                           os.path.join(args.work, "replay_memory"), "--sram-models", "kit"], 0, "replay: PASS"),
        ("memcheck", [MEMCHECK, "--engine", args.engine, "--work", os.path.join(args.work, "memcheck")], 0,
         "memcheck: PASS"),
        ("bad_memory_claims", [MEMCHECK, "--claims", os.path.join(CASES, "bad_memory_claims.txt"), "--work",
                               os.path.join(args.work, "memcheck_bad")], 1, "memcheck: FAIL 80 claimed bits differ"),
    ]
    for name, command, status, text in tools:
        result = subprocess.run([python, *command], capture_output=True, text=True)
        lines = (result.stdout + result.stderr).strip().splitlines()
        last = lines[-1] if lines else ""
        if (result.returncode != 0) == (status != 0) and last.startswith(text):
            passed += 1
            print(f"selftest: pass {name}: {last}")
        else:
            failed += 1
            print(f"selftest: FAIL {name}: exit {result.returncode}, last line {last!r}, expected exit {status} "
                  f"with {text!r}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
