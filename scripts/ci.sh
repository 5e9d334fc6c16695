#!/usr/bin/env bash
# Landing checks. Each step is one test; the last line counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  echo "== ${name}: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ok ${name} ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAILED ${name} ($((SECONDS - start)) s)"
  fi
  tail -n 4 "$log"
}

# A sign-off run with --only or --early gives PARTIAL at best, or OPEN when
# every miss is listed in signoff/pending; FAIL and ERROR exit non-zero.
signoff_step() {
  local name="$1"
  shift
  step "$name" signoff run "$@" --out "build/ci/so_${name}"
}

# Function at both levels, coverage from RTL freeze on
signoff_step top_function signoff/fre_top.toml --only lock,design,bench,mutants,coverage
signoff_step slice_function signoff/fre_slice.toml --only lock,design,bench,mutants,coverage

# Proofs of the two bank mutants that the bench cannot tell apart
step proofs make --no-print-directory verif

# Stuck-at ATPG on its hand-written cases and bad inputs
step atpg_selftest make --no-print-directory atpg-selftest

# Guard of the drop run at 1.25 times the workload, on its bad reports
step ir_guard make --no-print-directory ir125-guard

# Reference model cases and the pin order file are what their generators write
step cases make --no-print-directory check-cases
step pin_order bash -c 'python3 flow/scripts/pin_order.py rtl/fre_top.v build/ci/pin_order.txt && diff flow/fre_top/pin_order.txt build/ci/pin_order.txt'

# The slice through global placement, held to its constraints in every mode,
# to legal macros and to connected supplies
step slice_flow make --no-print-directory ci-flow

# Floorplan and scan targets on the placed slice
step slice_targets make --no-print-directory slice-check

# Constraints of both levels before routing
signoff_step slice_early signoff/fre_slice.toml --early build/fre_slice/results/3_place.odb
step top_synth make --no-print-directory top-netlist
signoff_step top_early signoff/fre_top.toml --early build/fre_top/results/1_2_yosys.v

echo "failed: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
